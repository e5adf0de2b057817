Line input repairs: input slots and short rows
==============================================

Two faults of the line input were mended in ``vpu_line_in``, each with a
bench test that fails on the RTL before the mend (commit c9627f4) and passes
after it. The layout was not rebuilt for this record.

Input slot after a change of LIN_SLOTS
--------------------------------------

The unit kept a slot index that stepped modulo the ``LIN_SLOTS`` of the
moment at each line end. After ``LIN_SLOTS`` was written it no longer
followed *n* mod ``LIN_SLOTS``: with 1 slot and then 3, line 1 landed over
line 0 in slot 0, and with 3 slots and then 2, line 2 landed in slot 2,
outside the slots. Taking a 16-bit line count modulo ``LIN_SLOTS`` would not
do either, because *n* runs on past the wrap of ``LIN_COUNT``, and 65,536 is
not a multiple of a slot count that is not a power of two.

We now keep *n* mod *k* for every slot count *k* from 2 to 15 (45 flops),
step them all at each line end, and select the one of the current
``LIN_SLOTS``. The slot of the line after that is the selected residue stepped
modulo ``LIN_SLOTS``. A core reset clears them, and ``LIN_SLOTS`` of 0 or 1
selects slot 0. Mapped alone with Yosys, ABC and the typical library,
``vpu_line_in`` grows from 1,360 cells (14,946 um2) to 1,528 (16,897 um2).
The reference model already took the slot from the whole line count.

The bench run ``line_flow`` now writes ``LIN_SLOTS`` 1, 3, 2, 5, 4 and so on
to 15, 14, 3 and 2 between lines of one row into one-row slots, and sends all
16 rows of the slot area out after each change. A line then waits while
``LIN_SLOTS`` is 0 (``LIN_COUNT`` unchanged after 100 cycles) and enters slot
*n* mod 7 once 7 is written. ``make bench-line-slot`` drives the unit alone
through 70,000 lines of one beat, with ``LIN_SLOTS`` changed 32 times between
lines and held at 3 from line 64,000, and checks the row of every line in
0.1 s.

Input stall on short rows
-------------------------

An input row became urgent only once a beat behind it had been placed. A row
counted in cycle *t* is written from the grant of cycle *t* + 3, and its
buffer takes a beat again in cycle *t* + 4, while that first beat behind it
was placed in cycle *t*. After a line of 5, 9 or 13 beats the rows run 4 and
1, and a line of 2 beats adds a row of 2, so the next line needed the buffer
of the row of four a cycle before it came free. Under a ``LOAD`` in every
cycle ``lin_ready`` fell for one cycle. The claim-timing review's sweep ran
one length at a time, where the two rows after any row hold four beats or
more.

A beat in the pin, skid or beat register now counts as behind the youngest
waiting row, which makes the row urgent one cycle earlier. The plan, section
Line-transfer unit, gives the argument that this holds for every mix of
lines of two beats or more, with no cycle in hand. The last row of a line
before a pause still waits for a free edge.

The bench run ``line_rate`` now sends lines of 9, 2, 3, 5, 2, 3, 13, 2, 3, 9,
2, 3, 5, 2 and 3 beats back to back into 15 slots under a ``LOAD`` of rows
500 to 511 in every cycle. A new bench command counts the cycles in which
``lin_valid`` is high and ``lin_ready`` low, and none is allowed. Every slot
is then sent back out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends
     - After
   * - ``line_flow``, slot changes
     - fails at the first readout after the change from 1 to 3 slots
       (``lout beat 272: got 8d91ec8cd9cf1130``)
     - passes
   * - ``line_rate``, short rows (input mend alone taken out)
     - ``lin_ready low in 4 cycles with a beat offered, 0 allowed``
     - passes, 0 cycles
   * - ``make bench-line-slot``
     - old slot index fails at line 2,000 (its first change); a 16-bit count
       modulo ``LIN_SLOTS`` fails at line 65,537
     - passes, 70,000 lines
   * - Claim bench, lines of 9, 2 and 3 beats six times over (trial, not kept)
     - 5 input stalls
     - 0; also 0 in runs of 3,000 random lines of 2 beats up to 6, 9, 20 or
       64, with gaps on the bus, and with a ``LOAD`` in half or nine tenths of
       the cycles

The fault patches ``line_slot_of_the_moment`` and
``line_urgent_once_placed`` in tests/faults put each old behaviour back, and
sign-off's faults check sees ``line_flow`` and ``line_rate`` fail on them.
``make bench-line-slot-fails`` runs the unit check on the old slot index and
on the 16-bit count (tests/line_slot). Both are in the own checks of
scripts/ci.sh.

Commands, each run at the last commit of this work::

  signoff run signoff/vpu_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/line_fn
  signoff run signoff/vpu_top.toml --only faults -j 3 --out build/signoff/line_faults
  signoff run signoff/vpu_quad.toml --only lock,design,bench -j 3 --out build/signoff/line_quad
  make fourstate fourstate-fails bench-review bench-review-fails bench-rf8-fails
  make bench-line-slot bench-line-slot-fails

All passed. From the reports::

  PASS  bench        16 of 16 items passed, 35 s      (runs 1.0 s of simulation together)
  PASS  coverage     lines 99.579 % (945 of 949), branches 99.094 % (547 of 552)
  PASS  mutants      all 29 of 30 caught, control 20 of 20 caught
  PASS  faults       13 of 13 items passed
  PASS  bench        15 of 15 items passed             (vpu_quad)
  bench-review: PASS, op_hold out_claim in_claim both_urgent short_in short_out idle_row start_grant empty_line read_path lengths random
  bench-review-fails: PASS, every bad input caught
  bench-line-slot-fails: count16_modulo fails from line 65537, as expected

The mutant that survived is in the quad (``s5_write`` of
``vpu_quad_control`` has no reset), whose RTL did not change. The claim
bench's counts are unchanged in ``in_claim`` (95 and 32 holds) and
``idle_row`` (``WAIT_LINE`` 1 issued 4 cycles after reaching the head).

What was not checked
--------------------

* Every result here is at RTL level. Gate-level simulation, equivalence and
  the layout were not run, and the timing of the longer slot path (a 14-way
  selection before the stride multiplier) and of the urgency count (now also
  fed by the pin, skid and beat registers) is not known until the top is
  laid out again.
* The rule for short rows leaves no cycle in hand. It is argued for every mix
  of lines of two beats or more and simulated for the mixes above, not proved
  exhaustively.
* ``LIN_SLOTS`` is only written while the unit is idle in every test, as the
  interface specification asks.
