Sixth ``make signoff``: the top's third ECO round reworked
==========================================================

The clean rebuild of runs/make_signoff_5.rst left the top with one met2 short
through ``u_sram_0_0``, 18 slew pins and 2 clock pins over their limits.
All of them came from the third ECO round (``flow/vpu_top/eco_slew.tcl``) or
were left by it. This record gives their causes, the changes to the round
(d70384b, 8c158f0, a4150d9), trials of the changed round on the routed
database of that rebuild, and the clean rebuild that followed. In it the
quad reads SIGNOFF PASS, and the top reads SIGNOFF OPEN with only the die
goal open.

Causes
------

Read on the databases and sign-off reports of runs/make_signoff_5.rst.

- **The short.** ``clknet_slew18644`` is not a net of the first round's clock
  split, as that record first said. The third round made it: a repeater
  (``slewbuf18645``, clkbuf_8) on ``u_sram_0_0.read_clk``, which runs from
  the SRAM's read-clock gate to its trunk buffer above the SRAM. The routed
  net ran west along y = 776 um, up the die's west edge and east again
  above the SRAM, about 1,440 um. The round put the repeater at the guide
  cell whose distances to the driver and to the worst load were most
  nearly equal, measured straight, which was below the SRAM at
  (313.9, 776.2) um, 320 um along the route. The new net from there to the
  trunk buffer then got new guides, an L between its pins, and both Ls
  crossed the SRAM. The SRAM's LEF blocks met1 and met2 over the whole macro
  and most of met4, so the detailed router found no legal path inside the
  guides and left 444 um of met2 through the macro at x = 323.61 um. Rounds
  four and five each ended with that 1 violation. Sign-off reported it as the
  met2 short and as 463 LVS faults at the SRAM's edge.
- **The 18 slew pins** (ss_100C_1v60) were on five nets:

  - ``u_lane0/_0134_``: an o21ai_4 drives 0.09 pF of routed wire to one load
    116 um away. Its worst pin was 1.134 ns.
  - ``beat_data[51]`` and ``beat_data[56]``: beat-register outputs
    (sdfrbp_2) drive row-buffer inputs and buffers, at 0.90 and 0.82 ns.
  - ``mem1_wmask[12]``: the quad's ``mem1_wmask[0]`` output drives 0.19 pF
    of wire to lane 0, 404 um away, at 0.85 ns at its pin and 0.90 ns at
    the loads.
  - ``net12655``: a buf_2 drives ``u_sram_1_0``'s ``din0[19]``, at 0.77 ns.

  The round left every net whose worst load lay within 300 um of its driver
  to the repair. The repair sized none of these drivers further and put no
  buffer on them. It also skipped every net that a macro drives.
- **The 2 clock pins.** ``u_lane2/out_row[3][30]`` and ``[2][23]`` stayed on
  ``clknet_leaf_20_clk_east18122``. The first round's clock split keeps a
  group that lies across a macro from the driver on the net, and this was
  such a group. The leaf's clkbuf_16 also drives a split buffer 600 um away.
  Sign-off read 186.5 ps at the two pins at tt, against 150 ps; the ECO's
  view read 0.290 ns at ss.

Changes
-------

``flow/vpu_top/eco_slew.tcl`` and ``flow/common/eco.tcl``:

- A repeater goes half-way along the route. A breadth-first search over
  the global-route cells covered by the net's guides finds the path from
  the driver to the worst load. The repeater goes to the path's middle
  cell, or the nearest cell to it whose centre lies outside every macro.
  Where the guides do not join the two pins, the old placement by distance
  is used, and the log says so.
- Both nets of a split keep the routed net's guides (``eco_route_guides``).
  This applies to repeaters, buffers beside the driver and clock-pin
  buffers. Each pin also gets guides over two global-route cells round it,
  and an L of guides to the nearest point of the kept guides, since
  legalisation may move a new cell off the route.
- A net over 0.68 ns whose worst load is within 300 um gets a buf_8 beside
  its driver, which then drives all its loads, where the driver is weaker
  than a buf_8. A net of clock type gets a clkbuf_8. Macro outputs now count
  as such drivers.
- Register clock pins over 0.24 ns at ss (150 ps at tt times 1.6, the
  ratio of the two corners read on these pins) get a clkbuf_8 at their
  centre. Clock gates and the tree's buffers are left out.
- A repeater is a clock buffer only on a net of clock type. Before, a net
  driven by any ``*clk*`` cell counted, which in a trial gave a signal net
  driven by one of the repair's clkbuf_1 a clkbuf_8 and the clock type.

``flow/vpu_top/rules.mk``: the third round runs twice, as rounds 3 and 3b,
the second on the first's database with its own extraction. The fourth
round starts from 3b.

Trials on the routed database of runs/make_signoff_5.rst
--------------------------------------------------------

Rounds 3 to 5, finish and ``signoff run signoff/vpu_top.toml`` were run on a
copy of that run's top from its second-round database
(``5_2_route_eco2.odb``), with that run's quad, at 6 threads for the flow
and 8 for sign-off.

- **First trial.** This trial used guides that ran round the macro in three
  legs, and no kept guides. It detoured the read clocks of ``u_sram_0_0``
  and ``u_sram_1_0`` by up to 1.4 mm, which needed a second repeater on
  each. That moved their SRAM read-clock arrival, and the ECO's view after
  round 3b read hold -0.090 ns at ss (-0.075 ns at ff) into
  ``u_sram_1_0.read_data[2]``. The repair reported no hold violation, so it
  did not fix it. This trial was stopped in round 4 and the detour taken
  out.
- **Second trial.** With kept guides, the pin guides had no L to the route,
  and the detailed router stopped with DRT-0218 on three read-clock nets:
  legalisation had moved ``slewbuf18652`` 27 um off the route. The L from
  each pin (8c158f0) fixed it.
- **Third trial** (8c158f0; round 3b still gave the clock type to
  ``net18671``, which a4150d9 then fixed):

  .. list-table::
     :header-rows: 1

     * - After round
       - Setup, ss
       - Hold, ff
       - Slew / load misses
       - Router violations
     * - 2 (start)
       - +0.022 ns
       - +0.053 ns
       - 39 / 0
       - 0
     * - 3
       - -0.043 ns
       - +0.053 ns
       - 2 / 1
       - 0
     * - 3b
       - +0.036 ns
       - +0.053 ns
       - 0 / 0
       - 0
     * - 4 (antenna diodes)
       - +0.020 ns
       - +0.049 ns
       - 0 / 0
       - 0
     * - 5 (antenna lift)
       - (sign-off below)
       -
       -
       - 0, 0 antenna nets

  Round 3 placed 32 buffers: 21 repeaters, 10 buffers beside drivers and 1
  clock-pin buffer. Round 3b placed one more, on ``net18671``, a clkbuf_1
  that round 3's repair had put in front of the repeater on
  ``mem1_wmask[12]``, at 1.629 ns.

  Sign-off of the trial read **SIGNOFF OPEN**: 31 passed; open: goals, the
  die area, as in pending. Its figures:

  - setup +0.017 ns, hold +0.049 ns;
  - no slew pin over the limit (worst ``u_sram_1_1`` ``addr0[1]`` at
    0.620 ns) and no load pin over;
  - clock-pin slew at tt 146.88 ps, at ``u_sram_3_0.read_taken``, with 0 of
    3,141 pins over;
  - routing, with 0 violations and 0 opens, and LVS 11/11, with 0 faults at
    either macro's edge;
  - DRC and antenna pass;
  - faults 11/11, and the record comparison 17/17.

Clean rebuild
-------------

Set-up:

- A fresh clone of 50712e9 in a folder of its own under ``/var/cache``, with
  ``build/`` empty, CI's environment and an empty ``HOME``.
- ``make quad-final`` and ``make quad-abstract QUAD_ABSTRACT_SOURCE=6_final``
  built the quad from 15:14 to 16:23 UTC on 2026-12-23.
- The clone was pulled to d70384b, and ``make signoff
  SIGNOFF_ARGS=--record`` was started at 16:28. Make found the quad's
  stages done and did not repeat them.
- Before the top's first ECO round the clone was pulled again, to 8c158f0
  and then a4150d9. These two commits change only ``flow/common/eco.tcl``
  and ``flow/vpu_top/eco_slew.tcl``, which each ECO round reads when it
  starts, so every round of the top ran on a4150d9.
- The quad's inputs are the same at 50712e9 and a4150d9 except
  ``flow/common/eco.tcl``. What was added there acts only on nets that a
  level's edit lists in ``eco_route_guides``, and the quad's edit lists
  none.
- ``make signoff`` ended at 18:15 with ``make signoff: every step passed``.
  The flow ran at 8 threads for the quad and 6 for the top, and both
  sign-offs at 8.

The top's rounds 1 and 2 gave the same ECO reports as runs/make_signoff_5.rst
(setup +0.050 and +0.022 ns). Rounds 3, 3b and 4 gave the same ECO
reports as the third trial above.

**vpu_quad: SIGNOFF PASS**, 27 passed. The figures are those of
runs/make_signoff_4.rst and runs/make_signoff_5.rst:

- setup +0.069 ns (func, ss_100C_1v60) and hold +0.063 ns (ff_n40C_1v95);
- 15.40 mW;
- 32,889 cells in synthesis and 34,703 placed, at 51.2% utilisation;
- die 480.6 x 957.3 um.

**vpu_top: SIGNOFF OPEN**, 30 passed. Open: goals, the die area
(7,297,471 um2 against at most 6,876,000), as in ``signoff/pending``.
``record`` did not apply, since this was a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (a4150d9)
     - runs/make_signoff_5.rst (3c2363e)
   * - Setup, func, ss_100C_1v60
     - +0.017 ns (``u_lane3/head_buffer[0]`` to ``u_line_out.lout_data[47]``)
     - +0.047 ns
   * - Hold, ff_n40C_1v95
     - +0.049 ns (``u_lane3/in_row[1][48]`` to ``in_row[2][46]`` SCD)
     - +0.054 ns
   * - Shift setup, ss_100C_1v60
     - +3.154 ns
     -
   * - TNS, every mode and corner
     - 0
     - 0
   * - Slew and load pins over the limit
     - 0 and 0 (worst slew ``u_sram_1_1`` ``addr0[1]``, 0.620 ns)
     - 18 and 0
   * - Clock-pin slew at tt_025C_1v80
     - 146.88 ps, 0 of 3,141 pins over 150
     - 186.5 ps, 2 pins over
   * - Routing
     - 0 violations, 0 of 20,655 nets open
     - 1 met2 short
   * - LVS
     - 11/11, 0 faults at either macro's edge
     - 463 faults at ``u_sram_0_0``'s edge
   * - DRC, antenna
     - pass (0 markers, 0 antenna nets)
     - pass
   * - IR drop
     - VDD 0.380%, VSS 0.342%
     - the same
   * - Power (workload, tt)
     - 166.40 mW
     - 166.38 mW
   * - Cells
     - 12,796 in synthesis, 23,189 placed
     - 12,796 in synthesis, 23,152 placed
   * - Die
     - 3,088.38 x 2,362.88 um, 61.9% of the core with the macros
     - the same

Own checks of the same run, all pass:

- flat timing at ss_100C_1v60 / ff_n40C_1v95:
  - inside each quad +0.069 / +0.099 ns;
  - ring hops at least +4.719 / +0.653 ns;
  - quad to top +1.322 / +0.650 ns;
  - top to quad +2.032 / +0.333 ns;
  - clock insertion at most 5.497 ns at ss;
  - ring-register skew 0.162 ns at ss, 0.052 ns at ff;
- four-state;
- scan shift of the 4 quad chains and the 8 top chains;
- scan pins and channels;
- IR sum VDD 0.390% and VSS 0.350%.

``make vpu_top-dout-loads`` on this run's final top and sign-off's typical
extraction: worst SRAM data-output load 6.38 fF (``u_sram_2_1``
``dout1[31]``) against the view's 27.56 fF. The report finds no load on
any SRAM's ``dout0`` pins in this netlist.

``runs/signoff.csv`` is this run's ``--record``. ``doc/images/vpu_top_routed.png``
is this run's final picture, from ``make vpu_top-routed-image``.

A second whole ``signoff run signoff/vpu_top.toml`` on the same top, from the
clone brought to 7947022, compared the committed record: **SIGNOFF OPEN**, 31
passed, record 17/17; open: goals.

CI, ``bash .ci/run`` on fresh clones with ``CI=true`` and an empty ``HOME``:
14 passed, 0 failed, in 899 s on a4150d9, beside this run, and in 896 s on
7947022, beside the second sign-off.
