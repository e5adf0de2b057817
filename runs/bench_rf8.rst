Bench at RF_DEPTH = 8
=====================

DR-19 changed how the MIMD core places its registers when the PE register
files have 8 entries. Bit 3 of the register number then selects the PE pair
and bits 2:0 the entry, and the core runs RV32E. The sign-off bench cannot
override ``RF_DEPTH``, so we run the same testbench on a copy of the RTL built
at depth 8 (``make bench-rf8``).

The target copies ``rtl/`` to ``build/rf8/good/rtl`` and changes every
``RF_DEPTH = 16`` default to 8. ``vpu_top`` passes no ``RF_DEPTH`` down, so
the defaults of ``vpu_quad``, ``vpu_quad_control``, ``vpu_core``, ``vpu_pe``
and ``vpu_issue`` set the depth. The target fails unless all five were changed.
The cases come from the model at the same depth
(``model/make_cases.py --rf-depth 8``) and go to ``build/rf8/tests/cases``.
With no option the script still writes ``tests/cases`` byte for byte as
committed (``git diff --exit-code tests/cases`` is clean after a rerun).
The bench is built with Verilator 5.046 and the sign-off bench's options
(``--x-initial unique``, seed 1, 12.345 ns clock). Two models stand in for
the kit: the SRAM's own model with ``VERBOSE`` set to 0, and a behavioural
clock gate (``tests/rf8/clock_gate_cell.sv``), because Verilator cannot read
the kit's latch primitive. Icarus 13 could not be used, because it rejects
the testbench (forward references and an array-slice assignment).

Register placement at depth 8
-----------------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - PEs of quad *q*
     - Entries
   * - ``x1`` to ``x7``
     - 4\ *q* and 4\ *q* + 1
     - 1 to 7
   * - ``x8`` to ``x15``
     - 4\ *q* + 2 and 4\ *q* + 3
     - 0 to 7
   * - ``x16`` to ``x31``
     - none, the instruction traps
     -

The depth-8 ``mimd`` run keeps the structure of the usual one but runs an
RV32E program. It covers every ALU instruction, byte and halfword accesses,
branches, ``JAL`` and ``JALR``, a loop, the ring exchange and the 16-word
burst. The core number, loop counters and jump targets are kept in ``x1`` to
``x7``, so a core with misplaced upper registers still runs to its end and
the fault shows in its results and not as a hang. After the run, SIMD stores
send entries 1 to 7 of every PE, and ``x8`` goes out under a flag mask
because entry 0 of PEs 0 and 1 (``x0``) is undefined after a run. The pass
program of the usual run follows unchanged. A last program makes cores 1 to 3
name ``x20`` (rs1), ``x16`` (rd) and ``x31`` (rs2), which must trap. Core 0
runs legal instructions whose unused fields hold 16 or 31 (``LUI``, ``ADDI``,
``LW``, ``SW``, ``FENCE`` and a branch) and must not trap.

``simd_arith`` at depth 8 takes every SIMD register number modulo 8, so its
forwarding and hold cases also meet aliased registers (``r8`` is ``r0``).

Results
-------

RTL of commit 76ce94d, 2 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``mimd``, depth-8 cases
     - depth 8
     - ``BENCH PASS``
   * - ``simd_arith``, depth-8 cases
     - depth 8
     - ``BENCH PASS``
   * - ``mimd``, depth-8 cases
     - depth 8 without the DR-19 fix
     - ``BENCH FAIL``, first error at output beat 0
   * - ``simd_arith``, depth-8 cases
     - depth 8 without the DR-19 fix
     - ``BENCH PASS`` (the fix is in the core only)
   * - ``mimd``, depth-8 cases
     - depth 16
     - ``BENCH FAIL`` from beat 192, the register readout
   * - ``simd_arith``, depth-8 cases
     - depth 16
     - ``BENCH FAIL`` from beat 28
   * - ``mimd``, committed cases
     - depth 8
     - ``BENCH FAIL``, trap raised by the RV32I program

The last three rows show that the depth-8 cases and the depth-8 copy each
differ from the depth-16 ones, so a pass cannot come from the wrong depth.
They were run by hand and are not part of the targets.

``make bench-rf8`` prints::

  bench-rf8: mimd passes
  bench-rf8: simd_arith passes
  bench-rf8: PASS, mimd simd_arith at RF_DEPTH = 8

It takes 36 s, nearly all of it the Verilator build (35 s on 2 threads).
Each simulation takes under 0.1 s.

Without the fix
---------------

``tests/rf8/dr19_entries_above_depth.patch`` puts back the rule from before
the fix. The core places ``x``\ *n* at pair *n*\ [4] and entry *n*\ [3:0], so
writes to ``x8`` to ``x15`` name entries 8 to 15, which do not exist, and
reads of them return entries 0 to 7 of PEs 0 and 1. ``make bench-rf8-fails``
runs ``bench-rf8`` first, then ``mimd`` on the patched copy. It passes only if
that run ends in ``BENCH FAIL`` with a wrong output beat as its first error
and no watchdog expiry::

  BENCH ERROR at cycle 1179 (14562000): lout beat 0: got 000000000082a503 last 0, expected 000001230082a503 last 0
  BENCH ERROR at cycle 1181 (14587000): lout beat 1: got 000000000082a503 last 0, expected 000001240082a503 last 0
  bench-rf8-fails: mimd without the DR-19 fix fails on its results, as expected

Beat 0 holds word 0x340 of each quad's data SRAM. ``a0`` (``x10``) was
written and stored nine instructions later, after its write had been lost.
The whole target takes 71 s.

Both targets were also run on a scratch copy of the project. With the patch
applied to its RTL, ``bench-rf8`` printed ``bench-rf8: FAIL at RF_DEPTH = 8:
mimd`` and exited non-zero. With a patch that leaves the RTL unchanged,
``bench-rf8-fails`` reported that the fault was not seen and exited non-zero.

Other checks at depth 8
-----------------------

Verilator lint (``-Wall``) of ``vpu_top`` gives the same 18 warnings at
depth 8 as at 16, all in the SRAM and clock-gate models or on unused
package constants. Yosys (``read_slang``, coarse synthesis of ``vpu_quad``)
elaborates the depth-8 copy, and ``check`` finds no problems. The quad has 36
clock gates against 68 at depth 16, 8 entries fewer in each of its four PEs.

Not checked
-----------

The other ten bench runs were not run at depth 8, and their cases were not
checked in the model at that depth. The depth-8 quad has not been through
the flow, gate-level simulation or the sign-off checks. The sign-off bench
still runs at depth 16 only.
