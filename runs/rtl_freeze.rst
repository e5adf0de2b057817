RTL freeze
==========

The RTL is frozen at the state of commit 6659474, the last commit that
changed ``rtl/``. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

Reports read before the freeze
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Report
     - Finding
     - RTL change
   * - Quad placement and clock tree (quad_ring_outputs.rst, quad_place_3.rst)
     - The ring outputs and the ALU forwarding limited the quad
     - Made in 6ae758c and 6659474
   * - Flat timing on placed databases (runs/README.rst)
     - -0.154 ns from ``u_core/core_mode`` into the PE operands, on the RTL
       before 6659474
     - The core-mode copies of 6659474; to be confirmed by flat timing on
       routed data
   * - Top clock tree, wider logic channels (top_route_2.rst, run 8)
     - -0.453 ns from ``u_line_out.beat_index[0]`` through the row claim into
       ``u_op_input.skid_op[17]``, a path that crossed the die twice
     - None. It met timing (+0.62 ns after the tree) once placement spread
       the front end (run 9)
   * - Bench, coverage, mutants and faults at both levels
     - Three mutants survive that no port shows (README, open items)
     - None

The top scan chains are stitched by the flow, and their ports are already in
the RTL, so scan needs no RTL change. (This no longer holds, see the last
entry below.)

What the freeze does not cover
------------------------------

Flat timing has not yet run on routed data, and the top has not met timing at
global route, so the first closure reports after this pass may still call
for an RTL change. Such a change is then recorded here with its reason.

After the freeze
----------------

- Commit 1e0236c changes the bench, not the RTL: its check that ``op_ready``,
  ``lin_ready`` and ``lout_valid`` are low in core reset starts at the second
  clock edge of the power-up reset. Reason: sign-off's gate-level runs of the
  quad netlist failed at the first edge under random and all-ones initial
  values, because the bench holds ``rst_n`` low from time 0, so no falling
  edge triggers the asynchronous resets before that edge
  (runs/quad_route_3.rst).
- The top RTL now connects the quads' scan chains to each other and to the
  top's scan ports, through two lockup latches (``vpu_scan_lockup``), and the
  flow adds only the top's own flip-flops. Reason: sign-off's equiv and rtl
  checks of the routed top found 14 of 1,204 macro inputs, all quad
  ``scan_in`` pins, that the flow had rewired after synthesis, and
  ``[[inserted]]`` can declare only the top's own ports (the two 'tool:' rows
  of the pending list). Functional behaviour is unchanged, since a quad's
  flip-flops take their scan input only while ``scan_en`` is high (run record
  "vpu_top: full scan through the quads", section "Quad chains in the RTL").

- Commits 0e9e3da and cd46d98 change the issue stage and the line units, so
  that the broadcast register's load no longer depends on line-unit state in
  the same cycle. The reason and the change follow.

Claims and line counts from issue-stage registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Reason.** The top's sign-off on the routed database (``make signoff-top``,
report ``build/signoff/vpu_top/timing/func/ss_100C_1v60/setup.rpt``) misses
setup in func at ss_100C_1v60 by 2.912 ns on 202 of 7,354 endpoints, 97.61 ns
in all. The worst path runs from the output line unit's beat index through
the beat count, the urgency and the claim into the issue rules, and then
through the repeaters of the central cross to the broadcast register::

  Startpoint: u_line_out.beat_index[1]$_DFFE_PN0P_
  Endpoint: u_issue.quad_op_data[38]$_DFFE_PN0P_
       4  477.9085    0.2071    0.2013   12.2300 v _06954_/Y (sky130_fd_sc_hd__inv_8)
       1  175.7512    0.1913    1.7780   14.0080 v place16584/X (sky130_fd_sc_hd__buf_16)
       1  330.0349    0.1680    0.3954   14.4034 v crossing_450_east22329/X (sky130_fd_sc_hd__buf_16)
       3  167.2827    0.1382    0.8832   15.2866 v crossing_450_west22328/X (sky130_fd_sc_hd__buf_16)
       1  276.9438    0.4150    1.2190   17.7270 ^ crossing_1_east21430/X (sky130_fd_sc_hd__buf_16)
                                        -2.9117   slack (VIOLATED)

The same path was -0.453 ns at the freeze (table above) and met after a later
placement, but it cannot be held by placement. The output unit's registers were
placed in the east logic channel (x 1,641 to 2,472 um, y 160 to 995 um), the
issue stage's control in the south strip near x 1,830 um, y 280 um, and the
broadcast register at the centre of the quad group (median y 1,172 um),
because it feeds four quads. OpenSTA on the same database and parasitics
with ``constraints/vpu_top.sdc`` in func mode gives the same worst slack and
endpoint count, and for the other line-unit registers that reach the same
endpoint through the issue rules -1.24 ns from ``u_line_out.lout_count``
(``WAIT_SENT``), -0.55 ns from ``u_line_in.lin_count`` (``WAIT_LINE``) and
+0.08 ns from ``u_line_out.queue_count`` (``SEND_LINE``).

**Change.** Each line unit now works out its urgency for the next cycle, and
the issue stage registers it (``in_urgent``, ``out_urgent``). The output unit
gives it twice, for a grant in the current cycle and for none, and the issue
stage keeps the one that applies. An input unit's look-ahead is exact, and
after a grant its next cycle is never urgent. The output look-ahead counts a
beat that can leave as gone, so it is exact while ``lout_ready`` is high and
can only claim earlier while it is low. ``LIN_COUNT`` and ``LOUT_COUNT`` are
now counted in the issue stage from the units' registered line pulses, and
the issue stage counts the ``SEND_LINE`` queue's occupancy with the queue's
own updates. The claim is then an AND of issue-stage registers, and every
issue rule reads registers of the issue stage or the operation input. The
ports of ``vpu_top``, the bench, the reference model and its cases are
unchanged, and the fault patches only moved with the lines they change.

**Check.** ``make bench-claim`` runs the new issue stage and line units beside
those of commit 6659474 under random operation streams (up to 95% loads,
stores and ``IMEM_WRITE``), line traffic at up to one beat per cycle, line
lengths of 1 to 64 beats and a reset every 25,000 cycles. With
``lout_ready`` high every output agrees in every cycle, over four seeds of a
million cycles with about 30,000 claims each, about 2,000 of them for an
output read just after a grant. With
``lout_ready`` random the frozen design never claims where the new one does
not, and the new one adds a claim about once in 4,000 cycles.
``make bench-claim-fails`` (the input urgency without the beat placed in the
current cycle) fails at cycle 207.

``signoff run signoff/vpu_top.toml --only
lock,design,bench,coverage,mutants,faults -j 2`` at cd46d98 took 17.6 minutes.
Design, bench (16 items, 16.000 operations per cycle in the workload), coverage
(100% of lines, 99.8% of branches), mutants (29 of 30, control 20 of 20) and
faults (11 of 11) pass. Lock fails: the locked copy of
``signoff/vpu_top.limits.toml`` has a die-area goal (at most 6,876,000 um2)
that the repository's copy lacks, which this change does not touch. The
quad's bench (``signoff run signoff/vpu_quad.toml --only bench``) and
``make bench-rf8`` pass. None of sign-off's drawn mutants fell in the new
lines. Of the changes to them tried by hand, the bench catches a look-ahead
without the landing of a short row or without the draining of the oldest
buffer (``line_rate`` fails), but not a late input claim, a lost urgency just
after an output grant or extra claims after an input grant. The claim check
catches all of them.

**Timing of the new paths.** The registers that now end the line units' paths
sit beside the issue stage in the south strip. Their cones are those that
already ended at ``u_issue.claimed3`` (a register beside them), which has
+4.38 ns from ``u_line_out.beat_index`` and +4.88 ns from
``u_line_in.pending`` on the same database. The output look-ahead adds a
4-bit subtraction and a second comparison to the first, so we expect about
3 ns of slack there. The line pulses are single registers about 1.2 mm
(input) and 0.7 mm (output) from the issue stage. The broadcast register's
load now starts only at registers of the operation input and the issue stage
in the south strip centre.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Into ``u_issue.quad_op_data``, from
     - Routed database (frozen RTL)
     - After the change
   * - ``u_line_out.beat_index``, claim
     - -2.912 ns
     - no path, claim from issue-stage registers
   * - ``u_line_out.lout_count``, ``WAIT_SENT``
     - -1.24 ns
     - no path, count in the issue stage
   * - ``u_line_in.lin_count``, ``WAIT_LINE``
     - -0.55 ns
     - no path, count in the issue stage
   * - ``u_line_out.queue_count``, ``SEND_LINE``
     - +0.08 ns
     - no path, occupancy in the issue stage
   * - ``u_op_input.input_op``, ``WAIT_LINE`` count comparison
     - -2.60 ns
     - unchanged logic, slack set by placement

**Open.** The last row is not a line-unit path, and this change does not
remove it. The issue rules take 6.9 ns to ``head_issue`` (arrival 11.92 ns),
and its enable net then needs 5.9 ns of repeaters to reach the broadcast
register at the centre of the quad group. With the register beside the issue stage, as
the floorplan in the plan has it (the quads' 4.0 ns broadcast input budget is
meant for that wire), the path would end about 1 ns after ``head_issue``.
The layout has not been rebuilt, so none of these figures is measured on the
new RTL. The other 184 failing endpoints of the same report do not reach the
issue stage and are unchanged: 53 from ``u_line_out.beat_index`` into
``u_line_out.lout_data`` (the lanes' beat multiplexer, selected across the
die), 41 from ``u_line_in.pending`` into the lanes' row buffers,
``line_write`` and ``lin_ready``, and 90 from line port registers that
synthesis merged across lanes (``u_lane0.line_write_buffer``,
``u_lane2.line_owns``) into the SRAM pins of other lanes.

Head pointer copies in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Reason.** On the top rebuilt with the claim change and with the lout
registers held beside their ports (runs/top_route_6.rst, T5), func setup at
ss_100C_1v60 misses by 1.388 ns on 51 ``u_line_out.lout_data`` endpoints
(own extraction of the routed database, TNS -32.84 ns over all endpoints).
The worst path starts at the output unit's head pointer
``u_line_out.head_buffer[1]`` in the south strip, selects the row buffer of
lane 3 in the north-west, and returns the selected beat to ``lout_data[8]``
in the south-east corner: 7.7 mm of wire in one cycle. The head pointer
selects a row buffer in all four lanes, which stand beside the two SRAM
columns 2.4 mm apart, so no placement of one register serves them all; the
previous placement (T4, register in the west logic channel) missed by
1.493 ns on the same kind of path.

**Change.** ``vpu_line_out`` gives ``lout_go`` (``!lout_valid ||
lout_ready``) and ``head_advance``, the head pointer after this cycle's beat
should the beat leave, which comes from registers only. The unit's head
register and a copy in each ``vpu_line_lane`` (reset to 0 by the same
``core_rst_n``) load ``head_advance`` when ``lout_go`` is high, and each lane
selects its row buffer with its own copy. The five registers load the same
value at every edge, so the function is unchanged; the select then starts
beside each lane and only the chosen beat crosses the die. The output unit
keeps its ``head_buffer`` port, which the claim check's reference instance
reads, and the top leaves it open.

A first form of the change (3180234) gave the lanes the head pointer's whole
next value. On its layout (runs/top_route_6.rst, T6) the worst path then
started at the ``lout_ready`` port, whose 40% input budget leaves 60% of the
cycle, and ran through the unit's control logic at x 1,990 um to the lane
copies in the west (-1.042 ns). In the present form only ``lout_go`` runs from
the port to the lanes in the cycle.

**Checks after the change** (both forms). ``signoff run signoff/vpu_top.toml --only
lock,design,bench,coverage,mutants,faults`` passes: bench 16 of 16, coverage,
mutants, faults 11 of 11 (FIGURE bench_line_beats_per_cycle 0.471, as
before). ``make bench-claim-fails`` and ``make bench-review-fails`` pass;
``make bench-review`` fails on the same three runs as before (short_in,
short_out, empty_line, DR-29, DR-30, DR-33). The layout figures of the change
are in runs/top_route_6.rst.

Claims by count
~~~~~~~~~~~~~~~

**Reason.** Three runs of ``make bench-review`` failed on open findings of the
claim-timing review (doc/design_review.rst): ``short_in`` (DR-29, 15 input
stall cycles at 7 ends of lines of 17 to 19 beats), ``short_out`` (DR-30, 6
idle output cycles in 20 beats of five-beat lines) and ``empty_line`` (DR-33,
``WAIT_SENT`` 1 passed 50 cycles before line 0's last beat). Under a
``LOAD`` in every cycle a claim freed at most one SRAM edge in three cycles,
because a unit claimed only while the edges two and three cycles ahead were
both reserved. A line of five beats needs two rows in five cycles, and a
short last row took the second of two input buffers at once.

**Change.** The line units give the issue stage a count of urgent rows
(``in_need_next``, ``out_need_next``, 0 to 3) instead of one bit, and a unit
claims while its registered count is larger than the number of unreserved
edges two and three cycles ahead, so claims can follow in consecutive cycles.
The input has three row buffers and counts every waiting row with a beat
behind it. The output has four row buffers, counts its rows from each row's
own number of beats (also for granted rows still in flight), looks one queued
line ahead, and takes the next queued line in the cycle in which the last row
of the line before is granted. A buffer whose last beat can leave counts as
free, which brings a claim forward by a cycle; with ``lout_ready`` low for the
next three cycles such a claimed edge can go unused. A zero-beat line leaves
the queue only when the output is idle. The buffer counts are
``LINE_IN_ROWS`` and ``LINE_OUT_ROWS`` in ``vpu_pkg``. The plan's section
Line-transfer unit gives the rules, and their review is in the design review
(Findings on the claim counts).

The comparison of the issue stage and line units with their frozen versions
(``make bench-claim``, which checked the move of the urgency into issue-stage
registers cycle for cycle) no longer applies, since the claims now differ from
the frozen ones by design, and it was removed with ``tests/claim``. Its place
is taken by two runs of ``make bench-review``: ``lengths`` (eight lines of
each length from 1 to 20 beats in each direction under a ``LOAD`` in every
cycle, then the same with ``lout_ready`` random) and ``random`` (60 phases of
random lengths, streams, gaps and ``lout_ready``), each with every check of
the bench on every edge.

**Beat register.** The first layout of the claims by count (587558d, flow
stopped after its first ECO round) missed setup by up to 1.261 ns before the
ECO, on 99 endpoints from ``u_line_in.skid_valid`` into the input row buffers
of lanes 1 and 2 (own extraction of the routed database). The skid select
drove 64 beat multiplexers that placement had spread towards the lanes, and
nine buffers in series carried it there. With three input buffers each beat
bit now loads twelve registers across the die. 246ef2c moves the oldest beat
from the pin or skid register into a beat register beside them, and the row
buffers load from that register, so only register outputs cross the die. The
beats reach the buffers one cycle later, which changes no rate or claim. Global
route of the rebuilt top then reported -0.08 ns worst slack against -0.81 ns.

**Checks after the change.** On 246ef2c ``signoff run signoff/vpu_top.toml
--only lock,design,bench,coverage,mutants,faults`` passes: bench 16 of 16,
coverage, mutants (survivors 21 and 27 of the general draw, the same two
changes as survivors 21 and 26 before), faults 11 of 11 with the DR-7 and DR-8
patches rewritten for the new lines. ``bench_line_beats_per_cycle`` reads
0.47 (0.471 before the beat register, which delays each line's count by a
cycle). ``make bench-review`` passes all twelve runs and
``make bench-review-fails`` catches all twelve bad inputs. ``make fourstate``,
``make fourstate-fails`` and ``make bench-rf8-fails`` pass.

Register port reset crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Reason.** Either reset asserting near a ``clk`` edge during a register-port
access could change the register file's write enable, or the D inputs of
``clk_ack`` and ``clk_rdata``, inside their setup window. A cut write could
leave a set-up register with a value nobody wrote, a second ``HALT`` write
could follow a finished one, and a cut read could be acknowledged with mixed
bits.

**Change.** On ``clk`` the access is run by four registers without reset
(``access``, ``read_sample``, ``done``, ``served``), and ``host_request``
clears at the first ``host_clk`` edge of a host reset. The acknowledge comes
two ``clk`` cycles later. The core reset of the ``reset_core`` ID read moves
three input beats later to match, and ``dr6_access_in_core_reset`` is
rewritten for the new lines. The run record "Register port reset crossings"
gives the cause, the new own checks ``make reset-crossings`` and ``make
reset-domains`` and their results.

**Checks after the change.** Design, bench (16 items), coverage, mutants
(survivor 27 of the general draw, as before) and faults (11 of 11) pass.
``make reset-crossings``, ``reset-crossings-fails``, ``reset-domains``,
``reset-domains-fails``, ``fourstate``, ``fourstate-fails``,
``bench-review``, ``bench-review-fails`` and ``bench-rf8-fails`` pass. The
layout has not been rebuilt on this RTL.
