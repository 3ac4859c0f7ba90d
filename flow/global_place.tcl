# Global placement

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Placement settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# Place for timing at the slow corner
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GLOBAL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
global_connect
report_design_area
write_db $::env(OUTPUT)
