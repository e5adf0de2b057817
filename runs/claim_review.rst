Directed runs for the claim-timing review
=========================================

The claim timing of commits 0e9e3da and cd46d98 was reviewed from the plan
and the interface specification alone, and the review gave ten cases (DR-25
to DR-34 in the design review). We read each case against the RTL and wrote
a directed run for it. ``tb/line_claim_tb.sv`` drives ``vpu_top`` at its pins,
one case per run (``+case=NAME``), and looks inside only to check. It checks
on every edge that each accepted operation reaches the issue stage once and
in order, that no line access is made in MIMD mode or on an edge that the
array uses, that no SRAM is written and read at one row on one edge, and that
no row is loaded into a row buffer that still holds one. Each line goes in
through ``lin_*`` and is sent back out of the same slot, so every beat is
compared with what was sent. A claim must be followed two cycles later by a
grant. Each case adds its own checks of the line rates and the claim counts.
The "load stream" offers a ``LOAD`` in every cycle, each with its number in
``imm[31:16]``, so a lost or repeated operation shows at the issue stage.

``make bench-review`` builds the bench with the sign-off bench's Verilator
options and runs the ten cases, each in under two seconds. The build takes
about a minute on two threads. ``make bench-review-fails`` applies each patch
of ``tests/review`` to a copy of the RTL and requires its run to fail with an
error of its own and no watchdog. We ran both at the commit of this record
with ``REVIEW_WORK`` set to a build folder outside the worktree.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 34 24 20

   * - Finding
     - Run
     - Result on the RTL
     - Bad input
     - Kind
   * - DR-25
     - ``op_hold``
     - passes: 63 holds, every one with an operation transferred at the next
       edge, no operation lost
     - ``op_input_without_skid``: fails at cycle 175, operation lost or
       overwritten
     - no fault, plan amended
   * - DR-26
     - ``out_claim``
     - passes: with ``lout_ready`` low, 2 claims and 3 rows read, no row into
       a full buffer
     - ``out_urgency_without_grant``: fails, a claim not followed by a grant
     - no fault, plan amended
   * - DR-27
     - ``in_claim``
     - passes: 95 holds for 96 rows at full rate, 32 for 32 with gaps, no
       input stall
     - ``in_urgency_after_grant``: fails in the lines with gaps, 35 holds for
       33 rows
     - no fault, plan amended
   * - DR-28
     - ``both_urgent``
     - passes: 26 claims with both units urgent over eight phases, 144 input
       and 144 output grants, no stall and no gap
     - ``one_access_per_edge``: output gaps
     - no fault, plan amended
   * - DR-29
     - ``short_in``
     - failed at first (15 stall cycles at the 7 line ends of 17, 18 and 19
       beats); passes since the claims by count, 0 stalls
     - ``two_input_rows``: input stalled between lines
     - fault, fixed
   * - DR-30
     - ``short_out``
     - failed at first (6 idle cycles in 20 beats of four queued 5-beat
       lines); passes since the claims by count, 0 gaps, and no row into a
       full buffer with ``lout_ready`` random
     - ``no_drain_credit``: output paused between queued lines
     - fault, fixed
   * - DR-31
     - ``idle_row``
     - passes: ``WAIT_LINE`` 1 issued 4 cycles after reaching the head,
       ``LIN_COUNT`` = 2 with no operation
     - ``grant_only_urgent_rows``: ``WAIT_LINE`` never issues
     - no fault, plan amended
   * - DR-32
     - ``start_grant``
     - passes: 16 MIMD runs, 30 cycles with an urgent row held back at
       ``START``, no line access in MIMD mode
     - ``grants_in_mimd``: line access in MIMD mode, and on an edge that a
       core uses
     - no fault, plan amended
   * - DR-33
     - ``empty_line``
     - failed at first (``WAIT_SENT`` 1 issued at cycle 362, line 0's last
       beat at cycle 412); passes since the claims by count, ``WAIT_SENT`` 1
       after line 0's last beat
     - ``empty_line_at_once``: ``WAIT_SENT`` 1 passed before line 0 had left
     - fault, fixed
   * - DR-34
     - ``read_path``
     - passes: 256 beats of four queued lines, no gap
     - ``read_registers_added`` (two more registers): an idle cycle every
       nine; one more register still passes
     - no fault, plan amended

Before the fix, ``make bench-review`` ended in failure on the three open
faults::

  bench-review: short_in FAIL, see .../good/short_in.log
  BENCH ERROR at cycle 345: input stalled between lines under the load stream
  bench-review: short_out FAIL, see .../good/short_out.log
  BENCH ERROR at cycle 266: output paused between queued lines
  bench-review: empty_line FAIL, see .../good/empty_line.log
  BENCH ERROR at cycle 475: WAIT_SENT 1 passed before line 0 had left
  bench-review: FAIL: short_in short_out empty_line

Causes of the three faults
--------------------------

**DR-29.** A 17-beat line ends in a row of one beat, which fills the second
input row buffer at once. The full row before it becomes urgent only then,
and under the load stream its claim gives an edge four cycles later. The next
line's first beat needs that buffer, so ``lin_ready`` falls for three
cycles. No beat is lost, but the bus is not at one beat per cycle, as the
requirement asks for any operation stream. The frozen design behaves the
same, so the issue-stage change did not cause it.

**DR-30.** A five-beat line is a full row and a row of one beat, so the output
needs two SRAM cycles for every five beats. Under the load stream each claim
holds one operation, and a claim is not made again until the held operation
and the one after it have issued, so claims free at most one edge in three
cycles. The output falls behind at every line. The row buffers never
overflow.

**DR-33.** The output queue pops a zero-beat line as soon as the line before
it has had its last row granted, and counts it in that cycle. The rows of the
earlier line have all been read by then, so stores behind ``WAIT_SENT``
cannot change them, but ``LOUT_COUNT`` reaches 1 while line 0 still has
beats in the row buffers. From the RTL, a ``START`` behind ``WAIT_SENT``
would then enter MIMD mode with those beats held until the run ends.

After the claims by count
------------------------

The three faults were fixed by the RTL change of runs/rtl_freeze.rst, section
Claims by count. ``make bench-review`` now runs twelve cases, the ten above
and two more, and every one passes; ``make bench-review-fails`` catches each
of its twelve bad inputs (the seven above and ``two_input_rows``,
``no_drain_credit``, ``empty_line_at_once``, ``three_output_rows`` and
``output_request_without_buffer``, one for each new or fixed run). The
``both_urgent`` run now requires a claimed edge that carries an input write
and an output read, since with the counts the input's claims serve most
output rows on the same edges and the two counts are rarely above the free
edges in one cycle (98 such edges in the run).

``lengths`` sends eight lines of each length from 1 to 20 beats in each
direction under a ``LOAD`` in every cycle, and then the same lengths with
``lout_ready`` random:

.. list-table::
   :header-rows: 1

   * - Line length
     - Input stalls
     - Output gaps
   * - 1 beat (8 beats)
     - 2
     - 1
   * - 2 to 20 beats
     - 0
     - 0

With ``lout_ready`` random the run made 750 claims, and every claimed edge
was used. ``random`` runs 60 phases of one to six lines of 1 to 64 beats,
with a ``LOAD`` in half, nine tenths or every cycle (``NOP`` otherwise), gaps
on the input bus in a quarter of the phases and ``lout_ready`` high or random.
Every check of the bench runs on every edge. Over 23,039 cycles it made 1,747
claims, all used, with no input stall and no output gap in any phase whose
lines are two beats or longer.

What was not checked
--------------------

* Every run is at RTL level. The directed runs were not run on the netlist.
  Sign-off's bench, coverage, mutants and faults were rerun on the changed
  RTL (runs/rtl_freeze.rst).
* ``random`` runs one seed. Lines of one beat are below one beat per cycle by
  design and are only reported.
* DR-34 shows that the read path has one cycle in hand at RTL level. The
  path from the row buffers of the west lanes to ``lout_data`` crosses the
  die in one cycle, and on the routed database of the frozen RTL 53 of its
  endpoints missed setup (runs/rtl_freeze.rst). Its timing on the new layout
  is not known.
* The first MIMD fetch was not traced edge by edge in DR-32. The run checks
  that no line access falls in MIMD mode or on an edge the array uses.
