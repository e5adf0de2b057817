Eleventh pass: a host reset shorter than a host_clk cycle, the row strip, and the top's last antenna net and slew pin
=====================================================================================================================

Register port (1b49541, fa472f1)
--------------------------------

After the reset-crossing mend the host request clears only at the first
``host_clk`` edge of a host reset. The ``clk`` copy of the host reset was fed
from the ``host_rst_n`` pin, so after a pulse shorter than a ``host_clk``
cycle it left reset two ``clk`` edges after the pin rose, while the request
was still high. The request synchronizer took it again, and the access was
done a second time from the held address, data and write enable. A ``HALT``
write whose run had ended then read back 1, and the next ``START`` halted
every core before its first instruction.

The ``clk`` copy's synchronizer now takes the host side's synchronized reset
(``host_side_rst_n``), so it asserts with it and releases two ``clk`` edges
after the host side leaves reset, by which time the request has cleared. The
crossing from ``u_host_reset.stage2`` into ``u_host_reset_clk`` gets the reset
pins' bound in the SDC and a reset crossing entry.

The bench run ``reset_host`` gains twelve host reset pulses (bench command
``HOST_PULSE``): 2 or 20 ns wide, 0.2, 1.5 or 3 ns after the second or third
``host_clk`` edge after the port takes a ``HALT`` write, with every core
looping. Each is followed by a read of ``HALT``, which must return 0. With the
``clk`` copy fed from the pin (fault ``cfg_host_reset_from_pin``), ``HALT``
read 1 after all twelve pulses (Verilator, this machine); with the mend the run
passes. In one of the twelve, 0.2 ns after the third edge, ``cfg_ack`` had
already risen, which the bench allows after the third edge and prints.

Row strip (359b8b1)
-------------------

The die grows by two rows to 2,950.09 x 2,232.32 um (6,585,545 um2, 1.32:1).
The SRAMs and quads keep their places, since the floorplan script places them
from the lower core edge, so the strip above the SRAM columns grows from
56.30 to 61.74 um, over the plan's 60 um; ``make check-channels`` passes.

Tie cells after global routing (359b8b1)
----------------------------------------

The top's global-route step (``routed.tcl``) repairs slews and loads on the
global routes and legalises the repair's buffers. Its second legaliser pass,
with the ``conb_1`` padding on, crashed in ``PlacementDRC::checkPadding``
(signal 11) on this placement, and again in a session of its own on the first
pass's database; with the padding on the tie cell of ``u_sram_2_1`` alone
(left by the first pass against a ``nand2_1``, 4 um from the end of its row)
it crashed as well. With the padding on, the antenna repair's diode
legalisation then crashed the same way. Both now run with the padding off, and
each tie cell that ends up within a site of another cell moves on its own row
to the nearest stretch with a site clear on each side, after which
``check_placement`` runs. On this top four tie cells moved after the repair
and four after the diodes, by 0.46 to 20.24 um. The global route kept the
overflow that the top's flow allows for (total 1,271, mostly one track over
on the SRAM top-edge rows and at the east gap mouths), and the detailed
route ended at 0 violations.

ECO rounds 6 to 8 (359b8b1)
---------------------------

Round 6 takes round 5's antenna report and puts a buf_8 half-way along each
net that it lists, along the net's guides from its driver to the pin that the
report names, and a repeater on each routed net with a load over 0.68 ns
(``flow/vpu_top/eco_slew.tcl`` with ``ECO_SPLIT_ANTENNA_REPORT``), without
repair. Rounds 7 and 8 repair the antennas of what round 6 changed, with
three diode rounds and then the met1 lift, as rounds 4 and 5 do. Tried on the
top of 20c3274 with its five rounds (the database of make_signoff_10), the
round-6 edit put repeaters on ``net16157`` (667 um of met4 into
``u_quad2/op_data[6]``), on ``net13653`` (``u_sram_1_0`` ``addr0[7]``,
0.771 ns) and on ``net14838`` (0.686 ns); that trial was stopped in its route
at 1 violation.

Clean run
---------

A fresh clone of fbfb66e built the quad from 05:22 UTC on 2026-12-25
(``make quad-final`` and ``make quad-abstract``, 3 threads to global route and
8 after it). No quad input differs between fbfb66e and the commits below
(``git diff`` of ``rtl/quad``, ``rtl/lib``, ``rtl/vpu_pkg.sv``,
``constraints/vpu_quad.sdc``, ``flow/vpu_quad``, ``flow/common``, the
``Makefile`` and ``designs/vpu_quad.json`` is empty). At 07:48 the clone was
brought to fa472f1 and ``make signoff SIGNOFF_ARGS=--record`` started, which
found the quad up to date but for its GDS merge, and built the top from
synthesis at 6 threads; at 08:10 it was brought to 2006c29, which changes only
``signoff/pending``, before any sign-off step ran. So every figure below comes
from the files of 2006c29.

The quad's ECO reports matched those of the working folder's quad (the clean
quad of 20c3274 with ECO rounds 6 and 7, make_signoff_10) at every round, and
the top's ECO reports, its antenna report and its final DEF matched those of
a run of the same flow in the working folder (same checksum).

Quad: the same figures as the quad of make_signoff_10 with rounds 6 and 7.

- SIGNOFF PASS, 27 passed (record written, not compared).
- Setup +0.0679 ns, hold +0.0663 ns, shift +26.602 ns; clock-pin slew
  102.98 ps at tt; port-register skew 0.173 ns; 13.82 mW; IR 0.008% VDD.

Top, ECO rounds read at the next extraction (the round's source database):

.. list-table::
   :header-rows: 1

   * - After
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Slew / load misses
   * - detailed route
     - -0.102
     - -0.066
     - 188 / 9
   * - round 1, every move
     - +0.082
     - -0.012
     - 130 / 3
   * - round 2, sizing and pin swaps
     - +0.088
     - +0.050
     - 91 / 1
   * - round 3, repeaters (37) and sizing
     - +0.090
     - +0.056
     - 0 / 0
   * - round 3b
     - +0.090
     - +0.056
     - 0 / 0
   * - round 3c, sizing to 0.3 ns
     - +0.270
     - +0.056
     - 0 / 0
   * - round 4, three diode rounds (129, 28 and 14 nets)
     - +0.261
     - +0.051
     - 0 / 0
   * - round 5, lift of 8 nets; 4 left over their ratio
     - +0.261
     - +0.051
     - 0 / 0
   * - round 6, repeaters on those 4 nets
     - +0.259
     - +0.051
     - 0 / 0
   * - round 7, diodes on 6 nets; round 8 found none left
     - +0.259
     - +0.051
     - 0 / 0

The four nets that round 5 left over their ratio were row-register data nets
of lanes 0 and 1 (``net14426``, ``net14432``, ``net18566``, 28 to 40 loads
each) and a repeater output of round 3 (``net_slew19194``, 857 um). Round 8's
antenna check listed no net.

Top sign-off of the clean run: **SIGNOFF PASS, 31 passed** (record written,
not compared).

- Setup +0.255 ns at ss in func, shift +3.146 ns; hold +0.052 ns at ff.
- No slew, load or antenna miss; DRC pass, LVS 11/11, 0 router violations.
- Clock-pin slew 119.81 ps at tt; 160.02 mW on the workload at tt; IR
  0.411% VDD.
- Die 2,950.09 x 2,232.32 um (6,585,545 um2), 13,169 cells after synthesis.

``make signoff`` then ran the own checks, and all passed (``make signoff:
every step passed``):

- flat timing at both corners, setup quad +0.068, ring +4.450, quad to top
  +1.910, top to quad +2.268 ns; hold quad +0.099, ring +0.682, quad to top
  +0.907, top to quad +0.030 ns (``u_sram_2_0.read_data[0]`` into
  ``u_quad2/u_core/buffer_q[2][0]``); ring-register skew 0.031 ns;
- fourstate; scan shift on the quad's four chains and the top's eight, and
  the scan pins;
- channels: cross 20.24 and 21.12 um, SRAM gaps 121.66 um, row strip
  61.74 um above both columns;
- summed IR 0.419% VDD and 0.393% VSS.

Run times: quad 2 h 24 min to its final database, top 67 min from synthesis
(route 30 min, ten ECO rounds 47 min), sign-off of both levels and the own
checks 36 min.

CI (``.ci/run`` on a fresh clone of fa472f1 with ``CI=true`` and an empty
``HOME``) printed ``21 passed, 0 failed``.

Release 1.2
-----------

The clone was brought to d0d54d2 (the records, documents and routed picture
on top of 2006c29) and ran, in its own build folder and without ``CI``:

- ``signoff run signoff/vpu_quad.toml --release``: SIGNOFF PASS, 28 passed,
  record 17 of 17;
- ``signoff run signoff/vpu_top.toml --release``: SIGNOFF PASS, 32 passed,
  record 17 of 17, goals 2 of 2;
- ``make handoff``: 31 files, both levels marked signed off.

d0d54d2 is tag ``v1.2``. CI on a fresh clone of d0d54d2 with ``CI=true`` and
an empty ``HOME`` printed ``21 passed, 0 failed``.
