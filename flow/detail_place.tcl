# Repair and detailed placement

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Placement settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner, then legalize again
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT)
