Fourth ``make signoff`` from a clean checkout
=============================================

Run
---

- A fresh clone of commit ea59500 in a folder of its own under
  ``/var/cache`` (``build/`` empty), with ``PDK_ROOT``, ``PDK``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` set as in CI and an empty ``HOME``, then
  ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and ``make
  handoff-timing``. Threads as the Makefile pins them: 8 for the quad's flow
  and both sign-offs, 6 for the top's flow. While the quad's flow ran, the
  clone was brought to 956be9f, which changes only ``signoff/pending`` (the
  top's antenna row goes); every flow file is that of ea59500.
- Started 05:46 UTC on 2026-12-23; quad GDS at about 06:50, top fifth ECO
  round done and top GDS at 07:41, quad sign-off done at 07:48, top sign-off
  at 08:05, own checks at 08:09 (``make signoff: every step passed``),
  hand-off at 08:09. The machine ran the trial finish and sign-off below beside it for
  its first 30 minutes.
- ea59500 is the first commit whose ``make vpu_top-eco`` runs a fifth round
  (see `The fifth ECO round`_).
- ``--record`` wrote ``runs/signoff.csv``; that file is committed as
  a24314e. A first attempt on 078cf27 with ``CI=true`` in the environment
  built both levels, but sign-off refused to record there ("CI and releases
  compare figures with the record"), so neither sign-off ran; that attempt
  is not counted here.
- A second whole ``signoff run`` of each level on this run's databases,
  from the clone brought to a24314e (the committed record) and with its
  output in folders of its own, 08:25 to 08:50 UTC: ``vpu_quad`` **SIGNOFF
  PASS**, 28 checks passed, record included; ``vpu_top`` **SIGNOFF OPEN**,
  31 checks passed, record included; open: goals.

Verdicts
--------

``vpu_quad``: **SIGNOFF PASS**, 27 checks passed; not applicable: frozen,
macros, rebuilt, levels, goals, faults, record (the record is written, not
compared, in a ``--record`` run). Every figure is the same as in
runs/make_signoff_3.rst.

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

TNS is 0 in every mode and corner; 11,218 timed endpoints; no slew, load or
fanout miss; antenna 0 nets; DRC no marker; LVS 9/9; gatesim 24/24; IR drop 0.0097%;
power 15.40 mW; 32,889 cells in synthesis, 34,703 placed; cell area
224,394 um2, utilisation 51.2% of the core after routing (the floorplan
starts at 42%); die 480.625 x 957.25 um; clock latency 3.402 ns, skew
0.274 ns, port-register skew 0.157 ns, clock-pin slew 134 ps.

``vpu_top``: **SIGNOFF OPEN**, 30 checks passed; open: goals; not
applicable: frozen, rebuilt, record (as above).

.. list-table::
   :header-rows: 1

   * - Mode
     - ss_100C_1v60 setup / hold (ns)
     - tt_025C_1v80 setup / hold (ns)
     - ff_n40C_1v95 setup / hold (ns)
   * - func
     - +0.041 / +0.385
     - +3.552 / +0.134
     - +4.648 / +0.052
   * - shift
     - +3.061 / +0.385
     - +3.756 / +0.134
     - +4.064 / +0.052

TNS is 0 in every mode and corner; 17,150 timed endpoints, 2,692 of them
under exceptions. **No slew, load or antenna miss.** DRC no marker, LVS
11/11, levels (the quad passes), faults 11/11, equiv, rtl, gatesim 24/24,
bench 16/16,
crossings, clocks (clock-pin slew 119 ps at tt, port-register skew
0.402 ns, latency 3.787 ns), routing, IR 0.374%, power 162.26 mW, mutants,
coverage: pass. 11,796 cells in synthesis, 21,360 placed; cell area
244,389 um2. Goals (open, on the pending list): die 7,297,471 um2
(3,088.38 x 2,362.88 um) against at most 6,876,000.

Own checks
----------

From the same ``make signoff``, all pass:

- Flat timing, top with its four quads on sign-off's extraction of both
  levels, at ss_100C_1v60 / ff_n40C_1v95: inside each quad +0.069 /
  +0.099 ns; ring hops at least +4.719 / +0.652 ns; quad to top +1.770 /
  +0.645 ns; top to quad +2.230 / +0.348 ns; clock insertion at most
  5.594 / 1.836 ns (limit 6.0); ring-register skew of neighbouring quads at
  most 0.163 / 0.052 ns (limit 0.6); ``quad_id`` pins carry no timed path.
- Four-state: 61 samples of 10 control outputs, none X or Z.
- Scan shift: 4 quad chains (578, 578, 578, 579 flops) and 8 top chains
  (2,520 top flops and the 16 quad chains through their lockups), each
  with 200 bits arriving after exactly its length.
- Scan pins (all 16 quad ``scan_in`` pins have their synthesised source),
  channels (SRAM gaps 121.66 um, row strip 61.20 um, both at
  least 60.0).
- IR sum: VDD 0.010% + 0.374% = 0.383%, VSS 0.008% + 0.335% = 0.343%
  (at most 3.0%).

``make handoff``: 31 files with ``manifest.txt``; the quad is marked signed
off (SIGNOFF PASS), the top not signed off (verdict OPEN). ``make
handoff-timing``: the top in func at ss_100C_1v60 with every loaded driver
annotated, setup +0.041 ns, hold +0.385 ns.

The fifth ECO round
-------------------

After the fourth round (two diode rounds) two nets were still over the
antenna ratio, in the build of this run as in runs/make_signoff_3.rst. The
routed wire of each, read from the database by layer:

- ``sram_read_data[229]``, driven by ``u_sram_0_0.read_data[5]`` (x 492 um):
  met2 up from the driver, then one met1 run of about 210 um along y
  1255.1 um into ``u_lane0/out_row[1][5]`` ``D`` (side-area ratio 944.56
  against 400); 327 um of met1 on the net in all.
- ``ring_circuit[9]``: met2 up from the driver, then a met1 run of 101 um
  along y 167.1 um from the ``SCD`` pin of ``u_cfg_port.lout_beats[9]`` to a
  buffer (470.42 against 400); 114 um of met1.

In both, the run touches its gate on met1 and its driver only through met2,
and the diodes of the earlier rounds join the net through met2 as well, so
no diffusion protects the run while met1 is etched. The ECO's tree guides
gave each horizontal leg both met1 and met3, and the router took met1.

``ECO_ANTENNA_LIFT`` (flow/common/eco.tcl) was meant to leave met1 out of
the legs, but skipped routing level 1, which is li1 in this stack, so met1
stayed; that is why its trial in runs/make_signoff_3.rst laid the same run
again. It now skips met1 by name, and ``ECO_ANTENNA_LIFT_PIN_STEPS`` sets
how many global-route cells round each pin keep every layer.

Trials on the build of the first (CI=true) attempt, whose top is the same
as this run's (the same netlists and DEF at the end):

- Lift with the level-1 skip and pin guides of one cell: the route began at
  7 violations and ended at 0; ``sram_read_data[229]`` went to met3, but
  ``ring_circuit[9]`` kept its met1 run, 1 net left.
- Lift with met1 skipped by name and pin guides of one cell (the fifth
  round as committed): the route began at 3 violations and ended at 0 after
  two passes; the router's check finds 0 antenna nets. Met1 on the two nets
  went from 326.9 to 24.9 um and from 113.6 to 12.9 um; their long runs are
  on met3.
- ``make vpu_top-finish-only`` and ``signoff run --only
  antenna,routing,drc,electrical,slack`` on that database: routing, drc
  (no marker), electrical and slack pass, with the same slacks as above;
  antenna found no net and failed only on the pending row, which asked to
  be removed (956be9f).

In this run the fifth round read the same 2 nets, routed them again and its
check found 0; sign-off's antenna check passes.
