vpu_top: routed database, antenna ECO, finish
============================================

The top of top_route_3.rst had been placed against the views of an earlier
quad (quad_route_2.rst): its pins stood up to 90 um away from those of the
routed quad of quad_route_3.rst. This run rebuilds the top from synthesis
against the routed quad's LEF (``make vpu_top-cts``, 17.6 minutes on 8
threads), then routes with the changes below (commits 803c289 and c0f3363,
six threads for routing).

Antennas
--------

The first detailed route (top_route_3.rst) had left 1,353 nets over the
antenna limit, against 1,196 inputs of the quads and SRAMs, whose views
carry only the 0.06 um2 gate area that the flow adds to each input. Each
macro input now gets one sky130_fd_sc_hd__diode_2 before global routing
(flow/vpu_top/diodes.tcl, 1,176 connected inputs; legalisation moved them
5 um on average, at most 106 um).

Two routes were started from the same clock-tree database:

- **A** with the stock repair after global routing on. With the macro diodes
  it still found 1,135 nets over the limit, put 595 jumpers on 555 of them
  and 1,854 diodes on the rest; legalisation of the diodes moved 16,701
  cells, and the incremental global route that followed had not ended after
  35 minutes. It was stopped.
- **B** with both stock repairs off. Global route: 666 units of overflow
  after ten iterations (met1 96, met2 351, met3 128, met4 91), 4.89 m of
  wire, 7.7 minutes for the router. Detailed route: 10,707 violations after
  the first pass, 0 after 33 passes, 5,297 s (1 h 28 min) on six
  threads, against 2 h 30 min for top_route_3.rst. Its antenna check:
  1,046 nets (1,093 pins) over the limit.

B is the top of this pass, and the committed configuration (both stock
repairs off, ``TOP_MACRO_DIODES``) is B's.

ECO on the routed database
--------------------------

flow/common/eco.tcl, with the routed wires' own extraction (OpenRCX, both
corners, under a minute):

.. list-table::
   :header-rows: 1

   * - View
     - setup, slow
     - hold, slow
     - hold, fast
     - slew
     - load
   * - routed, before the ECO (flow SDC mode)
     - -2.901
     - -0.421
     - -0.095
     - 1,379
     - 10

**Full repair.** repair_design (20% margins) inserted 756 buffers and
resized 791 cells on 1,180 nets; repair_timing then took setup to -0.828 ns
(17 endpoints, into ``u_issue.quad_op_data``) and hold to +0.051 ns.
5,337 nets lost their wires. The first detailed route stopped on guides
that led to pins the nets no longer had (DRT-0218, 48 nets split by
buffers); with new guides along a spanning tree of each changed net's pins
the router started, but its first pass stood at 125,000 to 127,000
violations at 40% (with the tree's legs on every layer, and again on the
layers of their own direction only), against 10,707 for the whole first
route. The guides take no account of congestion, which the global router's
do, so the full repair needs the incremental global route of the stock
flow; it was stopped, and the top's ECO repairs antennas only
(``TOP_ECO_REPAIR = 0``).

**Antenna ECO.** With ``ECO_REPAIR = 0`` the ECO goes straight to its
antenna round: every placed cell locked, repair_antennas put 2,411 diodes on
the 1,046 nets, and the detailed router then stopped during pin access on a
pin without access point (DRT-1231, ``u_issue.quad_op_data[22]`` RESET_B,
presumably beside a new diode). A second try with the diodes padded by a site
crashed the legaliser inside repair_antennas (segmentation fault in
``dpl::PlacementDRC::checkPadding``). The top of this pass therefore has no
antenna repair beyond the 1,176 macro-input diodes; the committed finish
takes the routed database without the ECO.

Finish
------

``make vpu_top-finish-only`` (the flow's fill, final report and GDS steps on
the routed database; 4 minutes): the final report's power check finds all
shapes of VDD and VSS connected; its own timing view reads -1.84 ns setup
(TNS -30.01 ns, flow SDC mode). The GDS merges the quad of quad_route_4.rst
(ECO e2). doc/images/vpu_top_routed.png is the final report's routing
picture (reduced to 1,000 pixels and 64 colours with ImageMagick).

Sign-off
--------

RESULT_SIGNOFF

Flat timing on the routed levels
--------------------------------

``make flat-timing`` on the sign-off outputs of both levels (sign-off's
netlists and extracted SPEF, each quad read by instance; 4.5 minutes). The
script had required both SPEF files to use the same hierarchy divider; the
sign-off writes the quad's with ``|``, so quad names are now translated into
the top's divider when the boundary nets are joined (73d2188).

.. list-table::
   :header-rows: 1

   * - Context
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
   * - inside each quad (u_quad0 to u_quad3)
     - +0.092
     - +0.067
   * - ring hops between neighbouring quads
     - +4.514 or more
     - +0.661 or more
   * - quad to top
     - **-1.403** (``u_quad3/u_core/buffer_q[1][7]`` to ``scan_out[1]``)
     - +0.052
   * - top to quad
     - +0.419
     - **-1.043** (``scan_in[1]`` to a quad SCD pin)

1,084 nets were joined across the quad boundaries; 12 boundary pins (unread
``ctl_circuit`` bits) keep the top's SPEF alone. Clock insertion at most
5.500 ns (limit 6.0) at the slow corner and ring-register skew at most
0.129 ns (limit 0.6). Inside the quads the flat run finds +0.092 ns where the
quad's own sign-off finds -0.277 ns: in the top's netlist the ``quad_id``
pins are driven by tie cells (sky130_fd_sc_hd__conb_1), and the strap paths
are not among the worst paths of the flat run. The two scan misses
stand in ``signoff/pending`` (flat_timing_setup, flat_timing_hold).
