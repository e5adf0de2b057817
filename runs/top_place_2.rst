vpu_top: lane fences, clock tree and global route with the quad views
=====================================================================

These runs placed the top with the quad's abstract from its clock-tree database
(436.32 x 868.645 um, Liberty views per corner) and took it through the clock
tree to global routing (``make vpu_top-grt``, 4 threads). Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95 with placement parasitics. Global routing
did not converge in any run, so nothing here is routed.

Lane registers beside their SRAMs
---------------------------------

Synthesis keeps the lane's name only on its registers: 128 beat registers
(``in_row``), 192 row registers (``out_row``) and ``line_write`` in each lane.
The line port registers that are equal in all four lanes (``line_read_address``,
``line_write_address``, ``line_write_buffer``, ``line_owns``) are merged into
one copy that drives all eight SRAMs, and that copy stays free.

The placer's own regions did not work. With a 60 um strip per lane it counted
70,286 um\ :sup:`2` of fixed area in a region of 53,558 um\ :sup:`2`, set a
negative target density and diverged::

  [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

flow/vpu_top/place.tcl now sets the registers out in a 60 um strip of the logic
channel, 8 um from the column edge, and holds them FIRM through global
placement. The row registers of SRAM *s* sit below the middle of the gap at its
``dout1`` edge and the beat registers above the middle of the gap at its
``din0`` edge, five to a row on every other row. flow/vpu_top/lanes.tcl then
releases them and fences each lane into its strip (``dbRegion`` INCLUSIVE with
a ``dbGroup``) for legalisation and the later repairs. The detailed improver
moved 31 of them out of their fences and failed the placement check, so
``ENABLE_DPO = 0``.

The plan asks for one read bus per column. The RTL does not allow it: the
4:1 selection of ``lane_beat`` by ``beat_index`` is in ``vpu_line_out``, and
lanes 0 and 3 share the west column while differing in both select bits, so no
partial selection can be made in the column. The west column carries both of
its lanes' read buses to the line-out registers in the south-east (128 wires),
and after synthesis the selection and the lane's own 3:1 row selection are one
flat tree that the placer spreads between the lane and the ``lout`` pins. The
write bus is one 64-bit bus per column as planned.

Clock tree
----------

The quad view gives 1.84 to 2.30 ns from the clock pin to the quad's registers
at the slow corner and 0.70 to 0.91 ns at the fast one. The tree builder takes
that as the quads' insertion delay and balances the register tree against it,
which is what the plan wants. Three things had to change around it.

**SRAM clock pins and read clock gates.** The builder puts every sink that is
not a register on its macro tree with the quads. With the 16 SRAM clock pins
taken off, the eight read clock gates still stretched that tree across both
columns. The quad pins came out at 3.74 ns, the register tree was pushed to 5.6
to 7.1 ns to match, and the insertion to the last register was 7.14 ns.
flow/vpu_top/tree.tcl takes those 24 pins off the clock before the tree, so the
macro tree holds only the four quad pins at the group centre. flow/vpu_top/cts.tcl
then hangs each on the nearest leaf of the register tree. A second
``clock_tree_synthesis -clk_nets`` for the gated read clocks stopped with
CTS-0065 (and crashed in a scratch session), so the gates are taken up to
``sdlclkp_4`` and each group of eight read registers gets a ``clkbuf_8``.
``clk1`` lies at the far end of the SRAM's top edge, about 650 um from the
nearest leaf, and gets a ``clkbuf_8`` beside the pin.

**Clock root.** The SDC drives ``clk`` through ``buf_2``, as sign-off does, and
the port net ran 0.3 pF to both root buffers::

       2    0.300    2.253    1.690    1.690 ^ clk (in)
       1    0.026    0.123    0.883    2.573 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

A ``clkbuf_16`` at the pin takes that wire and saves about 2 ns on every sink.

**Hold at ``mem0_ren``.** The placed report still shows misses like those of
the last record at every quad output (-0.702 ns into ``u_sram_1_0.read_taken``,
-0.737 ns into ``u_issue.stat_halted[0]`` in the last run), and they are not
real. With ideal clocks OpenSTA takes the quad's internal latency off its output
arcs, and with both corners loaded in one session it takes off the slow view's
1.84 ns at the fast corner instead of 0.74 ns::

     0.000    0.000 ^ u_quad1/clk (vpu_quad)
    -0.750   -0.750 ^ u_quad1/mem0_ren (vpu_quad)

With the fast corner alone the same placed path has 0.398 ns of slack. Once the
tree is built the arc counts in full (1.092 ns) and the quad pin is clocked
0.94 ns ahead of ``read_taken``, about the quad's internal latency, so the
worst of these paths has 0.224 ns in both sessions (in the first database with
the tree). No budget was changed. Hold repair after the tree needed 4 or 5
buffers, against 715 with the stand-in quads.

Clock figures of the last run (``make vpu_top-clock``, rising edges):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - Quad clock pins
     - 1.707 to 1.709
     - 0.658 to 0.660
   * - Quad registers (pin plus view)
     - 4.007
     - 1.401
   * - Top registers, without the read registers
     - 3.42 to 4.15
     - 1.26 to 1.77 (read registers included)
   * - Read registers behind the clock gates
     - 4.30 to 4.96
     -
   * - SRAM clock pins
     - 3.45 to 4.50
     - 1.27 to 1.66

Insertion to the last register is 4.96 ns (limit 6.0). The four quad pins are
within 2 ps of each other, so neighbouring quads' ring registers are as close as
the quad's own tree makes them (limit 0.6 ns).

Global route
------------

With the real quads the first global route overflowed more than the stand-in
had. The congestion reports list at most 20,000 tiles, so some totals below are
lower bounds (marked with >=).

.. list-table::
   :header-rows: 1

   * - Run
     - After 5 extra iterations
     - After 10
   * - Stand-in quads (top_place_1.rst)
     - 19,693
     - 14,982
   * - Lane fences, new tree
     - >= 54,834
     - >= 42,150
   * - Quad rows 97 um apart, lower layer adjustments
     - >= 30,873
     - 33,569
   * - Crossing repeaters, far side only
     - >= 41,344
     - >= 35,740
   * - Crossing repeaters in pairs
     - >= 29,350
     - >= 26,882

Each was stopped at ten iterations. The quads block met1 to met4, the top's
signal layers, so their tiles have no capacity, yet most overflow lies over
them. Two causes were found.

**Nets between the logic channels.** Timing-driven placement buffers along
Steiner trees that run straight across the quads. After global placement 315
nets had pins in both logic channels, most of them two-pin nets between buffers
at mid height (``place16580/X`` at 846, 737 to ``_10387_/A`` at 1903, 740).
Two changes answer this. The quad rows now stand 40 um above the foot of the
SRAM columns and 30 um below the core edge, 97 um apart instead of 19, so that
the buses can cross between the rows. flow/vpu_top/crossing.tcl (before
resizing) gives each of those nets a repeater in each logic channel at the
crossing height, below the group or between the rows, so each piece runs
straight along a channel or across. In the first run with them
``insert_buffer`` appended a number to the far repeater's name, the near one
then found no load (RSZ-3015), and 286 of the 314 nets got only the far
repeater. The last run has all 314 pairs.

**Vertical capacity of the logic channels.** The east channel runs out of
vertical tracks, and the router then pushes wires sideways over quad 1 and the
east SRAMs. Counting the nets with a pin in a channel whose pins span a given
height (4_cts.odb of the last run; 791 at 700 um in the east channel before the
repeaters were paired):

.. list-table::
   :header-rows: 1

   * - Height (um)
     - 400
     - 700
     - 900
     - 1300
     - 1600
   * - West channel
     - 398
     - 546
     - 389
     - 389
     - 278
   * - East channel
     - 419
     - 698
     - 527
     - 385
     - 294

A 200 um channel has about 480 vertical tracks on met2 and met4 after the
adjustments of flow/vpu_top/route.tcl (0.35 and 0.1 now, from 0.45 and 0.15).
Most of the load is the quads' memory ports, whose pins spread along the quad's
868 um edge while the SRAM pins they reach sit in the gaps, the broadcast, and
the line buses. DR-11's count of 230 signals per channel left out the memory
port wiring.

Congestion by region after ten extra iterations of the last run
(``make vpu_top-congestion`` on the router's report, which lists only tiles over
capacity and at most 20,000 of them):

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles over capacity
     - Overflow
   * - Over the quads
     - 10,300
     - 11,960
   * - Over the SRAMs
     - 5,567
     - 6,682
   * - Logic channels
     - 2,758
     - 5,864
   * - Central channels
     - 609
     - 1,200
   * - SRAM gaps
     - 247
     - 443
   * - South strip, strips above and below the quads and the columns
     - 519
     - 733

The picture (build/flow_top/vpu_top_congestion.png, beside
build/flow_top/vpu_top_placed.png) shows the overflow over the lower quads and
the channel between the rows, and in vertical lines over the lower SRAM pairs
of both columns, where wires that find no track in a logic channel have been
pushed sideways. Pairing the repeaters halved the overflow over the quads
(25,069 to 11,960) and moved part of it into the channels and over the SRAMs,
which is what a shortage of vertical tracks in the channels would do.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1.rst
     - Now
   * - Placed WNS, func, ss (ns)
     - 1.499 (first quad abstract)
     - 1.523
   * - Placed hold WNS, ff (ns)
     - -0.682
     - -0.737 (ideal clocks, see above)
   * - WNS after the tree (ns)
     - 0.45 (stand-in)
     - 1.040
   * - Hold WNS after the tree (ns)
     - 0.05 (stand-in)
     - -0.010 (``lout_ready`` into ``lout_valid``)
   * - Hold buffers in the tree step
     - 715
     - 5
   * - Insertion to the last register (ns)
     -
     - 4.96
   * - Skew between the quad clock pins (ns)
     -
     - 0.002
   * - Cell area after the tree (um\ :sup:`2`)
     - 162,038
     - 185,961
   * - Global route overflow after 10 iterations
     - 14,982 (stand-in)
     - >= 26,882, not converged
   * - Early sign-off
     - PARTIAL, nothing failed
     - PARTIAL, nothing failed (lock, sdc, constrained, exceptions)

The worst setup paths run from ``u_line_out.beat_index`` through the row
selection into ``lout_data`` (depth 21, 1.040 ns after the tree). The one hold
miss after the tree is the ``lout_ready`` port: the ``lout_valid`` register is
clocked 0.32 ns after the mean arrival that the port delay counts from.

What failed or was not checked
------------------------------

Global routing did not converge, so the congestion map is the router's list of
overflowing tiles, not a full usage map. flow/vpu_top/routed.tcl writes the
heatmap only after a completed route and has not run yet. The next step is the
vertical capacity of the logic channels, by wider channels or by quad memory
pins grouped at the heights of their SRAM gaps. Nothing was detail-routed.

The placed database has about 150 slews above the 0.75 ns limit at the slow
corner (``lin_data`` into ``u_line_in.pin_data``, and the port multiplexers),
left for repair at global route. The read registers are clocked 4.30 to
4.96 ns against 3.42 to 4.15 ns for the other top registers, and the
``lout_valid`` register 0.32 ns after the mean, which sign-off's clock check
may not accept. The fast corner was not broken down by register group. ``make ci-top-early`` was
run only with the clock-tree views, not from the state that CI leaves (quad at
global placement).
