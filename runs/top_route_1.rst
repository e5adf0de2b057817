vpu_top: memory pins at their SRAMs, wider channels and global route
=====================================================================

These runs took the top through the clock tree to global routing
(``make vpu_top-grt``, 4 threads) with a quad rebuilt for memory pins that
face their SRAMs. Global routing was judged after 5 and 10 extra iterations
and stopped there unless it had converged. It has not converged yet, so
nothing here is routed.

The quad was rebuilt from the working tree in its own folder
(``make quad-cts quad-abstract QUAD_WORK=$(pwd)/build/vpu_quad_pins``) and the
top read its views with ``TOP_QUAD_VIEWS=$(pwd)/build/vpu_quad_pins/results``.
At the quad's current 42% core utilization the block is 480.6 x 957.3 um,
against 436.3 x 868.6 um in top_place_2.rst, so the top floorplan had to
change before the pins could be judged.

Quad memory pins
----------------

flow/vpu_quad/pins.tcl now places the 176 memory pins itself with
``place_pin`` on met3 at the west edge, and the pin placer places the rest.
Every row of quads sees its two SRAMs at the same heights, because the top
centres each SRAM column on the gap between the quad rows and the upper row
is the lower one mirrored about that line. In the quad's own N orientation
the gap between its two SRAMs then lies at ``die_top + row_gap / 2 -
sram_pitch`` (502.05 um up the edge). mem1 goes below it and mem0 above,
each as 88 pins at 4.08 um (six met3 tracks), starting 48 um from the gap.
That leaves room for ``op_data`` and the other west pins between them.

.. list-table::
   :header-rows: 1

   * - Quad
     - Orientation
     - SRAM q.1, q.0 (column slots from the bottom)
     - mem1 pins, mem0 pins (y, um)
   * - u_quad0
     - N
     - west 0, 1
     - 311 to 666, 762 to 1117
   * - u_quad1
     - FN
     - east 0, 1
     - 311 to 666, 762 to 1117
   * - u_quad3
     - FS
     - west 3, 2
     - 1839 to 2194, 1388 to 1743
   * - u_quad2
     - S
     - east 3, 2
     - 1839 to 2194, 1388 to 1743

The figures are for the last floorplan below. Every mem0 range lies within the
height of SRAM q.0 of its quad and every mem1 range within SRAM q.1, except
for the few pins nearest the gap (``wmask`` and the enables), which face the
gap itself by up to 16 um.

The write bus of an SRAM uses its bottom edge (``din0``, ``wmask0``,
``addr0``) and the read bus its top edge (``dout1``, ``addr1``). The SRAMs are
not mirrored between the lower and upper slots, so the lower quads have their
read edges at the far ends of the two ranges and the upper quads their write
edges there. No single pin order suits both. We interleave the two buses bit
by bit, which keeps the vertical load in the channel beside each quad near
half a bus whatever the orientation. Each data bus runs with bit 0 farthest
from the gap, as the SRAM's bits run away from the channel, so the buses turn
the corners between SRAM edge, channel and quad without crossing.

``make check-floorplan-quad`` passes on the rebuilt quad (pin sides, layers,
4 scan chains with 2,313 flops). After the tree the quad's flow reports 0.03 ns
of setup and 0.05 ns of hold slack.

Floorplan
---------

flow/vpu_top/floorplan.tcl now places the quad group first, with the lower
row 200 um above the core edge, and then centres the SRAM columns on the
group. The column pitch stays a multiple of 6.9 um, so all SRAM tops remain
0.8 um above a router tile boundary (656.30 um, then every 538.2 um in the last
run). The SRAM gaps are 121.7 um. flow/vpu_top/place.tcl reads the gap from the
database instead of the fixed 59.56 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Logic channels (um)
     - Rows apart (um)
     - SRAM pitch (um)
   * - 1
     - 2768.28 x 2264.96 (1.22:1)
     - 200.10, 200.25
     - 98.11
     - 503.7
   * - 2, 4
     - 2968.38 x 2264.96 (1.31:1)
     - 300.38, 300.07
     - 98.11
     - 503.7
   * - 5
     - 2968.38 x 2332.96 (1.27:1)
     - 300.38, 300.07
     - 166.11
     - 538.2

The vertical central channel stays 20.24 um. signoff/vpu_top.toml feeds every
fourth met5 strap at both ends for the last die (x 12.0 and 2956.3 um).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Crossing nets
     - Overflow after 5 extra iterations
     - After 10
   * - top_place_2.rst, last
     -
     - 314
     - >= 29,350
     - >= 26,882
   * - 1
     - memory pins at their SRAMs, 200 um channels
     - 330
     - >= 32,541
     - 21,574
   * - 2
     - 300 um channels
     - 351
     - 14,488
     - 12,085
   * - 3
     - 200 um channels, cells moved off the quads
     - 468
     - >= 30,797
     - stopped
   * - 4
     - 300 um channels, cells moved off the quads
     - 515
     - 12,606
     - 10,451
   * - 5
     - as 4, rows 166 um apart, nearer crossing
     - 483
     - 16,771
     - 5,668

Totals marked >= come from a report that reached the router's limit of
20,000 listed tiles.

**Channel load.** The pins did what they were meant to do. Counting the
nets with a pin in a logic channel whose pins span a given height (4_cts.odb),
the worst height fell from 546 (west) and 698 (east) in top_place_2.rst to 401
and 599 in run 1. A 200 um channel has about 480 vertical tracks, so the east
channel was still short, and run 1 left 3,845 units of overflow in the logic
channels and 4,166 over the SRAMs, where the router pushes what the channels
cannot hold. At 300 um (about 720 tracks) the worst counts are 452 and 532,
and run 2 cut the logic channels to 245 and the SRAMs to 130.

**Cells over the quads.** Over the quads (10,151 in run 2) the overflowing
tiles carried 253 nets, most of them two-pin nets between buffers of timing
driven global placement (``place17943`` at 990, 942 to ``place17942`` at
2131, 937). The placer had left 231 such buffers over the quads. When
flow/vpu_top/crossing.tcl sorted the nets before resizing, those pins counted
as neither channel, so the nets got no repeaters, and legalisation then moved
the buffer into a channel with its net straight across the quad. crossing.tcl
now moves every cell over a quad to the channel beside that quad first, and
515 nets got repeater pairs instead of 351. The overflow over the quads fell
from 10,151 to 6,394 (run 4). At 200 um channels the same change did not help
(run 3), because the channels themselves were full.

**Crossing capacity.** What remains over the quads in run 4 are mostly the
crossing nets themselves, routed over the quads although both repeaters stand
at the middle crossing (``crossing_305_west`` at 935, 1228 to 2033, 1231).
The 98 um between the rows held about 15 horizontal tracks a tile, 210 in all,
for 200 crossing nets and the local wiring there. The south strip took the
other 315 and overflowed by 2,076. Run 5 puts the rows 166 um apart (about 360
tracks) and sends each crossing net to the nearer of the two crossings, so 339
nets cross between the rows and 144 below them. That emptied the south strip
(12) and halved the overflow after ten iterations (10,451 to 5,668), though it
was worse than run 4 after five. What is left lies over the tops of the lower
quads and in the gap between the rows, where the middle crossing is still
short of tracks.

Congestion by region after ten extra iterations:

.. list-table::
   :header-rows: 1

   * - Region
     - Run 1
     - Run 2
     - Run 4
     - Run 5
   * - Over the quads
     - 11,671
     - 10,151
     - 6,394
     - 3,025
   * - South strip
     - 216
     - 167
     - 2,076
     - 12
   * - Central channels and the gap between the rows
     - 1,265
     - 1,224
     - 1,163
     - 1,751
   * - Logic channels
     - 3,845
     - 245
     - 440
     - 501
   * - Over the SRAMs
     - 4,166
     - 130
     - 209
     - 102
   * - SRAM gaps
     - 353
     - 131
     - 135
     - 231
   * - Strips above the columns and the quads
     - 58
     - 37
     - 34
     - 46
   * - Total
     - 21,574
     - 12,085
     - 10,451
     - 5,668

Results
-------

Timing is from ``make vpu_top-timing TOP_TIMING_STAGE=4_cts`` (func, both
corners, placement parasitics, propagated clocks). Cell area counts every
standard cell, tap cells included; on that basis the last database of
top_place_2.rst has 213,732 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_2.rst, last
     - Run 1
     - Run 2
     - Run 4
     - Run 5
   * - WNS after the tree (ns)
     - 1.040
     - 0.306
     - 0.203
     - 0.086
     - 0.221
   * - Hold WNS after the tree (ns)
     - -0.010
     - 0.059
     - 0.042
     - 0.081
     - -0.033
   * - Cell area (um\ :sup:`2`)
     - 213,732
     - 221,090
     - 233,199
     - 237,283
     - 240,896
   * - Global route overflow after 10 iterations
     - >= 26,882
     - 21,574
     - 12,085
     - 10,451
     - 5,668

The worst setup path is still the line-out row selection
(``u_line_out.beat_index[0]`` to ``u_line_out.lout_data[39]``, depth 26). It
lost most of its slack to the larger die, because the west column's read data
runs to the ``lout`` pins on the east edge, and the repeater pairs add two
``buf_8`` stages to every crossing net. In run 5 the worst path is the beat
path from ``u_line_in.skid_valid`` into ``u_lane2.in_row`` (0.221 ns), and
hold misses by 0.033 ns (TNS -0.361 ns) at ``op_data`` into
``u_op_input.input_op``, which the repair at global route has not yet seen.
Every run still has slews above 0.75 ns at placement parasitics (clock leaf
buffers at 1.02 ns in run 5), left for that repair.

What failed or was not checked
------------------------------

Global routing has not converged in any run, so there is no heatmap, no
repair at global route and no detailed route. The region counts come from the
router's list of overflowing tiles. The quad views are from the rebuilt quad's
clock-tree database in build/vpu_quad_pins, not from a routed quad. The quad
being routed in build/vpu_quad still has the old pins and must be rebuilt from
flow/vpu_quad/pins.tcl. Since that build the file changed only in the row gap
and SRAM pitch, which give the same pin heights.

build/flow_top/vpu_top_congestion.png shows run 5 after ten iterations. The
placed picture was not refreshed. Early sign-off and the IR drop with the new
feed points were not run. Runs 1 and 2, and runs 3 and 4, ran side by side on
the same four cores, so the channel width was tried before run 1 had been
judged.
