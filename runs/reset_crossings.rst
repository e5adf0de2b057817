Register port reset crossings
=============================

The register port has two reset domains on ``clk``. The set-up registers,
``RING_CIRCUIT`` and ``HALT`` are cleared by the core reset, while the request
synchronizer, ``clk_ack`` and ``clk_rdata`` are cleared by the host reset
through its own synchronizer. Both resets assert asynchronously.

Cause
-----

The access was decided combinationally, with
``access = clk_request && !clk_ack && rst_n`` and ``write = access && held_we``.
A host reset cleared ``clk_request`` and ``clk_ack`` at once, so the register
file's write enable could fall inside the setup window of the set-up
registers. A host write of ``LIN_BASE`` cut this way could leave a value
that nobody wrote. Where the reset net reached ``clk_ack`` before
``clk_request``, ``access`` pulsed high after a finished access and could write
``HALT`` a second time. In the other direction ``rst_n`` and the registers
behind ``read_value`` fed the D inputs of ``clk_ack`` and ``clk_rdata``, so a
core reset at the edge of a pending read could acknowledge a mix of old and
cleared bits. The sign-off bench cannot see any of this, because a two-state
simulation has no setup window.

Mend
----

The access is now run by four registers without reset. ``access`` is set for
one cycle when a new request is seen and is the write enable, ``read_sample``
takes the read value at the same edge, ``done`` is ``access`` one edge later
gated by ``rst_n``, and ``served`` holds off a new access until the request
falls. ``clk_ack`` and ``clk_rdata`` load from ``done`` and ``read_sample``.
Neither reset clears these four, so the write enable and the acknowledge's
inputs change only at ``clk`` edges. A reset that lands on their own edge can
leave them either way, which gives a whole access or none, and a read sample
taken during a core reset is never acknowledged because ``done`` sees the
reset one edge later. The access is then done again once the core has left
reset. We also made the host-side ``host_request`` clear at the first
``host_clk`` edge of a host reset. Cleared at once, it let ``take`` rise
between edges and reload the held registers, which a cut access still reads
for one more ``clk`` cycle.

The acknowledge now comes two ``clk`` cycles later. In a unit simulation of
six reads, ``cfg_ack`` followed ``cfg_req`` by 166 to 239 ns against 156 to
189 ns before. The interface specification gives the new range.

The ID read of the ``reset_core`` run had its core reset timed to the old
latency. With the new one the reset came before the acknowledge, and the
fault ``dr6_handshake_core_reset`` no longer failed the bench. We moved the
reset from input beat ``long_line + 10`` to ``long_line + 13``, inside the
window of beats 12 to 15 in which it fails. ``dr6_access_in_core_reset`` now
removes ``rst_n`` from ``done``.

Check
-----

``make reset-crossings`` simulates two copies of ``vpu_cfg_port`` with Icarus.
Each trial asserts one reset 0.05 ns before a ``clk`` edge in copy 0 and
0.05 ns after it in copy 1, then compares the registers of the other reset
domain right after the edge. In host reset trials the reset reaches
``clk_ack`` 0.3 ns before the rest, and the host changes its write data as it
resets. Every trial also fails if ``write`` changes anywhere but at a ``clk``
edge, and checks the outcome (``LIN_BASE`` old or new, ``HALT`` set once, a
``LIN_COUNT`` read returns a value the counter held). There are three accesses
(``LIN_BASE`` write, ``HALT`` write, ``LIN_COUNT`` read) for each reset, at 32
edges from the request and 20 phases of ``host_clk``. ``make
reset-crossings-fails`` runs the same bench on the port from before the mend
(``tests/faults/cfg_reset_crossings.patch``). A seventh group of 960 trials
(see Open) brings both runs to 4800 trials, and the old port now reads
``FAIL, 1590 of 4800``.

.. code-block:: text

   rdc: host reset, LIN_BASE write, edge 3, phase 0: copy 1: write enable changed between clk edges at 1250112.798 ns
   rdc: core reset, LIN_COUNT read, edge 4, phase 0: clk_ack 0 or 1
   rdc: FAIL, 630 of 3840 trials
   reset-crossings-fails: the port from before the mend fails in all three cases, as expected

.. list-table:: Failed trials of 640 in each group
   :header-rows: 1

   * - Group
     - Before the mend
     - After
   * - Host reset, ``LIN_BASE`` write
     - 263
     - 0
   * - Host reset, ``HALT`` write
     - 263
     - 0
   * - Host reset, ``LIN_COUNT`` read
     - 0
     - 0
   * - Core reset, ``LIN_BASE`` write
     - 41
     - 0
   * - Core reset, ``HALT`` write
     - 41
     - 0
   * - Core reset, ``LIN_COUNT`` read
     - 22
     - 0

``make reset-domains`` lists the same crossings from the structure of the
whole top. Yosys reads the RTL, flattens it and writes JSON, and
``scripts/rdc_list.py`` gives each register the reset domain of the
synchronizer behind its asynchronous reset. It then follows every D input and
load enable back through logic to registers and fails where a register of
one domain reaches the other reset or its registers. A register without reset
ends the search, because it changes only at its clock edge. On the port from
before the mend (``make reset-domains-fails``) it lists both groups of the
fault:

.. code-block:: text

   rdc_list: 8 registers of the core reset take a D input or enable from the host reset
   rdc_list:   lin_base from u_cfg_port.clk_ack, u_cfg_port.clk_request
   rdc_list: 2 registers of the host reset take a D input or enable from the core reset
   rdc_list:   u_cfg_port.clk_ack from u_core_reset.stage2
   rdc_list:   u_cfg_port.clk_rdata from halt, lin_base, lin_count, lin_released and more
   rdc_list: FAIL, 970 register cells, 10 crossing

On the mended RTL it reads ``registers by reset: core 364, host 8, no 602``
and ``PASS, 974 register cells, 0 crossing``, so no other path of this kind
is left in the top.

Sign-off of the function, on the mended RTL and the regenerated
``reset_core`` case:

.. code-block:: text

   signoff run signoff/vpu_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/cfg_fn
   PASS  bench        16 of 16 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 317 s
   SIGNOFF PARTIAL vpu_top (not signed off): 5 passed

The fault list, which takes each DR fix out again, passes with the rewritten
``dr6_access_in_core_reset`` and the moved reset of ``reset_core``:

.. code-block:: text

   signoff run signoff/vpu_top.toml --only faults -j 3 --out build/signoff/cfg_faults
   PASS  faults       11 of 11 items passed, 147 s

``make fourstate fourstate-fails`` passes as before (61 samples of 10 control
outputs, none X or Z), and so do ``make bench-review bench-review-fails`` and
``make bench-rf8-fails``.

Open
----

The change of ``host_request`` is shown only by the seventh group, in which a
core reset holds a ``LIN_BASE`` write back so that its completing access can
fall anywhere in a ``host_clk`` cycle, and a host reset with a new request cuts
that access. A port whose request clears at once fails 180 of those 960 trials
and no others (``make reset-crossings-request-fails``), but a direct access
still shows nothing. With ideal clocks the reload of the held registers comes
one ``host_clk`` period after the take, and the write lands at most four
``clk`` periods (49.4 ns) after it. The margin of 0.6 ns is lost when the
request synchronizer settles a cycle late, which a two-state simulation does
not model. The listing does not judge the held registers either, since they
have no reset. The crossing and gate-level checks of sign-off need a
synthesised netlist and were not run here.
