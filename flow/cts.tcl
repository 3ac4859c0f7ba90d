# Clock tree

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Tree settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Build the tree
source flow/clock_tree.tcl

# Restitch the chains by clock branch
source flow/scan_reorder.tcl

# Time the built tree
# The SDC counts port budgets from the registers' mean clock arrival once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report.tcl

# Balance the register tree's mean arrival against the partitions' registers, where the level holds partitions
if {[llength $::env(BLOCK_SLOW_LIBS)]} {
  source flow/balance_blocks.tcl
  balance_blocks $::env(BLOCK_SLOW_LIBS) $::env(CLOCK_BUFFER)
}

# Keep the member lanes as wires, with no buffer of placement or of the repairs below (flow/feed_nets.tcl)
source flow/partition_feeds.tcl
source flow/feed_nets.tcl
remove_feed_buffers $::env(BLACK_BOXES)
hold_feed_nets $::env(BLACK_BOXES)

# Repair slew and capacitance, since the tree builder clones clock gates onto their enable nets
set wire_limit {}
if {[info exists ::env(MAX_WIRE_UM)]} {
  set_max_transition 320 [current_design]
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_UM)]
}
repair_design {*}$wire_limit

# Repair setup, then hold at both corners with a margin for flat timing at the top
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_iterations $::env(SETUP_PASSES) -repair_tns $::env(SETUP_TNS_PCT)
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report
source flow/report.tcl
write_db $::env(OUTPUT)
