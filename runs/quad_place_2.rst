vpu_quad: supplies and setup repair at placement
================================================

The CI flow check (``make ci-quad``) failed on the globally placed quad::

  flow check supplies: FAIL (7340)
    u_core/place1804/VGND is unconnected
    u_core/place1804/VNB is unconnected
    ...

The timing-driven global placement inserts buffers (``place*``), and the
stock flow does not run ``global_connect`` after it, so their supply pins
stayed off VDD and VSS. The resizer and the detailed placer add cells too.
flow/common/connect.tcl now runs ``global_connect`` after global placement and
resizing, and the placement repair below ends with it. The same check then
passes on 3_3_place_gp.odb, and on 3_place.odb with the full grid trace.
The rebuilt 3_5_place_dp.odb had the same checksum as the run before
(``d133abf205b4ab665111``), so the run repeats exactly with 8 threads.

Placed timing was still 0.86 ns short on the ring outputs (see the first
placements). The stock placement repairs only slew and load, and setup repair
waits for the clock tree. ORFS's optional ``3_6_place_repair_timing`` step
(``repair_timing -repair_tns 100`` on the placed database) gave::

      final |       0 |      83 |        3 |      1 |     8 |    +0.1% |   -0.031 |      -13.0 |       -0.0 |      2 | ring_a_out[5]

and ``make quad-timing QUAD_TIMING_STAGE=3_6_place_repair_timing``::

  worst slack max -0.041
  tns max -0.074
  depth  13  slack  -0.041  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_a_out[5]

Because the clock tree step reads 3_place.odb, the repair now runs inside
detailed placement (flow/vpu_quad/place_repair.tcl, setup only, since clocks
are still ideal there). It stops a little earlier than the stock step,
because of the 0.05 ns setup margin that the flow gives it::

  worst slack max -0.141
  tns max -0.733
  depth  13  slack  -0.141  u_ring/u_up/count_q[2]$_DFF_PN0_/Q -> ring_a_out[11]
  depth  35  slack   0.025  u_control/alu_opcode[2]$_DFFE_PP_/Q -> u_core/write_data[16]$_DFFE_PP_/D

That is inside the placement target of -0.62 ns (5% of the period). The
clock tree step, with the SDC read again after the tree and repair in
flow/vpu_quad/cts.tcl, ended at -0.102 ns setup and +0.052 ns hold. Its hold
repair also reached the shift paths (last endpoint
``g_pe[3].u_pe/u_register_file/g_entry[10].value[6]$_DFF_P_/SCD``), since the
flow leaves ``scan_en`` free.

The ring outputs stay the worst paths: 13 cells from the channel's count
register to ``ring_a_out``. A register nearer the pin would give them back
most of the 3.97 ns that the 8.0 ns budget leaves.

.. list-table::
   :header-rows: 1

   * - Placed database
     - WNS (ns)
     - TNS (ns)
     - Unconnected supply pins at global placement
     - Area (um2)
   * - 3_place, no repair
     - -0.861
     - -12.596
     - 7,340
     - 215,573
   * - 3_6_place_repair_timing
     - -0.041
     - -0.074
     - 0
     - 215,716
   * - 3_place, repair in detailed placement
     - -0.141
     - -0.733
     - 0
     - 215,672
