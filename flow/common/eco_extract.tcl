# Parasitics of a routed database for the ECO (flow/common/eco.tcl), as
# sign-off takes them: max RC at the slow corner, min RC at the fast one.
# Extraction runs in a session of its own, because it rewrites the routed
# wires in a form that the detailed router then rejects (DRT-1010,
# non-orthogonal wire) when it routes in the same session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}
