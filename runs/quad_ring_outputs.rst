vpu_quad: ring outputs from registers
=====================================

The placed quad of commit 86e8b02 met the 5% target only after setup repair,
and its worst paths all ended on the ring outputs::

  depth  13  slack  -0.041  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_a_out[5]

The ring ports have 8.0 ns of their 12.345 ns outside the quad, so about
3.97 ns remain for the path from the sending register to the pin. The
channel decided the valid bit and the data source from its credit count,
buffer count and pass-through state in the same cycle, 6 to 7 cells before
the boundary switch. Routing would have added wire on top of that.

The channel now works out the next link word one cycle early and loads it
into an output register, spending the credit when the register loads. Each
``ring_*_out`` bit comes from that register through the mode and link-role
selects only. An arriving word can be delivered or passed on straight from
the input register when the buffer is empty, so the credit loop stays at four
cycles and four credits still carry one word per cycle. The bench, mutants
and faults passed again on the new RTL (12 of 12 runs, top 26 of 30 and 20 of
20, quad 30 of 30 and 19 of 20, faults 9 of 9).

The rebuilt quad (``make quad-cts``, 8 threads), timed with
``make quad-timing`` at ss_100C_1v60 and ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - 3_place, before
     - -0.019
     - -0.020
     - -0.204
     - ``count_q[2]`` to ``ring_a_out[11]``
   * - 3_place, after
     - +0.025
     - 0.000
     - -0.218 (ideal clocks)
     - ``u_control/alu_opcode[4]`` to ``u_core/write_data[28]``, 38 cells
   * - 4_cts, after
     - -0.154
     - -0.266
     - +0.010
     - ``u_core/core_mode`` to ``g_pe[2].u_pe/operand_a[0]``, 21 cells

The ring outputs no longer appear among the worst paths. What is left is the
operand forwarding from the ALU into the next operation's operand register
(37 to 38 cells) and the fanout of the core-mode register, which selects the
operands of all four PEs. Both are in the RTL and are the next candidates if
routing does not close them.
