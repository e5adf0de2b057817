Owatonna-VPU design review
==========================

The plan was reviewed against the requirements before design work began. Each
finding is a concrete case worked step by step through the plan until it
failed, and the plan was then fixed. A finding is serious when the case gives
a wrong result, a hang or a missed target, and minor when it costs margin or
leaves a rule unstated. The status says whether the covering run exists yet.

Findings of the first reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A ``MUL`` accepted in cycle 0 and an ``ADD`` in cycle 1 reach the one
       register-file write port in the same cycle, and a ``LOAD`` followed
       three cycles later by an ALU operation clashes the same way. One
       result is lost in all 16 PEs.
     - Every operation writes ``rd`` at E6, the load's stage, and results are
       forwarded from the execute stage, the E4 and E5 registers and the read
       data.
     - Bench run ``simd_arith``
     - passes; fails with fault ``dr1_alu_write_at_e4``
   * - DR-2
     - serious
     - A ring shift reaches the neighbour's register at E4, but the next
       operation reads its destination at E3, and the scoreboard tracked only
       loads and multiplies.
     - The shift reads its source at E2 to E3, loads the ring output register
       of every PE at E3 and the receiving register at E4. Shifts are in the
       scoreboard and the forwarding, with a distance of two.
     - Bench run ``ring``
     - passes; fails with fault ``dr2_shift_not_scoreboarded``
   * - DR-3
     - serious
     - With *x* mod 16 = *p*, a right shift gives PE 0 the pixel of column
       16\ *r* + 15 at the same row address and not column 16\ *r* - 1 of the
       previous one. Columns 16\ *r* and 16\ *r* + 15 are wrong on every line.
     - A shift names a wrap register (``rs3``), which the wrap PE drives onto
       the wrap link in place of ``rs1``.
     - Bench run ``ring``, a 3-tap filter checked at columns 16\ *r* and
       16\ *r* + 15
     - passes; fails with fault ``dr3_wrap_from_rs1``
   * - DR-4
     - serious
     - The operation stream cannot tell that a line has arrived or that
       results may leave. A filter loads stale rows and the next line
       overwrites live ones.
     - Circular line slots with line counts. ``WAIT_LINE`` is held at issue,
       and a slot queued by ``SEND_LINE`` is read only after every earlier
       ``STORE`` has passed E4.
     - Bench run ``workload``, with the line bus stalled and gapped
     - passes; fails with fault ``dr4_wait_line_not_held``
   * - DR-5
     - serious
     - All cores start at one address and cannot learn their number, so they
       take the same branch and a message exchange deadlocks.
     - ``CORE_ID`` is readable at a fixed address, and the PE number is an
       operand source in SIMD mode.
     - Bench run ``mimd``
     - passes; fails with fault ``dr5_core_id_zero``
   * - DR-6
     - serious
     - A core reset during a register-port access clears the acknowledge and
       read data while the host still waits. A short reset repeats the access,
       and a second acknowledge answers the next request. A host reset clears
       the address and data while the ``clk`` side uses them.
     - The ``clk`` side of the handshake is reset from ``host_rst_n`` through
       its own synchronizer. The held address, data and write enable have no
       reset and load per request. An access waits while the core is in reset.
     - Bench runs ``reset_core`` and ``reset_host``, each reset alone in
       mid-access with an access in the first cycle after it
     - passes; ``reset_core`` fails with faults ``dr6_handshake_core_reset`` and ``dr6_access_in_core_reset``, ``reset_host`` with neither
   * - DR-7
     - serious
     - The line unit took whichever SRAM port the schedule left free, so a
       line write on port 0 could meet a SIMD load of the same word on port 1.
       The macro's result is then undefined.
     - The line unit uses an SRAM cycle only where neither port is reserved.
       The order of a line access and an array access on one row is free, and
       software sets it with the line operations.
     - Bench run ``line_mem``
     - passes; fails with fault ``dr7_line_ignores_reservation``
   * - DR-8
     - serious
     - A core reset in mid-line clears the beat count while the source keeps
       sending the rest of the line. Every later pixel lands in the wrong PE.
     - ``lin_last`` and ``lout_last`` mark the line end. After a reset the unit
       discards input up to and including the next ``lin_last``, and output
       starts with a new line.
     - Bench run ``reset_core``, core reset in mid-line with the next line
       checked
     - passes; fails with faults ``dr8_no_discard_after_reset`` and ``dr8_discard_only_at_power_up``
   * - DR-9
     - serious
     - Core 1 sends two words, core 2 halts without reading them, the credits
       of core 1 stay at zero and the next MIMD run hangs. A word still in
       flight at the halt lands after any clear.
     - START clears every receive buffer, link register and pass-through
       register, sets the credits full and loads the circuits.
     - Bench run ``mode_switch``, two MIMD runs back to back with unread
       messages
     - passes; fails with fault ``dr9_start_keeps_ring_state``
   * - DR-10
     - serious
     - In shift mode a 0 shifted into the last stage of the reset synchronizer
       resets every flip-flop of the top and the quads in mid-shift.
     - With ``scan_mode`` high the reset wrapper passes the reset pins around
       the synchronizers.
     - ``make scan-top``, a shift through all eight top chains of the
       placed netlist with the quad netlist in every instance
     - passes; fails with the bypass taken out of the netlist
       (``make scan-top-fails``, runs/top_scan.rst)
   * - DR-11
     - serious
     - Logic channels of 60 um carry 230 to 290 vertical signals against
       about 146 usable met2 and met4 tracks.
     - Logic channels of about 200 um (about 490 usable tracks). Beat
       registers sit beside each quad's SRAMs, so a column carries one write
       bus and one read bus.
     - Placed top, global-route overflow and congestion map; routed top,
       sign-off's routing check
     - closed: the routed top passes sign-off's routing check
       (runs/top_route_4.rst)
   * - DR-12
     - serious
     - The top SRAM of each column has ``dout1`` on its north edge with no
       rows above, and the 27.6 fF load limit of those pins forbids a route to
       the logic channel.
     - A 60 um row strip above each column holds the read registers.
     - Routed top, electrical check on the SRAM pins
     - closed: the rebuilt top holds every read register at its ``dout1``
       pin. In the clean ``make signoff`` of 240e866 sign-off's electrical
       check finds no load miss at any corner, and ``make
       vpu_top-dout-loads`` gives a worst ``dout1`` load of 13.72 fF
       (``u_sram_0_0`` bit 7; 3.53 to 4.88 fF at the other seven SRAMs)
       against 27.56 fF (runs/make_signoff_3.rst). Before, at
       tt_025C_1v80 one pin was over its limit (``u_sram_2_0`` bit 25,
       28.97 fF, runs/top_route_4.rst)
   * - DR-13
     - minor
     - Gaps of 45 um between SRAMs fill to about 87% at their mouths.
     - Gaps of 60 um.
     - Placed top, congestion map; routed top, sign-off's routing check
     - closed, with DR-11
   * - DR-14
     - minor
     - A quad of 470 x 760 um is 45% utilization for 16,000 cells of
       10 um\ :sup:`2`, not the 50% that the plan claimed.
     - The quad outline is sized at 50% from the first synthesis (400 x 800 um
       on the planning figure).
     - Floorplan target script
     - passes on the placed quad
   * - DR-15
     - minor
     - Circuits written while START crosses into the quads change the switches
       under running cores.
     - ``RING_CIRCUIT`` is a shadow register, loaded into the switches only at
       START.
     - Bench run ``mode_switch``
     - passes
   * - DR-16
     - minor
     - A last row of two beats writes stale beats over PEs 8 to 15.
     - Only the SRAMs whose beats arrived are written.
     - Bench run ``line_mem``, with a line width that is not a multiple of 16
     - passes
   * - DR-17
     - minor
     - A core reset can clear the SRAM chip selects inside the setup window
       and write a random word.
     - The interface specification (section Resets) states that SRAM contents
       are not guaranteed across a core reset.
     - Specification
     - in place
   * - DR-18
     - minor
     - A 32-bit store to the send register of a 16-bit link was undefined, and
       two buffer entries cannot cover the credit loop.
     - Message words of 16 bits with one credit each, and four-entry receive
       buffers.
     - Bench run ``mimd``, at full message rate
     - passes
   * - DR-19
     - minor
     - With ``RF_DEPTH`` = 8 the register rule used entries 8 to 15, which do
       not exist.
     - Registers are mapped by their bits. Bit 4 selects the PE pair, or
       bit 3 for RV32E, and the remaining low bits select the entry.
     - ``make bench-rf8``, the bench's ``mimd`` and ``simd_arith`` runs on a
       copy of the RTL at ``RF_DEPTH`` = 8
     - passes; fails with the patch ``tests/rf8/dr19_entries_above_depth``
       (``make bench-rf8-fails``, in CI)

Findings of the second reading
------------------------------

A second reading of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-20
     - serious
     - Lines keep arriving while the array is still reading an earlier one.
       With every slot full, the next input line overwrites a slot that the
       array has not finished with.
     - ``RELEASE_LINE`` frees the oldest input slot after every earlier
       ``LOAD`` has passed E4. ``lin_ready`` is held low while the unreleased
       lines equal the slot count.
     - Bench run ``line_flow``
     - passes
   * - DR-21
     - serious
     - Software stores new results into a slot whose line is queued but not
       yet sent, or MIMD stores after START overwrite it. The line goes out
       with the wrong pixels.
     - ``WAIT_SENT`` is held at issue until the output line count reaches its
       operand, and must be used before a slot is reused and before START.
       ``SEND_LINE`` is held while its four-entry queue is full.
     - Bench run ``line_flow``
     - passes
   * - DR-22
     - serious
     - A stream with a ``LOAD`` or ``STORE`` in every cycle reserves the SRAMs
       continuously, and the line unit never gets a cycle. The line bus stops.
     - Two row buffers per direction, and a row that has waited two cycles
       claims the next unreserved SRAM cycle. The workload reports line beats
       per cycle.
     - Bench runs ``mem_heavy``, ``line_rate`` and ``workload``
     - passes
   * - DR-23
     - serious
     - The SRAM has only a typical view, and a 10% derate on it is far short
       of the roughly twofold slowdown of the standard cells at the slow
       corner. The read half cycle looked safer than it is.
     - The top constraints scale the SRAM arcs at the slow corner by the
       measured typical-to-slow ratio of the standard cells and add 10%. The
       resulting figures are marked as estimates.
     - Top timing at the slow corner
     - in place; placed top timing meets (estimate)
   * - DR-24
     - serious
     - The top IR-drop check had no power for the four quads, so the top grid
       was judged with most of the load missing.
     - ``vpu_quad`` gets a macro power in the top sign-off configuration, taken
       from the quad's workload power run.
     - Top IR-drop check
     - closed: the top's sign-off ir check passes with the quads' own power,
       and ``make check-ir`` adds both levels to 0.399% on VDD and 0.441% on
       VSS (commit 50e0dfd)

Findings on the changed claim timing
------------------------------------

Commits 0e9e3da and cd46d98 moved the line units' urgency into issue-stage
registers and the line counts into the issue stage (runs/rtl_freeze.rst). The
review of the changed claim timing was done by a reviewer who had no part in
the change, given the requirements, the changed plan and the interface
specification but not the RTL. It gave ten cases. Each was then read against
the RTL and run as a directed case of ``make bench-review``
(``tb/line_claim_tb.sv``), which drives ``vpu_top`` at its pins and checks the
issue order, the SRAM ports, the row buffers, the data of every line and the
line rates. Where the RTL already does what the case needs, the plan now says
how (section Line-transfer unit), and ``make bench-review-fails`` shows that
the run fails on a copy of the RTL with the patch from ``tests/review``
named in the row. The three faults were fixed by one RTL change (runs/rtl_freeze.rst,
section Claims by count), whose own review follows this table. The run record is
runs/claim_review.rst.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-25
     - serious
     - A claim holds the head in cycle *t*, but ``op_ready`` for cycle *t*
       was loaded before the claim was known, so the next operation is
       transferred at *t* + 1 and overwrites the held one.
     - None needed. The operation input has a skid register. The held head
       moves into it, and the input register takes at most one more
       operation. The plan now describes it.
     - ``bench-review`` run ``op_hold`` (63 holds, each with an operation
       transferred)
     - no fault; passes, fails with ``op_input_without_skid``
   * - DR-26
     - serious
     - An output line starts with ``lout_ready`` low under a ``LOAD`` in
       every cycle. The urgency stays high between claim and grant, the head
       is held in four cycles running, and a fourth row is read into three
       full row buffers.
     - None needed. A hold leaves the edge four cycles ahead unreserved, so
       the claim is not repeated before its grant. The issue stage takes the
       output's answer for a grant, and the output asks only with a free row
       buffer.
     - ``bench-review`` run ``out_claim`` (2 claims, 3 rows read while no
       beat could leave)
     - no fault; passes, fails with ``out_urgency_without_grant``
   * - DR-27
     - minor
     - Full-rate input under a ``LOAD`` in every cycle. The input urgency
       stays high for three cycles after each claim, so the head is held 5
       cycles in 12 instead of 3, and two grants find no complete row.
     - None needed. The issue stage clears ``in_urgent`` after a grant, a
       hold is not repeated before its grant, and a grant is given only to a
       waiting row.
     - ``bench-review`` run ``in_claim`` (95 holds for 96 rows at full rate,
       32 for 32 rows with gaps in the line)
     - no fault; passes, fails with ``in_urgency_after_grant``
   * - DR-28
     - serious
     - Input and output are urgent in the same cycle. The held operation
       frees one edge, the loser misses its deadline, and either a quad-0
       input beat is overwritten or ``lout_valid`` falls for a cycle.
     - None needed. Both units are granted the same edge, the input on port
       0 and the output on port 1, and input slots and queued output slots
       do not share rows.
     - ``bench-review`` run ``both_urgent`` (26 claims with both urgent,
       eight phases, no input stall and no output gap)
     - no fault; passes, fails with ``one_access_per_edge``
   * - DR-29
     - serious
     - Input lines of 17, 18 or 19 beats back to back under a ``LOAD`` in
       every cycle. The short last row takes the second row buffer, and the
       next line's first beat finds none free, because the row before it
       claimed only when the short row arrived.
     - Three input row buffers, and the urgency is a count of waiting rows
       that claim in consecutive cycles where needed (the review's proposal).
     - ``bench-review`` runs ``short_in`` and ``lengths`` (0 stalls for
       every length from 2 to 20 beats)
     - fixed; fails with ``two_input_rows``
   * - DR-30
     - serious
     - Queued output lines of five beats under a ``LOAD`` in every cycle. Each
       line needs two rows for five beats, and the claims do not keep up.
       With ``lout_ready`` low a row could also be read into a full buffer.
     - Claims may follow in consecutive cycles, counted by rows, with each
       row's own beats. Four output row buffers, a buffer counted free when
       its last beat can leave, and the next queued line taken when the last
       row of the line before is granted. A row is still never read into a
       full buffer (the output asks only with a free one).
     - ``bench-review`` runs ``short_out`` and ``lengths`` (0 gaps for every
       length from 2 to 20 beats), ``random``
     - fixed; fails with ``no_drain_credit`` and ``three_output_rows``
   * - DR-31
     - serious
     - The last row of a line before a pause on the line bus never becomes
       urgent, so it is never written, and a ``WAIT_LINE`` for that line waits
       for ever.
     - None needed. Every free edge is granted to a waiting row without a
       claim. The plan now says so.
     - ``bench-review`` run ``idle_row`` (``WAIT_LINE`` issued 4 cycles after
       reaching the head, ``LIN_COUNT`` counts a line sent with no operation)
     - no fault; passes, fails with ``grant_only_urgent_rows``
   * - DR-32
     - serious
     - A row becomes urgent just as ``START`` issues. A free edge is granted
       in the first MIMD cycle, and the row is written in MIMD mode.
     - None needed. No edge is granted in MIMD mode or with ``START`` in the
       issue register. The row waits in its buffer through the MIMD run.
     - ``bench-review`` run ``start_grant`` (16 runs, 30 cycles with an
       urgent row held back, no line access in MIMD mode)
     - no fault; passes, fails with ``grants_in_mimd``
   * - DR-33
     - minor
     - ``LOUT_BEATS`` is set to 0 while line 0 is leaving, and ``SEND_LINE``
       1, ``WAIT_SENT`` 1 and stores to slot 0 follow. The zero-beat line is
       counted before line 0 has left, and ``WAIT_SENT`` 1 passes.
     - A zero-beat line leaves the queue, and is counted, only once every
       beat of the lines before it has left the ``lout`` registers.
     - ``bench-review`` run ``empty_line`` (``WAIT_SENT`` 1 issues after line
       0's last beat)
     - fixed; fails with ``empty_line_at_once``
   * - DR-34
     - minor
     - The output threshold of seven holds only if a row read at SRAM edge
       *e* can leave at *e* + 4, and the plan gives no read path. One more
       register leaves the bus idle one cycle in nine.
     - None needed. The path is the shortest one, with a read register, a
       row buffer and ``lout_data``, and the threshold leaves one cycle in
       hand because it does not count the beat on ``lout_data``. The plan now
       gives the path.
     - ``bench-review`` run ``read_path`` (256 beats under a ``LOAD`` in
       every cycle, no gap)
     - no fault; passes, fails with ``read_registers_added`` (two more
       registers); one more still passes

Findings on the claim counts
----------------------------

The claims by count (runs/rtl_freeze.rst, section Claims by count) change the
issue rules, so the changed plan section was reviewed again by a reviewer who
had no part in the change, given the requirements, the plan and the interface
specification but not the RTL. The reviewer worked the cases by hand and gave
nine findings. Each was read against the RTL; the documents were amended where
the RTL already does what the case needs. No run was added for these findings.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-35
     - serious
     - Lines of 2 or 5 beats, ``lout_ready`` low for a long stall while the
       head row's next beat is its last. The look-ahead keeps counting that
       buffer as free, so the output claims every third cycle and each claimed
       edge goes unused, which takes a third of the operation rate.
     - Proposed: drop the buffer credit from the cycle after ``lout_ready``
       was seen low with a beat waiting. Not made.
     - ``bench-review`` run ``lengths`` reaches it with lines of 5 beats and
       ``lout_ready`` random. A stall of six cycles leaves two claimed edges
       unused, three cycles apart, which the run counts without failing. No
       run holds a long stall in lines of 2 or 5 beats, and the bench runs
       ``line_rate`` and ``line_flow`` leave no claimed edge unused
     - open
   * - DR-36
     - serious
     - Lines of 2 and 5 beats have no cycle in hand, since the four buffers
       decide when a row can claim. A line of 4\ *k* + 1 beats followed by
       lines of 2 beats loses one cycle.
     - None made. The plan states the limit. A fifth buffer would restore the
       margin and adds to the read path of the lanes, the top's tightest.
     - ``lengths`` (every single length from 2 to 20 beats passes)
     - open, limit stated
   * - DR-37
     - serious
     - A zero-beat line queued between two lines of beats blocks the take of
       the line behind it.
     - None needed. A queued line takes ``LOUT_BEATS`` when it is taken, so
       lines behind a zero-beat line are taken after it is counted, and no
       row is counted for them while ``LOUT_BEATS`` is zero. The interface
       now says when a line is taken.
     - ``empty_line``
     - no fault, documents amended
   * - DR-38
     - serious
     - Consecutive claims hold an accepted ``LOAD`` for two or three cycles,
       past seven cycles from accept to register.
     - None. The limit is read as the latency of the pipeline, which a
       ``LOAD`` meets when no issue rule holds it, as for a ``LOAD`` behind a
       ``WAIT_LINE``. The plan states the reading.
     - 
     - no fault, reading stated
   * - DR-39
     - minor
     - The count minus one for a grant of a row that was not urgent goes
       below zero and wraps.
     - None needed. The issue stage stops at zero. The plan says so.
     - 
     - no fault, plan amended
   * - DR-40
     - minor
     - A row that completes in the grant cycle is written with a stale beat.
     - None needed. The port registers hold the address and buffer number,
       and the data comes from the buffer in the cycle before the SRAM edge.
       The plan says so.
     - every run compares each beat (``random``, ``lengths``)
     - no fault, plan amended
   * - DR-41
     - minor
     - The interface leaves out ``lin_ready`` low with all input buffers
       waiting, and the last row of a line waiting for an unused cycle.
     - Interface amended.
     - ``lengths`` (1-beat lines), ``idle_row``
     - no fault, interface amended
   * - DR-42
     - minor
     - The interface's issue rules say ``op_ready`` is low while held, but
       the skid register takes one more operation, and the claim rule omits
       ``START``.
     - Interface amended.
     - ``op_hold``
     - no fault, interface amended
   * - DR-43
     - minor
     - The documents do not say when a queued output line leaves the queue
       or takes ``LOUT_BEATS``.
     - Interface and plan amended: when it is taken.
     - ``lengths``, ``empty_line``
     - no fault, documents amended

Status notes
------------

"Passes" means the covering run passes in ``signoff run --only bench`` on the
current RTL (12 runs). Each fault named in the table is a patch in
``tests/faults`` that takes the fix out again. Sign-off's ``faults`` check
plants each one in a copy of the project and requires the covering run to
fail, and all eleven were caught.

Where a test is weaker than the table suggests, it is listed here.

* DR-6. The held address, data and write enable are cleared, if at all, in
  the same instant as the ``clk`` side of the handshake, so no access can use
  a cleared value. Their lack of reset cannot be seen at the ports and has no
  fault. At 81 and 20 MHz the ``clk`` side also clears long before the host
  side leaves reset, so ``reset_host`` cannot catch the handshake fault
  either; ``reset_core`` catches both DR-6 faults.
* DR-8. ``reset_core``'s third reset holds back the rest of the cut line until
  the slots are set and the copies wait at ``WAIT_LINE``. With the
  power-up-only variant the tail becomes line 0 and the output pixels are
  wrong from beat 112 on.
* DR-11 and DR-13. The first global route of the placed top did not
  converge: about 200 signals crossed between the west and east logic
  channels, because the placer put the line unit's row registers beside the
  line pins instead of beside their SRAMs. With the lane registers fenced
  beside their SRAMs, the quads' memory pins placed facing their SRAMs,
  300 um logic channels and the quad rows 166 um apart, the overflow after
  ten iterations fell from 26,882 to 5,668, most of it in the crossing
  between the quad rows. The count of about 230 signals per channel left out
  the quads' own memory wiring, which brings the worst channel to about 600
  nets. The records of the top's runs give the figures. With 360 um logic
  channels, the plain cross and the south crossing strip, global routing
  left 1,068 units of overflow after ten iterations, at SRAM pins and in
  small spots of the channels, and the first detailed route of the top
  absorbed it: 0 violations after 24 passes (runs/top_route_3.rst). Rebuilt
  against the routed quad's views, with a diode at each macro input, global
  routing left 666 units and detailed routing reached 0 violations after 33
  passes; sign-off's routing and lvs checks pass on it (runs/top_route_4.rst),
  which closes DR-11 and DR-13.
* DR-19. Sign-off's bench may not override ``RF_DEPTH``, so the depth-8 run
  is a project test outside sign-off, on a copy of the RTL whose parameter
  defaults are set to 8 (runs/bench_rf8.rst). Only ``mimd`` and
  ``simd_arith`` run at that depth, and the depth-8 design has not been
  through synthesis or layout.

Budgets rechecked
-----------------

The main budgets of the plan were recomputed in the same reading and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Available
     - Planned use or estimate
   * - Ring hop, each side inside the quad
     - 3.975 ns
     - Register, switch and pin
   * - SRAM read half cycle, slow corner
     - 5.80 ns
     - About 1.6 ns, leaving about 4.2 ns (estimate)
   * - Address path to the SRAM
     - 11.7 ns
     - Under 3 ns
   * - SIMD load, accept to register file
     - 7 cycles
     - 6 cycles
   * - Clock insertion
     - 6.0 ns
     - About 3.5 ns
   * - Static IR drop
     - 3%
     - 1.0% quad and 2.0% top
   * - Central channel, one ring link
     - 20 um
     - 36 wires
