vpu_quad: synthesis script
==========================

We synthesized the first full quad RTL twice with ``SYNTH_HIERARCHICAL = 1``
and compared the two through the floorplan step, whose repair gives the first
slack on sky130hd at ss_100C_1v60 (wire-load estimate, before placement).

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Cell area (um2)
     - WNS after floorplan repair (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, no adder map
     - 31,851
     - 186,261
     - -1.281
     - -34.0
     - 36
   * - Stock (ABC speed script, adder map)
     - 14,961
     - 157,871
     - -7.862
     - -243.3
     - 692

The floorplan log of the stock script ends with::

       final |       0 |     114 |        0 |      0 |    69 |    +0.3% |   -7.862 |     -243.3 |    -2307.4 |    692 | u_control/mem0_waddr\[0\]$_DFFE_PP_/DE

and that of the ``-noabc`` script with::

       final |       0 |      66 |        0 |      0 |    26 |    +0.1% |   -1.281 |      -34.0 |      -45.0 |     36 | ring_b_out[10]

The stock script maps the adders and the multiplier into full-adder cells,
and at the slow corner those chains are far too long for 12.345 ns. We keep
``-noabc`` with the area script, as flow/vpu_quad/config.mk now sets.

The price is the cell count. 31,851 cells after synthesis is just under the
quad's ceiling of 32,000, and placement adds port buffers and repair buffers
(32,386 placed cells in the first placement, taps not counted), so the size
check will fail on this netlist. Most of the count is in the four
multipliers (3,381 cells each) and register files (1,643 cells each). This
needs a decision on the RTL side (a smaller multiplier structure, or
``RF_DEPTH``) rather than in the flow. The stock run was stopped after the
floorplan.
