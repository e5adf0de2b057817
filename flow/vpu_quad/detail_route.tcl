# vpu_quad before detailed routing

# Clock nets without their non-default rules
# The tree gives its nets double width and spacing. Where detailed routing
# stalled at 62 violations, 9 were gated entry clocks of the register files
# shorted to the met1 rails. The global-route guides stay as they are.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "vpu_quad: non-default rules taken off $cleared nets"
