vpu_quad: port buffers
======================

After the setup repair at placement, the worst ring output paths still ended
in a 0.5 ns cell at the pin::

     1    0.074    0.087    0.336    3.604 v place2007/X (sky130_fd_sc_hd__buf_12)
     1    0.023    0.169    0.512    4.116 v output314/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
                           -8.000    3.975   output external delay
                                    -0.141   slack (VIOLATED)

The globally placed database showed that ``buffer_ports`` had chosen
``sky130_fd_sc_hd__clkdlybuf4s15_1``, a delay buffer, for all 328 port
buffers. ``BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4`` now
names the cell, and placement was run again from global placement.

.. list-table::
   :header-rows: 1

   * - Port buffers
     - WNS (ns)
     - TNS (ns)
     - Hold WNS, ideal clocks (ns)
     - Area (um2)
     - Utilization
   * - ``clkdlybuf4s15_1``
     - -0.141
     - -0.733
     - -0.188
     - 215,672
     - 58.0%
   * - ``buf_4``
     - -0.019
     - -0.020
     - -0.204
     - 214,454
     - 57.7%

The worst paths are still the ring outputs, now at the limit::

  depth  13  slack  -0.019  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_a_out[11]
  depth  13  slack  -0.000  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_b_out[11]
  depth  15  slack   0.011  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_a_out[10]

The count register itself is a scan flop with reset (``sdfrbp_2``, 0.85 ns
from clock to Q at the slow corner), so these paths have no margin left for
routing. Sign-off's early run on this database gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing in both modes.

The clock tree step on this database (SDC read again after the tree, then
repair) ended at -0.005 ns setup and +0.030 ns hold by ``make quad-timing
QUAD_TIMING_STAGE=4_cts``, with 226,332 um2 of cells (61%). Routing has not
been run.
