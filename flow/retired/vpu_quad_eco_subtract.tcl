# vpu_quad ECO edit: a repeater at the ALU subtract register
#
# u_control/alu_subtract is broadcast to the ALUs of all four PEs through a
# buffer tree that spans the quad. Its sedfxbp_2 drove three tree buffers
# 30 to 40 um away (35 fF), and its clock to Q of 1.28 to 1.31 ns at the
# slow corner started the five paths that sign-off read at -0.141 ns after
# the third round (runs/make_signoff_9.rst). A buf_8 beside the register now
# takes those three loads. Moving the register's clock pin up the tree was
# tried first: from the leaf's driving net it met setup but arrived 0.37 ns
# before the mean of the port registers, with 232 ps of slew at tt, and
# through a clkbuf_4 of its own it gained only 0.06 ns.
set eco_subtract_name {u_control/alu_subtract$_DFFE_PP_}
set eco_subtract_block [ord::get_db_block]
set eco_subtract_register [$eco_subtract_block findInst $eco_subtract_name]
if {$eco_subtract_register eq "NULL"} {
  error "eco_subtract.tcl: no instance $eco_subtract_name"
}
set eco_subtract_output [[$eco_subtract_register findITerm Q] getNet]
set eco_subtract_loads {}
foreach iterm [$eco_subtract_output getITerms] {
  if {[$iterm isInputSignal]} {
    lappend eco_subtract_loads $iterm
  }
}
if {[llength $eco_subtract_loads] == 0 || [llength [$eco_subtract_output getBTerms]] != 0} {
  error "eco_subtract.tcl: [$eco_subtract_output getName] has [llength $eco_subtract_loads] loads and [llength [$eco_subtract_output getBTerms]] ports"
}
set eco_subtract_net [odb::dbNet_create $eco_subtract_block alu_subtract_repeated]
set eco_subtract_buffer [odb::dbInst_create $eco_subtract_block \
  [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] alu_subtract_repeater]
lassign [$eco_subtract_register getLocation] x y
$eco_subtract_buffer setLocation $x $y
$eco_subtract_buffer setPlacementStatus PLACED
foreach iterm $eco_subtract_loads {
  $iterm disconnect
  $iterm connect $eco_subtract_net
}
[$eco_subtract_buffer findITerm A] connect $eco_subtract_output
[$eco_subtract_buffer findITerm X] connect $eco_subtract_net
puts "eco_subtract.tcl: [llength $eco_subtract_loads] loads of [$eco_subtract_output getName] moved to a buf_8"
