# Copy of a vpu_top database with u_quad1's chain 1 and chain 2 inputs crossed

read_db $::env(SCAN_DB)
set quad [[ord::get_db_block] findInst u_quad1]
set first [$quad findITerm "scan_in\[1\]"]
set second [$quad findITerm "scan_in\[2\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swap_quad_pins: u_quad1/scan_in\[1\] on [$second_net getName], u_quad1/scan_in\[2\] on [$first_net getName]"
write_db $::env(SCAN_SWAPPED_DB)
