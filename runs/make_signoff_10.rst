Tenth pass: one subtract register per PE, and one more ECO round at each level
=============================================================================

The quad of make_signoff_9.rst missed setup by 0.118 ns on five paths that
all started at ``u_control/alu_subtract``. One sedfxbp_2 drove the ALUs of
all four PEs through a buffer tree across the quad, and its clock to Q and
that tree took 2.6 ns before the first ALU gate. The quad control now keeps
one subtract register per PE (20c3274), held apart in synthesis with a
``keep`` attribute on the register's process. Synthesis maps the four copies
to edfxtp_1, and the quad's bench, coverage and mutants pass unchanged. The
repeater edit of the fourth quad round is retired (``flow/retired``), and
the top's antenna round takes three diode rounds in place of two.

Clean run of 20c3274
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 20c3274 from
23:45 UTC on 2026-12-24, with the quad at 3 threads to global route and 8
after it, and the top at 6.

Quad:

- Global route: no overflow, worst slack +0.031 ns after its repair
  (make_signoff_9: -0.198 ns at the same stage).
- Detailed route: 0 violations, 56 minutes with the flow's antenna repair.
- ECO rounds, each read at the next extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Own view after repair
     - Next extraction (setup at ss)
   * - before the ECO
     -
     - -0.426 ns
   * - 1, every move
     - +0.017 ns
     - -0.170 ns
   * - 2, sizing and pin swaps
     - +0.039 ns
     - +0.043 ns
   * - 3, antennas only
     -
     - +0.043 ns
   * - 4, sizing and pin swaps to 0.1 ns
     - +0.062 ns
     - -0.008 ns

Sign-off of the finished quad (fifth round, antennas only, no change) read
SIGNOFF FAIL on slack alone among the checks that judge the layout: setup
-0.0085 ns on ``g_pe[1].u_pe/operand_b[2]`` to ``g_pe[1].u_pe/operand_a[3]``,
hold +0.066 ns. The worst path no longer starts at a subtract register. It
runs through two placement buffers (buf_4) that drive 192 and 153 fF with
0.94 ns each::

     21  191.7282    0.8275    0.9388    5.3184 ^ place2848/X (sky130_fd_sc_hd__buf_4)
     29  153.2906    0.6687    0.9484    6.2668 ^ place2847/X (sky130_fd_sc_hd__buf_4)
                                       -0.0085   slack (VIOLATED)

Top, on that quad's views:

- Detailed route: 0 violations.
- ECO rounds at the next extraction: before the ECO -1.036 ns, round 1
  -0.342 ns, round 2 +0.076 ns, round 3 -0.081 ns, round 3b -0.147 ns. Round
  3b's own view read +0.056 ns on ``u_line_out.lout_data[13]`` after its
  repair, and the next extraction read -0.147 ns on the same endpoint, a run
  from ``u_lane0/head_buffer[0]`` across the die through the west and east
  crossing buffers.

The clean run's ``make signoff`` ended with ``make signoff: failed:
signoff-quad signoff-top flat-timing check-channels``:

- ``vpu_quad``: SIGNOFF FAIL, 26 passed; failed: record; open: slack. The
  record item failed only on its pending row, and the run wrote its 15
  figures to ``runs/signoff.csv``.
- ``vpu_top``: SIGNOFF FAIL, 27 passed; failed: slack, electrical, levels,
  record; open: antenna. Setup -0.180 ns on ``u_lane0/head_buffer[0]`` to
  ``u_line_out.lout_data[13]``, hold +0.074 ns, one slew pin
  (``u_sram_1_0.u_macro/addr0[7]``, 0.771 ns against 0.75 ns at ss), one
  antenna net (``net16157``), levels on the quad's failure. The record
  figures were written as for the quad.
- ``flat-timing`` failed on the quad's own -0.0085 ns, and ``check-channels``
  on the row strip (below).

ECO stages added on the clean run's databases
---------------------------------------------

Both misses were mended by ECO rounds on the clean run's routed databases, in
the working folder, and the rounds are now part of ``make signoff``
(f56f628 and 2861093).

Quad rounds 6 and 7. ``flow/vpu_quad/eco_upsize.tcl`` makes every buffer up
to buf_6 that drives eight or more loads on a path under 0.15 ns a buf_8,
and the round then sizes and swaps to 0.1 ns with its own extraction. It
changed six buffers (``place2848``, ``place2847``, ``place2857``,
``g_pe[1].u_pe/u_alu/place1718``, ``g_pe[1].u_pe/u_alu/place2049`` and
``g_pe[2].u_pe/place1744``), its route reached 0 violations, and the next
extraction read +0.068 ns. The seventh round found no antenna violation.
``signoff run signoff/vpu_quad.toml -j 6`` on the finished quad read::

  SIGNOFF FAIL vpu_quad (not signed off): 26 passed; failed: slack; open: record

where the one failed item was the pending row of the setup miss, which no
longer failed and was then removed. Setup +0.0679 ns, hold +0.0663 ns,
13.824 mW, cells 199,890 um2, wire 890,070 um. The quad's abstract LEF is the
same as the fifth round's.

Top round 3c. Between round 3b and the antenna rounds, a round sizes and
swaps again with its own extraction to a margin of 0.3 ns. From the clean
run's round 3b database, with the quad views of round 7, it resized 19 cells
and swapped 4 pin pairs (own view +0.278 ns), routed to 0 violations, and
the next extraction read +0.203 ns.

After round 3c the top took the antenna rounds (three diode rounds: 118, 16
and 6 nets, then 1 left) and the lift (the one net routed again, still over),
and the finish steps merged the quad's GDS of round 7. ``make signoff-top``
read::

  SIGNOFF FAIL vpu_top (not signed off): 29 passed; failed: electrical; open: antenna, record

- slack: setup +0.211 ns at ss, hold +0.074 ns at ff, both modes pass.
- electrical: ``u_sram_1_0.u_macro/addr0[7]`` at 0.771 ns against 0.75 ns
  at ss. The ECO's own view after round 3c read no slew violation; the pin
  went over after the antenna rounds, whose diodes load the net.
- antenna: ``net16157`` on met4 at ``u_quad2/op_data[6]``, partial side-area
  ratio 16,248 against 9,581. It is a met4 run into a quad input, like
  ``net16490`` of make_signoff_9.rst, and none of the three diode rounds or
  the lift brought it under.
- record: setup 0.211 ns against the clean run's -0.180 ns. Every other
  figure lies within its bound.
- clocks, DRC, LVS (11 of 11), routing, IR, crossings, equivalence, gate
  simulation, levels (the quad now passes) and goals pass. Die 6,569,556 um2,
  13,169 cells after synthesis, 159.72 mW.

A seventh trial round on the finished top, with slew repair and sizing,
found 69 slew violations at its 20% margin, inserted 4 buffers in 65 nets
and took the wires off 441 nets, and its route stopped on
``u_lane3/line_read_address[6]``'s reset pin beside a moved cell. It is not
in the flow.

Own checks on these databases (``make flat-timing fourstate scan-quad
scan-top scan-pins check-channels check-ir``):

- ``flat-timing`` passes at both corners. Setup inside each quad +0.068 ns,
  ring +3.097 ns at worst, quad to top +0.449 ns, top to quad +2.307 ns;
  hold at least +0.099 ns inside the quads and +0.204 ns top to quad. Ring
  register skew 0.031 ns.
- ``fourstate``, ``scan-quad``, ``scan-top`` and ``scan-pins`` pass.
- ``check-ir`` sums 0.418% on VDD and 0.392% on VSS.
- ``check-channels`` fails: the row strip above ``u_sram_3_1`` and
  ``u_sram_2_1`` is 56.30 um, where the plan asks for 60 um. The clean run
  read the same. The floorplan has not changed since make_signoff_9.rst,
  which reported the check as passing; that result is not reproduced here.
  Column gaps 20.24 um and row gaps 21.12 um pass.

Not done
--------

No clean run of f56f628 or later has been made. The quad and the top of
this pass are the clean run's databases with the added rounds run on them
in the working folder, so ``runs/signoff.csv`` holds the clean run's figures.
The quad's rounds 6 and 7 start from the same database that a clean run
makes, but a clean top would be placed and routed with the views of round 7
in place of round 5's. The antenna net, the SRAM address slew and the row
strip are open.
