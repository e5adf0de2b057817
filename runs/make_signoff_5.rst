Fifth ``make signoff`` from a clean checkout
============================================

This is the first clean rebuild on the claims by count (runs/rtl_freeze.rst).
The quad is signed off again. The top now meets setup and hold, but it fails
sign-off on one met2 short at an SRAM edge and on 18 slew pins and 2 clock
pins, all of them left by the ECO rounds.

Run
---

- A fresh clone of 246ef2c in a folder of its own under ``/var/cache``, with
  ``build/`` empty, CI's environment and an empty ``HOME``. It ran ``make
  signoff SIGNOFF_ARGS=--record``, starting at 10:03 UTC on 2026-12-23.
- At 11:05 the quad was built. The top's global-route stage then crashed
  with signal 11 in ``detailed_placement`` (``PlacementDRC::checkPadding``)
  after the slew repair of ``flow/vpu_top/routed.tcl``.
- The clone was pulled to 3c2363e, which legalises in two passes, with the
  tie-cell padding first off and then on. ``make signoff`` was then run
  again in the same folder from 12:31. The quad's files had not changed, so
  its stages were not repeated. The top was rebuilt from synthesis.
- Hand-off was not run.

Verdicts
--------

``vpu_quad``: **SIGNOFF PASS**, 27 checks passed, with the figures of
runs/make_signoff_4.rst. Setup is +0.069 ns and 32,889 cells are in synthesis.

``vpu_top``: **SIGNOFF FAIL**, 26 checks passed. Failed: routing, lvs,
clocks, electrical. Open: goals (the die area, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - ea59500 (runs/make_signoff_4.rst)
   * - Setup, func, ss_100C_1v60
     - +0.047 ns
     - +0.041 ns
   * - Hold, ff_n40C_1v95
     - +0.054 ns
     - +0.052 ns
   * - Timed endpoints
     - 20,816
     - 17,150
   * - Cells in synthesis
     - 12,796
     - 11,796
   * - Power
     - 166.38 mW
     - 162.26 mW
   * - Slew pins over the limit
     - 18 (worst ``u_lane0/_1265_/B1``, 1.134 ns against 0.75)
     - 0
   * - Clock-pin slew at tt_025C_1v80
     - 186.5 ps on 2 of 3,141 pins (``u_lane2/out_row[3][30]``)
     - 119 ps
   * - Routing and LVS
     - 1 met2 short between ``clknet_slew18644`` and ``u_sram_0_0`` at
       (323.61, 1006.93) um, which LVS reports as 463 faults at the macro edge
     - clean
   * - DRC, antenna, IR, faults, equiv, rtl, gatesim, bench
     - pass (faults 11/11, gatesim 24/24, bench 16/16)
     - pass

The flow's own ECO reports read a setup slack at ss of -1.258 ns before the
ECO, then +0.050, +0.022, -0.037 and +0.049 ns after rounds one to four. The
worst path before the ECO ran from ``u_lane3/head_buffer`` into
``u_line_out.lout_data``. Eighteen slew pins were left after round three.
``runs/signoff.csv`` was rewritten by this run's ``--record``.

Causes and what is open
-----------------------

- ``clknet_slew18644`` is a net of the third ECO round's repeaters
  (``flow/vpu_top/eco_slew.tcl``), not of the first round's clock split as
  this record first said. Its met2 runs 444 um straight through
  ``u_sram_0_0``, from the repeater below the SRAM to the read-clock trunk
  buffer above it. The detailed router of rounds four and five did report it:
  each ended with 1 violation. The analysis and the fix are in
  runs/make_signoff_6.rst.
- The 18 slew pins are in lane 0's logic beside its SRAMs. The third round's
  repeaters did not reach them. The lane now has three input and four output
  row buffers (256 more registers per lane than before).
- None of these was fixed in this session. A further scripted ECO round for
  the short and the slews is the next step.
- ``make signoff`` ended with ``failed: signoff-top``. Every own check
  passed:

  - flat timing at ss / ff: inside each quad +0.069 ns setup, ring hops at
    least +4.719 / +0.653 ns, quad to top +1.324 / +0.643 ns, top to quad
    +2.029 / +0.329 ns, clock insertion 5.426 ns, ring-register skew at most
    0.052 ns at ff;
  - four-state, scan shift of 4 quad and 8 top chains, scan pins, channels;
  - IR sum 0.390% VDD and 0.350% VSS.
