# vpu_top after resizing

# Long wires
# Placement parasitics understate the long wires in the channels and along
# the crossings. After routing, the inputs of crossing repeaters, each at the
# end of a wire of about 1.1 mm across the south strip, saw 1.2 to 1.3 ns
# against 0.75 at the slow corner, where the repair above had left them under
# 0.6 ns by its estimate. Every wire over 700 um now gets a repeater.
repair_design -max_wire_length 700 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -match_cell_footprint

source $::env(TOP_FLOW)/connect.tcl
