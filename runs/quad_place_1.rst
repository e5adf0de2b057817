vpu_quad: first placements
==========================

The first run of the full quad RTL went through detailed placement with the
first budgets (``quad_id`` with the control budget of 4.0 ns). Placed timing
at ss_100C_1v60, 5% derates, 0.37 ns setup uncertainty, clocks still ideal
(``make quad-timing``)::

  worst slack max -2.823
  tns max -95.092
  depth   6  slack  -2.823  quad_id[0] -> ring_a_out[10]
  depth   6  slack  -2.818  quad_id[0] -> ring_a_out[11]
  depth   4  slack  -2.418  quad_id[0] -> ring_a_in_credit

``quad_id`` steers the boundary switch, so it reaches the ring outputs
through six cells. A port-to-port path with 4.0 ns in and the ring's fixed
8.0 ns out leaves nothing for those cells. ``quad_id`` is tied at the top and
never switches, and we now give it 1.0 ns. A budget of 0.0 ns was refused by
the sign-off early run (``quad_id[0], quad_id[1]: [0, 0] ns as written ...
(max above 0)``), so the limit in signoff/vpu_quad.toml is 1.0 ns too.

The same early run showed that only the flops without an enable had been
stitched::

  note: 1354 scan pins have no driver yet, which only an early run allows:
  g_pe[0].u_pe/operand_a[0]$_DFFE_PP_/SCD, ...

``scan_replace`` turns the enable flops (``edfxtp``) into
``sky130_fd_sc_hd__sedfxbp``, which the stitching script did not match. The
pattern is now ``sky130_fd_sc_hd__s*df*``, and all 2,267 flops are on the
four chains (566, 567, 567 and 567 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst hold, ideal clocks (ns)
     - Flops on chains
     - Area (um2)
   * - First budgets
     - -2.823
     - -95.092
     - -0.126
     - 1,590 of 2,267
     - 216,038
   * - ``quad_id`` at 1.0 ns, enable flops stitched
     - -0.861
     - -12.596
     - -0.185
     - 2,267 of 2,267
     - 215,573

The second run also picked up RTL edits made in between, so part of the
change is the RTL's. Its worst paths are all in the ring channel, from the
buffer count register through the read multiplexer and the boundary switch
to the ring outputs::

  depth  13  slack  -0.861  u_ring/u_up/count_q[1]$_DFF_PN0_/Q -> ring_a_out[0]
  depth  12  slack  -0.726  u_ring/u_up/count_q[1]$_DFF_PN0_/Q -> ring_a_out[2]
  depth  14  slack  -0.505  u_ring/u_up/count_q[1]$_DFF_PN0_/Q -> ring_a_out[7]

With the ring's 8.0 ns output budget, a register has 3.97 ns to the pin
(12.345 - 8.0 - 0.37 uncertainty), which 12 to 14 cells at the slow corner
do not meet. The interface asks for ring outputs "from a register through the
boundary switch", so these paths need a register closer to the pin in the
RTL. Hold misses are before the clock tree and are left to the repair after
it.
