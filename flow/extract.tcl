# Parasitics of a routed database

source flow/load.tcl
source flow/rename_nets.tcl

# Extract in a session of its own, since extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
