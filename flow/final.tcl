# Final database, netlist, constraints and parasitics

source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
global_connect

source flow/rename_nets.tcl

# Write the database and DEF first, since extraction drops the router's patches
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $::env(OUT_DIR)/final.v
write_sdc -no_timestamp $::env(OUT_DIR)/final.sdc

# Extract parasitics
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set first [lindex $corners 0]
write_spef $::env(OUT_DIR)/final_$first.spef
foreach corner [lrange $corners 1 end] {
  file copy -force $::env(OUT_DIR)/final_$first.spef $::env(OUT_DIR)/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/final_$corner.spef
}

# Report
source flow/report.tcl
