vpu_top: plain central cross and the south crossing
===================================================

The floorplan of top_route_1.rst put the quad rows 166 um apart so that crossing
nets could pass between them. That made the horizontal arm of the central
cross a logic channel, against the specification's limit of 25 um for plain
top channels, and its global route still did not converge. These runs put the
cross back at 20.24 um (21.95 um between the rows once the upper row sits on
whole placement rows) and send every net between the two logic channels below
the quad group, through a 300 um south strip, or above it.

The quad's memory pins follow the new row gap (flow/vpu_quad/pins.tcl), so
the quad was rebuilt (runs/quad_route_2.rst). Runs 6 to 9 used the views of
the quad built for top_route_1.rst, whose pins stand 72 um higher on the west
edge; the last run used the rebuilt quad's views.

Runs
----

Overflow is the sum over the router's congestion report after ten extra
iterations, split by ``make vpu_top-congestion`` (flow/vpu_top/congestion.py)
into regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Crossing nets, below / above
     - Overflow after 10
     - Largest region
   * - top_route_1.rst, 5
     - rows 166 um apart
     - 2,968.38 x 2,332.96
     - 483 (144 below)
     - 5,668
     - over the quads, 3,025
   * - 6
     - cross 20.24 um, south strip 300 um, crossing below and above
     - 2,968.38 x 2,362.88
     - 371 / 139
     - 4,135
     - over the quads, 2,169
   * - 7
     - cells also moved out of the cross
     - same
     - 380 / 145
     - 2,089
     - logic channels, 752
   * - 8
     - logic channels 360 um, met2 adjustment 0.25
     - 3,088.38 x 2,362.88
     - 401 / 131
     - 1,314
     - south strip, 473
   * - 9
     - placement density 0.35
     - same
     - 350 / 139
     - 408
     - SRAM gaps, 141

**Run 6.** Of the overflow over the quads, ten nets made most of it, each
about 70 tiles long, straight across the lower west quad at 630 to 810 um.
Each ran from a ``nand2_8`` in the west logic channel to a buffer of
timing-driven placement standing in the vertical arm of the cross
(``place18623`` at 1,478, 746), and on from there to the east channel.
crossing.tcl moved only cells over a quad, and counted the buffer in the cross
as neither west nor east, so these nets got no crossing repeaters. It now
moves every standard cell inside the group's outline, the cross included, to
the channel on its side, and leaves the taps.

**Run 7.** The overflow over the quads fell to 293. What was left was
vertical, in the east logic channel at 600 to 700 um, where 926 nets passed
through the overflowing tiles, most of them east halves of crossing nets on
their way up. A 300 um channel has about 720 vertical tracks after the layer
adjustments. Both channels were made 360 um wide, which also brings the die to
1.31:1, and met2 keeps 75% of its tracks in place of 65%, because the top's
overflow is long wires in sparse logic rather than pin access. After 20
iterations the router pushed nets back over the quads (8,447 there at
iteration 25), so this run was stopped.

**Run 8.** The channels cleared (275), and the overflow moved to the south
strip, horizontal and all between x 1,600 and 1,800 um. There the front end
had been placed as one dense block across the full height of the strip, and
every crossing net ran through it. The same placement gave the worst setup
path after the tree, -0.453 ns from ``u_line_out.beat_index[0]`` through two
crossing pairs and the row claim into ``u_op_input.skid_op[17]``, and the
clock leaf buffers had slews of up to 1.12 ns. Overflow rose again from
iteration 15 (2,990, then 4,855 at 20).

**Run 9.** ``PLACE_DENSITY`` 0.35 in place of 0.55 spread the front end,
since the top's logic is only a few clusters in a large core. Setup after the
tree went from -0.453 to +0.620 ns and hold stayed at +0.050 ns. Overflow fell
to 408 after ten iterations, but did not go lower (418 at 15, 564 at 20). What
stayed was vertical overflow of one or two units in the SRAM gaps, in tiles
next to the SRAM edges whose vertical capacity is 0 or 1. Since the rest of
the die was clear, global routing now continues with the overflow it has
(``-allow_congestion``), and detailed routing takes it from there.

With scan and the rebuilt quad
------------------------------

The last run has the top's scan chains (top_scan.rst) and the views of the
rebuilt quad, written from its global-route database (``make quad-abstract
QUAD_ABSTRACT_SOURCE=5_1_grt``). Scan stitching adds about 2,400 scan flops,
four lockups and 67 mm of chain wiring, and 550 nets now need crossing
repeaters (367 below the group, 183 above). In func, with the committed SDC,
the clock-tree database has +0.043 ns of setup and +0.050 ns of hold slack
(``make vpu_top-timing TOP_TIMING_STAGE=4_cts``). The flow's own report in
that step reads -0.35 ns, because the flow leaves ``scan_en`` free and times
the scan-enable paths at the functional period.

Global routing reached 878 units of overflow after ten iterations, and ended
both rounds of 30 with 1,337 (242 on met1, 533 on met2, 260 on met3 and 302
on met4, at most 17 on one tile), which it then kept. By region:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow at the end
   * - Logic channels
     - 257
   * - Over the quads
     - 226
   * - Over the SRAMs
     - 221
   * - SRAM gaps
     - 160
   * - South strip
     - 151
   * - Strips above and below the quads, above the columns, the cross
     - 84

doc/images/vpu_top_congestion.png shows it. The congestion that is left lies
in small spots: at the crossing repeaters of the group's south-east corner,
in the vertical arm of the cross at mid-height of the lower row, along the
SRAM pin rows in the gaps, and beside the east column's two lower SRAMs.

Not done or not checked
-----------------------

- The repair after global routing had not ended when this record was
  written. Its incremental rerouting of the repaired nets had run single
  threaded for over 45 minutes, so the top has no detailed route yet.

- The runs were judged at ten and twenty iterations, and each was stopped
  before its thirty. None of them was routed in detail.
- The SRAM bottom edges stand 5.16 um above a router tile boundary. Only the
  top edges were placed by the 0.8 um rule, and the residual overflow in the
  gaps may come from the bottom edges.
- Runs 6 to 9 ran beside the quad's detailed routing, and run 8 was judged
  before run 7 had ended its thirty iterations.
