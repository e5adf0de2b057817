# vpu_quad power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, straps and block pins on met4
# met5 is left to the top, which crosses the quads with its own straps and connects
# to these in a macro grid.
define_pdn_grid -name quad -voltage_domains CORE -pins met4
add_pdn_stripe -grid quad -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid quad -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid quad -layers {met1 met4}
