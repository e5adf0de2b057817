vpu_quad: pin placement
=======================

flow/vpu_quad/pins.tcl sets the edge of every port group and keeps each bus
in bit order (``set_io_pin_constraint -group -order``). Two runs on a
stand-in netlist with the quad's ports, made before the quad RTL existed,
stopped in the pin placer.

The first sourced the file both at the end of the floorplan
(``IO_CONSTRAINTS``) and before pin placement::

  [ERROR PPL-0104] Pins  ctl_circuit[0] ctl_circuit[1] ... are assigned to multiple groups.

Pin groups are kept in the database, so the second reading added every group
again. The file is now read once, in ``PRE_IO_PLACEMENT_TCL``.

The second stopped in the default (Hungarian) assignment::

  [INFO PPL-0005] Slots per section         200
  [ERROR PPL-0086] Pin group of size 32 was not assigned.

The placer counted 1,886 slots for 335 pins, so space was not the problem.
The ordered groups of 32 and 64 pins did not fit into its sections of 200
slots next to the other groups of the west edge. With ``PLACE_PINS_ARGS = -annealing`` every group is placed
(I/O HPWL 74,351 um on the stand-in), and it has been used on the quad since.
