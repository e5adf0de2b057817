vpu_quad: rebuilt on the revised budgets, detailed route stalled
================================================================

The quad was rebuilt from an empty build folder (``make quad-final``, eight
threads) on the present recipe at 42% (runs/quad_recipes.rst), with the
revised budgets of the quad constraint set, the diode at every input pin but
``clk`` (flow/vpu_quad/port_diodes.tcl, 180 diodes) and the strap
constraint of the first quad rebuild. Synthesis to the clock tree took about
20 minutes.

Clock tree and global route
---------------------------

``make quad-timing QUAD_TIMING_STAGE=4_cts`` (placement parasitics, the
flow's own timing script, func with the revised budgets):

::

  worst slack max 0.047
  tns max 0.000
  worst slack min 0.050
  depth   7  slack   0.047  g_pe[3].u_pe/ring_out[14]$_DFFE_PP_/Q -> ring_a_out[14]

The LEF and the three Liberty views of this database (``make quad-abstract
QUAD_ABSTRACT_SOURCE=4_cts`` into a folder of their own) are what the top
of top_route_5.rst was built against.

Global routing first failed with 5 units of overflow, all horizontal on met3
in the north-east corner (x 441 to 469 um, y 917 to 945 um), where PE 2's
register file sits at 80% cell density beside the clock root (1,928 um2 of
cells in 2,391 um2). met1 then kept 65% of its tracks instead of 60%, and the
route had no overflow (met1 59.6%, met2 76.6%, met3 27.1%, met4 56.4% of the
derated tracks). The flow's repair left +0.037 ns setup at global route. The
antenna repair (flow/vpu_quad/antennas.tcl) found 298 nets over the ratio,
put 124 + 14 jumpers and 515 + 114 diodes in two rounds and left 10.

Detailed route
--------------

The detailed router did not converge. It fell quickly at first and then
stalled at about 250 violations, each pass taking 6 to 12 minutes with about
two threads busy:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations
     - 27,935
     - 21,182
     - 19,517
     - 6,068
     - 1,830
     - 1,014
     - 843
     - 469
     - 458
     - 369
     - 318
     - 263
     - 258
     - 254

A grid of 20 um windows over the global-route database shows 168 of 1,152
windows with more than 72% of their area in cells, most of them in the
register files of the upper PEs (y 800 to 950 um) and along the east edge
(x 400 to 460 um). The quad that routed in quad_route_3.rst had the same
density setting (0.55) but neither the port diodes nor the extra met1
tracks. We read the stall as the register-file crowding that quad_place_3.rst
found at 0.62, made worse by the met1 tracks that global routing now plans
for and that pin access needs.

Two more global routes from the same clock-tree database let the router
leave congestion, to hand the stall's cause to detailed routing with the
layer settings of the quad that routed in quad_route_3.rst. With met1 at 60%
(met3 at 95%) 5 units were left, and with met1 at 60% and met3 at 85%, the
settings of quad_route_3.rst, 12 units (8 on met3). Both stopped in the
flow's incremental route that follows (after its repair, and after its power
recovery with the repair skipped), which does not take the router's
congestion allowance (GRT-0116). Neither reached detailed routing.

What is open
------------

No routed quad, no GDS and no sign-off run exist for this rebuild, so the
quad's sign-off figures are still those of quad_route_4.rst (SIGNOFF OPEN on
the strap path, which the constraint set of this rebuild no longer times in
one cycle). A last placement from the same pins without the port diodes (the
``POST_RESIZE_TCL`` hook given the common connect step on the command line,
on twelve threads) routed globally without overflow, but the flow's
incremental route after its repair stopped on GRT-0232 (congestion too high,
with the hint to give met3 its last 5%). It did not reach detailed routing
either, so the two causes are not yet told apart.

The dense windows also lie along the north and east edges, where
ring A and ring B enter with the port diodes and input buffers that are new
in this rebuild, so a route without the port diodes would tell the two
causes apart. The fix must keep the pins, which are placed before global
placement, where they are, for example with padding or a lower density in
the register files' region alone.

Padding instead of density
--------------------------

One more placement was tried from the same pins (the floorplan and pin
placement of this rebuild reused), with a site of padding on each side of
every cell in global placement and legalisation, and met1 at 60% of its
tracks again. The placer raised its target to a uniform 0.73 (with the
padding) and the clock tree met +0.063 ns setup and +0.012 ns hold
(``make quad-timing``), but global routing got worse with every extra
iteration, from 731 congested tiles after 5 to 1,012 after 25, spread over
the upper half and the east edge. It was stopped there, and neither change
was kept. Spreading the cells evenly lengthens every net, so what the
register files need is relief of their own, not a uniform one.
