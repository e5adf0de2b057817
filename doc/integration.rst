Owatonna-VPU integration notes
==============================

``vpu_top`` is a hard block of 3,088.38 x 2,362.88 um (7.30 mm\ :sup:`2`) in
sky130A with ``sky130_fd_sc_hd`` cells. It holds four instances of the
hardened quad partition ``vpu_quad``, eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
SRAMs and the top logic (operation front end, line-transfer unit, register
port and status). It runs on two asynchronous clocks, ``clk`` at 81 MHz and
``host_clk`` at 20 MHz, has one VDD and one VSS net brought out on met5 and
routes signals on met1 to met4. These notes are for the chip team that places
the block. The behaviour behind the ports is in the Owatonna-VPU interface
specification, and the reasons for the floorplan and the budgets are in the
Owatonna-VPU design plan.

Release 1.0 (tag ``v1.0``, commit 5120951) is not signed off at either level.
Its databases, views, constraints and flat timing reports come from one
``make signoff`` and ``make handoff`` run of a clean checkout of that commit
(run R below, record runs/release_1_0.rst), and the set that ``make
handoff`` writes is the hand-off. Sign-off of that run reads SIGNOFF FAIL at
both levels: at the quad, 5 pins over the slew limit and one over its load
limit after the ECO, and a ring input 0.028 ns short of setup; at the top,
the items of `Open items`_.

Many tables below still come from the runs A to G of the first full pass
(named beside each table); where they differ from run R, run R holds for the
release. After the release, a second ECO round signs the quad off on main
(runs/quad_route_7.rst); it is not in 1.0.

On main since 1.0, the latest clean ``make signoff`` (the top's ECO at
a4150d9, record runs/make_signoff_6.rst) differs from run R as follows. The
tables below are not yet redrawn from it.

- The RTL has the line claims by count and the input beat register
  (runs/rtl_freeze.rst).
- The quad reads SIGNOFF PASS: setup +0.069 ns, hold +0.063 ns, and no
  slew, load or antenna miss. It has the same outline and pins.
- The top has the same outline, pins and SRAM places. Its ECO now runs six
  rounds.
- The top's sign-off reads SIGNOFF OPEN, with only the die above its goal.
  It has no setup, hold, slew, load, antenna, routing or LVS miss:
  setup +0.017 ns, hold +0.049 ns, and clock-pin slew 146.88 ps at tt.

See runs/make_signoff_6.rst for the figures, and the project's pending list
for what is open.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Run
     - Command
     - Commit
     - Figures taken from it
   * - A
     - ``make flat-timing`` on sign-off's netlists and SPEF of both levels
     - 73d2188
     - Clock insertion, ring skew, the four flat timing contexts
   * - B
     - ``make signoff-top``
     - 29351b2
     - Clock arrivals and skews of the top, slack, antenna, electrical, power
   * - C
     - ``make signoff-quad SIGNOFF_ARGS=--record``
     - dddaacc
     - Clock arrivals and skews of the quad, slack, power
   * - D
     - ``make check-ir`` on the reports of B and C
     - 5aa93b5
     - IR drop of both levels, added per rail
   * - E
     - ``make scan-top`` on the routed top and quad
     - 73d2188
     - Scan chain lengths, lockups, the shift simulation
   * - F
     - ``make handoff`` on the build of runs B and C
     - 1c06934
     - Pin positions and power pin shapes (read from the DEF it wrote)
   * - G
     - ``make handoff-timing`` on the set of run F
     - 5aa93b5
     - Timing read back from the hand-off set alone
   * - R
     - ``make signoff`` then ``make handoff`` on a clean clone
     - 5120951 (``v1.0``)
     - The release: its verdicts, `Open items`_, the hand-off set

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff`` from the databases that
sign-off read, and ``manifest.txt`` there lists every file with its size,
SHA-256, the make target that made it, the commit and the sign-off state of
each level. The target stops without writing a set when an input is missing,
when a database, GDS, SDC or quad view differs from the one that sign-off
read (by the hashes in sign-off's report), when a flat timing report is older
than either routed database, or when a SPEF is not of its level. ``make
handoff-fails`` runs one bad input of each kind, the hashes being tried on a
changed quad Liberty view. ``HANDOFF_SOURCE``
points the target at another build folder, and the set is still written into
this checkout's own build.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``<level>/<level>.gds``, ``.odb``
     - The routed database and GDS of the level, as sign-off read them
   * - ``<level>/<level>.def``
     - DEF written by OpenROAD from that database
   * - ``<level>/<level>.v``, ``.pg.v``
     - Netlist without and with power pins, written by OpenROAD from that
       database. Fill and tap cells, which have no signal pin, are left out
       of both.
   * - ``<level>/parasitics/<level>_<corner>.spef``
     - Sign-off's own extraction at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``<level>/constraints/<level>.sdc``
     - The constraint set that sign-off reads, with the mode left open
   * - ``<level>/constraints/<level>_func.sdc``, ``_shift.sdc``
     - The same set with the mode variable set, for routed views
   * - ``vpu_quad/vpu_quad.lef``
     - The quad's abstract
   * - ``vpu_quad/lib/vpu_quad_slow.lib``, ``_typical``, ``_fast``
     - The quad's timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``flat_timing/flat_timing_slow.log``, ``_fast.log``
     - The flat timing reports of the top with its four quads

The SDC files source the sign-off command's SDC helper, which provides
``at_mean_arrival``, so a tool that reads them must find that helper at the
path the SDC gives. To time a level from the set, read the cell Liberty of the
corner, the SRAM's view and, at the top, the quad's Liberty view of the same
corner, then the netlist, the SPEF, the per-mode SDC and the SPEF once more.
The top's SDC picks the SRAM scaling of the corner from the environment
variable ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``). ``make
handoff-timing`` does exactly this, and it fails when a loaded driver has no
parasitics (``make handoff-timing-fails`` gives the quad the top's SPEF). On
the set of run F it gave sign-off's own worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Level, mode, corner
     - Setup, run G (ns)
     - Hold, run G (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
   * - ``vpu_top`` func ss_100C_1v60
     - -2.912
     - -0.049
     - -2.912 (B)
     - -0.049 (B)
   * - ``vpu_top`` func tt_025C_1v80
     - 3.925
     - -0.150
     - 3.923 (B)
     - -0.150 (B)
   * - ``vpu_top`` func ff_n40C_1v95
     - 4.691
     - -0.080
     - 4.691 (B)
     - -0.080 (B)
   * - ``vpu_top`` shift ss_100C_1v60
     - 21.364
     - -0.049
     - 21.364 (B)
     - -0.049 (B)
   * - ``vpu_quad`` func ss_100C_1v60
     - -0.277
     - 0.373
     - -0.277 (C)
     - 0.373 (C)
   * - ``vpu_quad`` func tt_025C_1v80
     - 1.468
     - 0.132
     - 1.468 (C)
     - 0.132 (C)
   * - ``vpu_quad`` func ff_n40C_1v95
     - 2.013
     - 0.062
     - 2.013 (C)
     - 0.062 (C)
   * - ``vpu_quad`` shift ss_100C_1v60
     - 27.483
     - 0.373
     - 27.483 (C)
     - 0.373 (C)

The 2 ps between run G and sign-off at the top's typical corner has not been
traced.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Period
     - Pin
     - Mean arrival at the top's registers, ss / tt / ff (run B)
   * - ``clk``
     - 12.345 ns in func, 50 ns in shift
     - south, x 1,543.99 um
     - 4.002 / 2.256 / 1.495 ns
   * - ``host_clk``
     - 50 ns
     - south, x 1,566.99 um
     - 0.937 / 0.526 / 0.353 ns

The two clocks are asynchronous. ``host_clk`` clocks only the host side of
the register port, whose crossings are synchronized in both directions. Setup
uncertainty is 0.37 ns and hold uncertainty 0.05 ns in both modes, and cells
and nets carry 5% early and late derates. Every input, ``clk`` included, is
constrained as driven by a ``sky130_fd_sc_hd__buf_2``.

The insertion delay seen at the ``clk`` pin, with the quads' own trees, is
5.500 ns to the latest register (``u_line_in.row_address[6]``) at
ss_100C_1v60 and 1.809 ns at ff_n40C_1v95, against a limit of 6.0 ns (run A).
Run B reports a clock skew of 1.748 ns at the top. The skew between the ring registers of neighbouring quads is 0.129 ns at
ss_100C_1v60 and 0.041 ns at ff_n40C_1v95 (run A, limit 0.6 ns).

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's own registers
on that clock, and not from the clock pin. Minimum input and output delays are
0 ns, inputs are driven by a ``buf_2`` and outputs loaded with 20 fF. In shift
mode each port keeps its share of the 50 ns period.

.. list-table:: ``vpu_top`` ports by interface
   :header-rows: 1
   :widths: 15 27 20 10 10 18

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget
     - In func (shift)
   * - Operation link
     - ``op_valid``, ``op_data[63:0]``
     - ``op_ready``
     - ``clk``
     - 45%
     - 5.555 ns (22.5 ns)
   * - Line bus in
     - ``lin_valid``, ``lin_last``, ``lin_data[63:0]``
     - ``lin_ready``
     - ``clk``
     - 40%
     - 4.938 ns (20.0 ns)
   * - Line bus out
     - ``lout_ready``
     - ``lout_valid``, ``lout_last``, ``lout_data[63:0]``
     - ``clk``
     - 40%
     - 4.938 ns (20.0 ns)
   * - Status
     -
     - ``stat_mimd``, ``stat_busy``, ``stat_halted[3:0]``, ``stat_trap``
     - ``clk``
     - 45%
     - 5.555 ns (22.5 ns)
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - ``cfg_ack``, ``cfg_rdata[31:0]``
     - ``host_clk``
     - 40%
     - 20.0 ns (20.0 ns)
   * - Scan, chains 0 to 6
     - ``scan_in[6:0]``
     - ``scan_out[6:0]``
     - ``clk``
     - 40%
     - 4.938 ns (20.0 ns)
   * - Scan, chain 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``host_clk``
     - 40%
     - 20.0 ns (20.0 ns)
   * - Test controls
     - ``scan_en``, ``scan_mode``
     -
     -
     - constant
     - 0 in func, 1 in shift
   * - Resets
     - ``rst_n``, ``host_rst_n``
     -
     -
     - assertion
     - 12.345 ns (50 ns), no hold check
   * - Clocks
     - ``clk``, ``host_clk``
     -
     -
     -
     -

Each budget applies to the input delay and the output delay alike. The path
left inside the block is the period less the budget and the setup
uncertainty, for example 12.345 - 5.555 - 0.37 = 6.420 ns for the operation
link.

An example at ss_100C_1v60: ``op_data`` may change up to 5.555 ns after the
``clk`` edge as it reaches the block's mean register, which is 4.002 ns after
the edge at the ``clk`` pin (run B), so 9.557 ns after the pin's edge. For an
output such as ``op_ready`` the chip gets the same 5.555 ns, from the pin to
its own capture, before the next edge at that mean register. The register port's budgets count the same way from
``host_clk``. Note that some port registers sit away from the mean. Run B finds
a port skew of 1.222 ns, where ``u_issue.stat_halted[1]`` is clocked at
5.224 ns against the mean of 4.002 ns (3 of 219 port registers, limit
0.5 ns, open).

``cfg_wdata[31:16]`` is not read, because no writable register of the map is
wider than 16 bits. The resets assert asynchronously. In func mode they reach only their
synchronizers, in shift every register they clear, and the assertion is
bounded by one core period from the pins. Their release is timed from the
synchronizers' outputs, so the pins carry no hold requirement.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What happens
   * - ``rst_n`` alone
     - Every ``clk`` register clears, and the quads get the synchronized copy
       on their ``rst_n`` pins. The logic leaves reset at the second rising
       ``clk`` edge after ``rst_n`` rises, ``op_ready`` and ``lin_ready``
       rise at the third, and the first operation and input beat are taken
       at the fourth. ``lout_valid`` stays low. SRAM contents are not kept and
       the PE register files have no reset. A register-port access that has
       been acknowledged keeps ``cfg_ack`` and ``cfg_rdata``, and a pending
       one is done once the core has left reset.
   * - ``host_rst_n`` alone
     - The ``host_clk`` side of the register port clears and ``cfg_ack``
       falls. The ``clk`` side of the handshake is reset through its own
       ``clk`` synchronizer, which takes the host side's synchronized reset
       and so releases two ``clk`` edges after the host side, and an access
       that it has started is completed once and its acknowledge discarded,
       however short the pulse on ``host_rst_n``. The host side leaves reset at the
       second rising ``host_clk`` edge after release, and a ``cfg_req`` that
       is high at the third is taken. Nothing else on ``clk`` is disturbed.
   * - ``scan_mode`` high
     - Both reset pins bypass their synchronizers and reach every register
       they clear. The tester holds them high while shifting.

Modes and test controls
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Clocks
     - Use
   * - func
     - 0, 0
     - ``clk`` 12.345 ns, ``host_clk`` 50 ns
     - Normal operation
   * - shift
     - 1, 1
     - both 50 ns
     - Scan shift with the reset bypass

``scan_en`` selects the shift path of every scan flop and is also the test
enable of every clock gate (``sky130_fd_sc_hd__sdlclkp``). ``scan_mode``
routes both reset pins around their synchronizers. The quads' ``scan_mode``
pins are not read, since the reset bypass sits at the top and drives the
quads' ``rst_n``.

The design has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``.
The composition below is from the clock-tree database of the run record
vpu_top: full scan through the quads (section Chains). Run E traced the routed
top and quad: chains of 1,734 to 1,750 flops, chain 7 of 71 flops on
``host_clk``, four lockups, and 200 random bits shifted through all eight
chains.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Chain
     - Segments from ``scan_in``
     - Lockups
     - Clock
   * - 0
     - ``u_quad0`` chains 0, 1, 2
     - 0
     - ``clk``
   * - 1
     - ``u_quad0`` chain 3, lockup, ``u_quad3`` chains 0, 1
     - 1
     - ``clk``
   * - 2
     - top flops (west arc), lockup, ``u_quad3`` chains 2, 3
     - 1
     - ``clk``
   * - 3
     - top flops (south arc)
     - 0
     - ``clk``
   * - 4
     - top flops (east arc), lockup, ``u_quad2`` chains 2, 3
     - 1
     - ``clk``
   * - 5
     - ``u_quad1`` chain 3, lockup, ``u_quad2`` chains 0, 1
     - 1
     - ``clk``
   * - 6
     - ``u_quad1`` chains 0, 1, 2
     - 0
     - ``clk``
   * - 7
     - the ``host_clk`` flops of the register port and its reset
     - 0
     - ``host_clk``

A lockup is a ``sky130_fd_sc_hd__dlxtn_1`` latch on ``clk``, open while the
clock is low, placed where a chain passes from top flops into a quad or from
one quad into another. It holds each shifted bit for half a cycle, which
covers the later clock of the quad's flops. No chain changes clock, and no
chain ends on the first stage of a synchronizer. A whole shift takes 1,750
cycles, the longest chain of run E.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 18 48

   * - Level
     - Net
     - Layer
     - Pin shapes (run F)
     - Form
   * - ``vpu_top``
     - VDD, VSS
     - met5
     - 87 VDD, 86 VSS
     - East-west straps of 1.6 um across the core, 27.2 um apart for each
       net, VDD and VSS 13.6 um apart
   * - ``vpu_quad``
     - VDD, VSS
     - met4
     - 17 VDD, 18 VSS
     - North-south straps of 1.6 um over the quad's height, 27.14 um
       apart, onto which the top's met5 drops

The SRAMs' ``vccd1`` and ``vssd1`` and the quads' VDD and VSS are connected to
the top's VDD and VSS, so the block has one supply pair. Run B puts the
block's power at 166.6 mW on the bench workload at tt_025C_1v80, 139.7 mW of it
in the macros. Each quad counts there with the 15.93 mW of its own run (run C),
and each SRAM with what its typical view and the specification's 5 mW give.

The IR figures assume that the chip feeds the met5 straps at both ends,
every fourth strap of each net, about every 109 um up the die. Sign-off of the
top takes exactly these 88 points as its sources:

.. list-table::
   :header-rows: 1
   :widths: 12 22 50 16

   * - Net
     - x (um)
     - y (um)
     - Points
   * - VDD
     - 12.0 and 3,076.3
     - 38.08 + 108.8 k, k = 0 to 21 (38.08 to 2,322.88)
     - 44
   * - VSS
     - 12.0 and 3,076.3
     - 24.48 + 108.8 k, k = 0 to 21 (24.48 to 2,309.28)
     - 44

Static IR drop is limited to 3% per rail over both levels, shared out as 1.0%
inside the quad and 2.0% in the top grid. The quad is fed at its own met4
pins, and in the top's analysis each quad is a macro that draws its workload
power.

.. list-table:: Static IR drop (run D)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Share of the limit
     - VDD
     - VSS
     - Used of 3%, VDD
     - Used of 3%, VSS
   * - ``vpu_quad``
     - 1.0%
     - 0.013%
     - 0.009%
     - 0.4%
     - 0.3%
   * - ``vpu_top``
     - 2.0%
     - 0.386%
     - 0.433%
     - 12.9%
     - 14.4%
   * - Both
     - 3.0%
     - 0.399%
     - 0.441%
     - 13.3%
     - 14.7%

Outline and pins
----------------

The die is 3,088.38 x 2,362.88 um with the core at (10.12, 10.88) to
(3,078.26, 2,352.80) um (run F). The SRAMs stand in a column at each side, the quads
in a 2x2 group in the middle, and the south strip of 300 um holds the top
logic. Signal pins are on met2 along the south edge (0.28 x 2.0 um, at least
2.3 um apart) and on met3 at the west and east edges (2.0 x 0.30 um, 1.36 um
apart). The north edge has no pin.

.. list-table:: ``vpu_top`` pins (run F)
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``scan_*``
     - 18
     - south
     - met2
     - x 1,258.79 to 1,297.89
   * - ``op_*``
     - 66
     - south
     - met2
     - x 1,346.19 to 1,495.69
   * - ``rst_n``
     - 1
     - south
     - met2
     - x 1,520.99
   * - ``clk``
     - 1
     - south
     - met2
     - x 1,543.99
   * - ``host_clk``, ``host_rst_n``
     - 2
     - south
     - met2
     - x 1,566.99 and 1,571.59
   * - ``cfg_*``
     - 83
     - south
     - met2
     - x 1,594.59 to 1,783.19
   * - ``stat_*``
     - 7
     - south
     - met2
     - x 1,831.49 to 1,845.29
   * - ``lin_*``
     - 67
     - west
     - met3
     - y 30.94 to 120.70
   * - ``lout_*``
     - 67
     - east
     - met3
     - y 30.94 to 120.70

Antennas at the ports
---------------------

No diode sits at any port of the top, and the top has had no antenna repair
beyond the diodes at the macro inputs. Run B finds 1,046 nets over the
antenna ratio, 17 of which are input ports: ``lin_data`` (10 bits),
``lin_last`` and ``op_data[37:32]``, the worst ``lin_data[18]`` on met3 into
``input72/A`` at a ratio of 458.10 against 400. Any chip wire into these pins
adds to a ratio that is already over the limit, so the chip team should plan
a diode or a jump to a higher layer at them until the block's antenna repair
is done. Outputs are driven by cells, whose drains protect the chip's wire.

Inside the block, each connected input of a quad or SRAM has one
``sky130_fd_sc_hd__diode_2`` beside it (1,176 in the netlist of run F),
because neither macro view carries antenna data.

Nets that cross a quad's or an SRAM's edge inside the block are judged on
the merged GDS, with the macros' own metal, gates and diodes, by the
project's GDS antenna check (``make check-antenna-top``); on main's top it
finds no failing conductor (records runs/antenna_gds.rst and runs/make_signoff_12.rst). The check reads
``vpu_top`` alone: a chip wire onto a top port is not in it.

SRAM views
----------

The SRAM has a typical view only (TT, 1.8 V, 25 C). The top's SDC scales its
delay and setup arcs by the typical-to-corner ratio measured on standard-cell
paths, with 10% on top:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``SIGNOFF_ROLE``
     - Late factor
     - Early factor
   * - ``slow``
     - 2.2
     - 0.9
   * - ``typical``
     - 1.1
     - 0.9
   * - ``fast``
     - 1.1
     - 0.576

Every figure that involves the SRAM's arcs is an estimate: the read half
cycle from ``dout`` into the top's read registers, the address and write
paths into the SRAM's setup, and the slacks of run B that pass through them.
The SRAM's own limit of 0.04 ns on ``addr0``, ``addr1`` and ``wmask0`` is
replaced by the 0.75 ns that holds for every net, and its pin load limit
(27.56 fF on ``dout1``) comes from the typical view as well. The SRAM's power
in run B rests on the same view and on the 5 mW per macro of the
specification, so the power and IR figures are estimates too.

vpu_quad
--------

The quad is one netlist and one constraint set, and both hold in all four
places. Its strap ``quad_id`` (tied at the top) tells it which ring link is
downstream. The quad is 480.625 x 957.25 um (run F).

.. list-table:: Quad placements (run F)
   :header-rows: 1
   :widths: 12 16 12 22 38

   * - Instance
     - Position
     - Orientation
     - Lower-left corner (um)
     - Faces
   * - ``u_quad0``
     - south-west
     - N
     - 1,053.400, 310.080
     - Link B east to quad 1, link A north to quad 3
   * - ``u_quad1``
     - south-east
     - FN
     - 1,554.265, 310.080
     - Link B west to quad 0, link A north to quad 2
   * - ``u_quad2``
     - north-east
     - S
     - 1,554.265, 1,289.280
     - Link A south to quad 1, link B west to quad 3
   * - ``u_quad3``
     - north-west
     - FS
     - 1,053.400, 1,289.280
     - Link B east to quad 2, link A south to quad 0

The central cross between the quads is 20.24 um wide between the columns and
21.95 um high between the rows (run F), and it carries only the ring links and the
clock trunk. The quad's clock pin at its north-east corner (N orientation)
meets the other three at the centre of the group.

.. list-table:: ``vpu_quad`` pins in N orientation (run F)
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``mem1_*``
     - 88
     - west
     - met3
     - y 26.86 to 381.82
   * - ``scan_*``
     - 10
     - west
     - met3
     - y 202.98 to 753.78
   * - ``ctl_*``, ``st_*``, ``quad_id``
     - 11
     - west
     - met3
     - y 313.14 to 513.06
   * - ``mem0_*``
     - 88
     - west
     - met3
     - y 477.70 to 832.66
   * - ``rst_n``
     - 1
     - west
     - met3
     - y 623.22
   * - ``op_*``
     - 65
     - west
     - met3
     - y 859.86 to 946.90
   * - ``ring_a_*``
     - 36
     - north
     - met2
     - x 303.83 to 339.71
   * - ``ring_b_*``
     - 36
     - east
     - met3
     - y 303.62 to 528.02
   * - ``clk``
     - 1
     - north
     - met2
     - x 470.81

Budgets
~~~~~~~

The quad's budgets count from the mean clock arrival at its own registers.
Minimum delays are 0 ns, inputs are driven by a ``buf_2`` and outputs loaded
with 20 fF. The constraint set holds two budget sets. The revised one is in
force, and ``QUAD_BUDGETS=first`` selects the first one, which was derived
from the floorplan.

.. list-table:: ``vpu_quad`` budgets outside the quad
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - First
     - Revised, in force
     - Reason
   * - ``ring_a_*``, ``ring_b_*``
     - 8.0 ns in, 8.0 ns out
     - 8.0 ns in, 8.0 ns out
     - Fixed by the specification and never moved at a rebudget
   * - ``op_valid``, ``op_data``
     - 4.0 ns in
     - 7.5 ns in
     - The broadcast register feeds all four quads from the south strip,
       and the quad registers the operation at its pins
   * - ``ctl_*``
     - 4.0 ns in
     - 5.5 ns in
     - ``ctl_halt`` enters the core's next-state logic, which needs about
       6.1 ns inside the quad
   * - ``rst_n``
     - 4.0 ns in
     - 4.0 ns in
     - The reset synchronizer in the south strip, within budget
   * - ``quad_id``
     - 1.0 ns in
     - setup not timed
     - A strap tied to constants at the top, so it never switches (hold is
       still checked)
   * - ``mem0_rdata``, ``mem1_rdata``
     - 3.5 ns in
     - 3.5 ns in
     - From the top's read register beside the SRAM
   * - ``mem0_*``, ``mem1_*`` outputs
     - 5.0 ns out
     - 5.0 ns out
     - Channel wire, the top's port multiplexer and the SRAM's setup
   * - ``st_*``
     - 4.0 ns out
     - 6.5 ns out
     - To the status registers in the south strip, driven from registers
       inside the quad
   * - ``scan_*``
     - 40% of the period
     - 40% of the period
     - As at the top

The ring budgets leave 12.345 - 8.0 - 0.37 = 3.975 ns inside each quad for
each side of a hop, so a hop between neighbours has 4.0 ns for the channel
wire and the skew between the quads. In the flat run the ring hops have at
least +4.514 ns of setup slack and +0.661 ns of hold slack (run A).

Revised budgets
~~~~~~~~~~~~~~~

The revised budget table, with the reason for each change, is in the section
of the Owatonna-VPU design plan that holds the quad constraint set (Ports and
budgets).

Views
~~~~~

The LEF abstract and the Liberty views are written by ``make quad-abstract
QUAD_ABSTRACT_SOURCE=6_final`` from the routed database, one corner per
OpenROAD session, because with
several corners loaded the fast view took the slow clock-to-output. Each
session reads the func constraints with the clock pin left without a driving
cell, since ``write_timing_model`` would add that cell's delay to every arc
and hide hold misses at the top. The source latency of the clock is set to
zero before the model is written, so the clock tree inside the quad is folded
into the arcs. The parasitics are the flow's own extraction of the routed
quad at each corner. The LEF carries no antenna data (see `Antennas at the
ports`_).

The quad has four scan chains of 578 or 579 flops (2,313 flops in all, run C),
and the power pins are in the table under `Power`_. Its static IR drop is
0.013% on VDD and 0.009% on VSS when fed at its met4 pins (run D).

Flat timing
-----------

Run A times the top with the four quads flat, with sign-off's netlists and
SPEF of both levels, in func at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold. Its two reports are in the hand-off set.

.. list-table:: Flat timing (run A)
   :header-rows: 1
   :widths: 30 35 35

   * - Context
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
   * - Inside each quad
     - +0.092
     - +0.067
   * - Ring hops between neighbours
     - +4.514 or more
     - +0.661 or more
   * - Quad to top
     - -1.403 (``u_quad3/u_core/buffer_q[1][7]`` to ``scan_out[1]``)
     - +0.052
   * - Top to quad
     - +0.419
     - -1.043 (``scan_in[1]`` to a quad ``SCD`` pin)

Inside the quads the flat run finds +0.092 ns where the quad's own sign-off
finds -0.277 ns, because in the top's netlist ``quad_id`` is driven by tie
cells. Both misses are on scan ports in func mode. Note that the two reports
also hold 31,066 and 30,072 SPEF reader warnings (1651, 1653 and 1656) on the
nets that cross into the quads, so the boundary figures above are not yet
confirmed.

Open items
----------

At the release (run R). Each stands in the project's pending list at 5120951
with its figure, except the quad's electrical misses, which no pending row
holds.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Figure
     - Run
   * - Quad setup
     - -0.028 ns from ``ring_a_in[11]`` to ``g_pe[3].u_pe/result4_q[11]`` in
       func at ss_100C_1v60, 2 of 5,379 endpoints
     - R
   * - Quad slews and loads
     - 5 pins over the slew limit at ss_100C_1v60 (worst
       ``g_pe[0].u_pe/u_alu/_1474_/B``, 2.152 ns against 1.5) and one over its
       load limit (``split/X``, 117.3 fF against 81.49 fF)
     - R
   * - Top hold
     - -0.053 ns at tt_025C_1v80 from ``scan_in[2]`` into the head lockup
       latch of chain 2, in func and shift (6 endpoints at tt)
     - R
   * - Top slews and loads
     - 22 pins over the 0.75 ns slew limit at ss_100C_1v60 (worst
       ``crossing_166_east14082/A``, 1.797 ns) and one over its load limit
       (``wire16161/X``, 98.38 fF against 81.49 fF)
     - R
   * - Top antennas
     - 62 nets over the ratio
     - R
   * - Top clock slew
     - 278 ps against 150 ps at tt_025C_1v80 on 70 of 2,530 clock pins, worst
       ``u_line_out.lout_data[5]``
     - R
   * - Top levels
     - The top's sign-off counts the quad's FAIL of the same run
     - R
   * - Die area
     - 7,297,471 um2 (3,088.38 x 2,362.88 um) against the goal of 6,876,000
       um2; the quad is built at 42% rather than 50%
     - R
   * - Line claim timing
     - three review findings open (DR-29, DR-30, DR-33), with failing
       directed runs in ``make bench-review``
     - 

The hand-off set itself has gaps. It holds no abstract LEF of ``vpu_top``, so
the DEF and the routed database stand in for one. The quad's Liberty views
come from the flow's extraction, while its SPEF files are sign-off's, and the
SRAM's timing rests on the scaled typical view described above.
