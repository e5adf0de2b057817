Third ``make signoff`` from a clean checkout
============================================

Run
---

- A fresh clone of commit 240e866 in a folder of its own under
  ``/var/cache`` (``build/`` empty), with ``PDK_ROOT``, ``PDK``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` set as in CI and an empty ``HOME``, then
  ``make signoff``. Threads as the Makefile pins them: 8 for the quad's flow
  and both sign-offs, 6 for the top's flow. For its first two hours it shared
  the machine with a clean ``make signoff`` of 5513e47 (stopped after that
  run's top had been through its two ECO rounds, and its database used for
  the trials below), so its times are longer than those of
  runs/make_signoff_2.rst.
- Started 19:11 UTC on 2026-12-22; quad GDS at 21:15, top synthesis done at
  21:17, top ECO rounds done at 22:41, top GDS at 22:47.
- 240e866 is the first commit whose ``make vpu_top-eco`` runs four rounds:
  the two of runs/make_signoff_2.rst, then a third round with the slew edit
  (``flow/vpu_top/eco_slew.tcl``, sizing and pin swaps only), and a fourth,
  antenna-only round (no repair, two diode rounds) in a session of its own.

Verdicts
--------

``vpu_quad``: **SIGNOFF PASS**, 28 checks passed. Every figure is the same
as in runs/make_signoff_2.rst (the quad's files did not change), so the
quad's rebuild repeats exactly:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss_100C_1v60 setup / hold (ns)
     - tt_025C_1v80 setup / hold (ns)
     - ff_n40C_1v95 setup / hold (ns)
   * - func
     - +0.069 / +0.395
     - +2.055 / +0.141
     - +2.782 / +0.063
   * - shift
     - +26.973 / +0.395
     - +28.331 / +0.141
     - +28.804 / +0.063

No endpoint fails, so TNS is 0 in every mode and corner. 11,218 timed
endpoints; no slew, load or fanout miss; antenna 0 nets; DRC no marker, LVS
9/9 (84,618 instances, 34,716 nets, 338 ports compared); IR drop 0.0097%;
power 15.40 mW; 32,889 cells in synthesis, 34,703 placed; cell area
224,394 um2, utilisation 51.2% of the core after routing (the floorplan
starts at 42%); die 480.625 x 957.25 um (460,078 um2); clock latency
3.402 ns, skew 0.274 ns, port-register skew 0.157 ns, clock-pin slew 134 ps.

``vpu_top``: **SIGNOFF FAIL**, 28 checks passed; failed: electrical and
record; open: antenna, goals.

- Electrical fails only on the pending slew row: no pin is over its slew
  or load limit at any corner, and sign-off asks for the row to go. It is
  removed in 1d26a6c.
- Record: excepted endpoints 2,692 against 2,688 in runs/signoff.csv. The
  file is written by ``signoff run --record``, which has not run on this
  top.
- A second whole ``signoff run`` of the top on this run's databases from a
  checkout of 1d26a6c (its build folder this run's, its output elsewhere),
  23:03 to 23:35 UTC, reads SIGNOFF FAIL with 29 checks passed; failed:
  record; open: antenna, goals.

.. list-table::
   :header-rows: 1

   * - Mode
     - ss_100C_1v60 setup / hold (ns)
     - tt_025C_1v80 setup / hold (ns)
     - ff_n40C_1v95 setup / hold (ns)
   * - func
     - +0.040 / +0.385
     - +3.552 / +0.134
     - +4.648 / +0.052
   * - shift
     - +3.061 / +0.385
     - +3.756 / +0.134
     - +4.064 / +0.052

TNS is 0 in every mode and corner; 17,150 timed endpoints. Antenna (open):
2 nets, ``sram_read_data[229]`` on met1 at ``u_lane0/out_row[1][5]`` ``D``
(944.56 against 400) and ``ring_circuit[9]`` on met1 at
``u_cfg_port.lout_beats[9]`` ``SCD`` (470.42). Goals: die 7,297,471 um2
(3,088.38 x 2,362.88 um) against at most 6,876,000 (open). DRC no marker,
LVS 11/11, levels (the quad passes), faults 11/11, equiv, rtl, gatesim
24/24, bench 16/16, crossings, clocks (clock-pin slew 119 ps at tt,
port-register skew 0.402 ns), routing, IR 0.374%, power 162.26 mW,
mutants, coverage: pass. 11,796 cells in synthesis, 21,360 placed; cell
area 244,389 um2.

The own checks that ``make signoff`` runs after the sign-offs had not
finished when this record was written; they are not reported here.

Top ECO rounds
--------------

As the ECO's own view reports them (its extraction of the round's source):

- Third round, on the second round's database (setup +0.082 ns, hold
  +0.049 ns at the fast corner, 14 slew misses): the slew edit found 14 nets
  over 0.68 ns and put 10 repeaters on them (four nets whose worst load lies
  within 300 um of the driver were left to the repair); with the repair's
  resizing and hold buffers, 14 new or resized cells; the detailed route
  began at 462 violations and ended at 0 after nine passes.
- Fourth round, on the third round's database: its view reads setup
  +0.040 ns, hold +0.051 ns, **0 slew and 0 load misses**; 65 nets over the
  antenna ratio. The first diode round took them to 6, the second to 2; their
  routes began at 866 and 168 violations and ended at 0 after six passes
  each. In a session of its own the antenna round's route began at 866, where
  the same round in the ECO route's session had begun at 54,245
  (runs/top_route_7.rst).

SRAM data-output loads
----------------------

``make vpu_top-dout-loads`` on this run's final database and the flow's
final extraction, typical corner: the worst ``dout1`` load of each SRAM is
13.72 fF (``u_sram_0_0``, bit 7), then 4.88, 4.81, 4.50, 4.13, 4.10, 3.62
and 3.53 fF, against the view's 27.56 fF; the means are 3.25 to 3.88 fF.
``dout0`` drives no load on any SRAM. Sign-off's electrical check finds no
load miss at any corner.

Trials on the database of the clean run of 5513e47
--------------------------------------------------

That run's top went through the same flow up to the second ECO round, and
the third and fourth rounds of 240e866, run on it by hand with ``make
vpu_top-eco-round``, gave the same counts as above (14 slew nets, 10
repeaters, 65, 6 and 2 antenna nets).

- Two more antenna rounds (``TOP_ECO_ANTENNA_ROUNDS=2``, no repair) took 2
  nets to 1: ``sram_read_data[229]``, met1 at ``u_lane0/out_row[1][5]``
  ``D``. The repair reports it cannot repair a net that has diodes
  (GRT-0243): the diode joins the net above met1, so it does not protect
  the gate while met1 is etched.
- ``ECO_ANTENNA_LIFT=1`` (flow/common/eco.tcl, off in make) then routed that
  net again with no met1 on the legs of its guides. The route ended at 0
  violations, but the router's own antenna check still read met1 into the
  same gate at 969.5 against 400: the met1 run lies inside the guides that
  each pin keeps on every layer.
- Sign-off of the finished database after the four antenna rounds (by
  ``make vpu_top-finish-only`` and ``make signoff-top`` in the working
  build, stopped after its routing, ir and mutants checks): electrical
  passes with no slew miss, slack passes, and the antenna check reads the one
  net (938.04 against 400). Its lvs check could not judge the quad, whose
  sign-off had not run in that build.
