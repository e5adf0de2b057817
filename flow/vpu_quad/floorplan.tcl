# vpu_quad floorplan additions

# Scan flops
# The flops are swapped here, before the grid, so that placement and every later
# timing report already carry the scan multiplexer. Chains are stitched at placement.
scan_replace

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "vpu_quad: $scan_flops scan flops"
report_design_area
