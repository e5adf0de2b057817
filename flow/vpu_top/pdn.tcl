# vpu_top power grid

# Supplies
# The SRAMs bring vccd1 and vssd1, the quads their own VDD and VSS straps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on met1, straps on met4 in the channels and on met5 across the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAMs
# Their supply ring has met4 sides, which the met5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
  -halo {4 4 4 4} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Quads
define_pdn_grid -name quad -voltage_domains CORE -macro -cells vpu_quad \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid quad -layers {met4 met5}
