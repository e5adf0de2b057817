# vpu_top outline boxes for the layout picture: die, macros, cells and soft blockages

read_db $::env(TOP_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(TOP_IMAGE_BOXES) w]

proc box_line {kind box} {
  return [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  if {$kind eq "cell" && [info exists ::env(TOP_IMAGE_MACROS_ONLY)]} continue
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
close $out
