Mutant survivors and the port checks
====================================

The last whole sign-off runs left four mutants alive: quad 100 and 110 in the
control draw, top 21 and 26 in the general draw. We read each one against the
RTL to find what it changes, and added a test where a port can show it. The
same work added two standing checks that back timing assumptions, the
``quad_id`` strap and ``scan_en`` in func mode.

What the bench can see
----------------------

Sign-off's design check rejects every place where a bench reaches inside the
design (item ``bench/inside``). A trial showed that this covers a ``bind`` into
``vpu_quad``, a ``bind`` into ``vpu_top`` even at the quad level, where
``vpu_top`` is bench code, and a reference such as ``dut.mem1_raddr``. The
mutant runs also simulate a flattened netlist in which only memories keep
their names. A bench assertion on internal state therefore can neither be
committed nor kill a mutant, and each survivor was judged at the pins.

Survivors
---------

Quad 100 (``mem1_ren_d`` stuck at 1 as the load enable of ``mem1_raddr``).
The read address then follows ``row`` or the core's data address in every
cycle, also while ``mem1_ren`` is low. The SRAM ignores ``addr1`` while
``csb1`` is high, so nothing reaches a pin of ``vpu_top``, but ``mem1_raddr``
is a pin of the quad. We added a quad-level bench, ``tb/vpu_quad_tb.sv``, run
by sign-off as the quad's ``[[extra_bench]]``. It drives the quad's ports with
random operation streams and MIMD runs at each of the four positions and
asserts that every memory port register holds while its enable is low. The
rule is now stated in the interface specification, section Quad ports.

Quad 110 (``core_issue`` stuck at 1 in the load enable of
``alu_compare_signed``). The register then also loads in core-mode cycles
without an issue. Every entry into core mode passes through ``START`` at E2
with ``core_mode`` low, which loads the register with 0, and the core's ALU
opcodes are only ADD, SUB, AND, OR and XOR, which also give 0. The register is
therefore 0 in every core-mode cycle with and without the mutant, so the
mutant changes no state at all. The same change on ``alu_shift_arithmetic``
(mutant 103) is proved equivalent by sign-off. Here the proof did not finish
in time.

Top 21 (the shift read of ``buffer_q[2]`` reads index 3). In the mutated
netlist the read is ``buffer_q[{1'h1, mutant}]``, so only slot 2 changes. Slot
2 is loaded in a decode without a push into it, when it becomes empty, and it
is read only after a later push has written it. No pin can show it.

Top 26 (``s5_write`` loses its reset). It then clears at the first clock edge
in reset, through ``s4_write``, instead of at once. ``s5_write`` acts only together with ``enable5`` (register write
and E5 forwarding), and ``enable5`` keeps its asynchronous reset, so no pin
can show it either.

For 110, 21 and 26 we compared every output of the quad, cycle by cycle, of
the RTL and of a copy with the mutant applied by hand, under the quad-level
bench from all-ones initial values. The traces were identical for seeds 1 to
8 (about 6,200 to 6,600 cycles each, with MIMD runs and mid-stream resets),
while mutant 100 differed within the first four cycles.

Standing checks
---------------

The quad-level bench changes ``quad_id`` only while ``rst_n`` is low and fails
if it changes after the release. In ``vpu_top`` the straps are constants, and
the top-level bench cannot look at them (see above), so at the top the check
rests on that wiring.

Every top-level run now drives ``scan_en``, ``scan_mode`` and ``scan_in`` from
bench signals, fails if ``scan_en`` is high while ``scan_mode`` is low, and
drives ``scan_in`` with an 8-bit LFSR pattern instead of zeros.

Results
-------

Both runs were made at commit 4b66bc5 with
``signoff run signoff/vpu_quad.toml --only lock,design,bench,coverage,mutants -j 2``
(5 minutes) and the same for ``signoff/vpu_top.toml`` (13 minutes).

.. list-table::
   :header-rows: 1

   * - Level
     - Last whole run
     - This run
     - Survivors
   * - ``vpu_quad``
     - 30 of 30, control 18 of 20
     - 30 of 30, control 19 of 20
     - 110
   * - ``vpu_top``
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - 21, 26

The quad's mutant 100 is now caught by the quad-level bench::

    100,control,caught,vpu_quad_tb.seed=2,"rtl/quad/vpu_quad_control.sv:328: u_control.mem1_ren_d stuck at 1 ..."
    BENCH ERROR at cycle 4 (56000): mem1_raddr changed from 219 to 377 with mem1_ren low

Sign-off notes that an extra bench does not count at a release. By the
design's own bench alone the quad's control draw stays at 18 of 20 (90%).
Coverage is unchanged: quad 100% of lines and branches, top 100% of lines and
99.8% of branches (508 of 509).

Each new check was seen to fail on a bad input, each time in a throw-away copy
that was not committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Printed
   * - ``scan_en`` low in func mode
     - Bench copy raising ``scan_en`` at 20 us, run ``simd_arith``
     - ``scan_en high while scan_mode is low``, then ``BENCH FAIL: 20 errors``
   * - ``quad_id`` fixed after release
     - Quad bench copy adding 1 to ``quad_id`` at 30 us, seeds 1 to 3
     - ``quad_id changed to 3 after reset was released`` (seed 1)
   * - ``mem0`` and ``mem1`` port registers hold
     - RTL copies with the load enable of ``mem0_w*``, ``mem0_raddr``,
       ``mem1_w*`` or ``mem1_raddr`` tied to 1
     - ``mem0 write port changed with mem0_wen low``, and the same for each
       of the other three
   * - Enough MIMD traffic
     - First draft of the bench, whose branch words were illegal
     - ``stimulus too thin: 14 MIMD runs, 49 core accesses``

Gate level
----------

Sign-off's gatesim was not part of these runs. We built the new top-level
bench against the flattened final netlists that gatesim wrote in the last
whole run of each level, not rebuilt here. All 12 runs passed on the quad's
netlist from two random starts and from all ones, and on the top's from one
random start and all ones. In a copy of the quad's netlist whose first chain-0
flop (``g_pe[0]`` register entry 13, bit 12) always takes its SCD input,
``simd_arith``, ``ring``, ``mimd`` and ``workload`` failed, and ``reset_core``
passed. With ``scan_in`` at zeros, as the bench drove it before, ``workload``
and ``reset_core`` passed on that copy and the other three failed.

Open
----

The lock check failed in both runs because the locked copy of
``signoff/vpu_top.limits.toml`` now carries a ``die_area_um2`` goal that the
committed file lacks. Quad 110, top 21 and top 26 stay survivors, since no
test can tell them apart at the pins.
