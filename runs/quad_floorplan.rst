vpu_quad: outline from the first synthesis
==========================================

The quad's core is sized at 50% utilization from the cell area of the first
full synthesis, with a height of twice the width (``CORE_UTILIZATION = 50``,
``CORE_ASPECT_RATIO = 2``, ``CORE_MARGIN = 2``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis (typical Liberty)
     - 31,850
   * - Cell area after synthesis
     - 186,274 um2
   * - Core area at 50%
     - 371,643 um2
   * - Core
     - 431.0 x 862.2 um
   * - Die, with the 2 um margin snapped to the rows
     - 435.6 x 867.1 um

The plan's estimate was about 400 x 800 um for 16,000 cells of 10 um2. The
real netlist has twice the cells at about 5.8 um2 each, and 16% more area, so
the quad grows by 9% in each direction. The 2x2 quad group at the top is then
about 871 x 1,734 um before its central channels.

The flow then adds to the cells (floorplan log and ``make check-floorplan-quad``):

.. list-table::
   :header-rows: 1

   * - Step
     - Design area (um2)
     - Utilization
   * - Synthesis
     - 186,525
     - 50%
   * - Scan flops (2,267, of which 677 with enable)
     - 202,653
     - 55%
   * - Taps, port buffers, repair
     - 214,454
     - 58%

Pins are by edge in the quad's own N orientation (flow/vpu_quad/pins.tcl):
ring A on the north edge, ring B on the east edge, ``clk`` on the north edge
10 um from the north-east corner, and every other port on the west edge. The
grid has met1 rails and met4 straps of 1.6 um at a pitch of 27.14 um, which
are the block's supply pins. The top joins them from met5.
