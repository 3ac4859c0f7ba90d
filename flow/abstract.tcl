# Partition abstract and timing model, one corner a session

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Build the clock tree in this session only, so that the model's clock pin carries the tree's insertion delay and not
# the unbuffered clock net's (3.4 to 6.6 ns at SS in run R08). The tree's buffers are then legalized, or the abstract's
# obstructions would reach past the outline.
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
source flow/clock_tree.tcl
detailed_placement
set_propagated_clock [all_clocks]

# Drop the port drivers
# write_timing_model counts an input's driving cell into every arc, which would hide hold at the top.
set_drive 0 [all_inputs]
estimate_parasitics -placement

# Write the views
set corner $::env(CORNER)
write_timing_model -library_name llr_member_$corner -cell_name llr_member -scene $corner $::env(VIEW_DIR)/llr_member_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/llr_member.lef
}
