# Global placement

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Placement settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# Place for timing at the slow corner, when asked
# Each timing-driven pass repairs and rebuffers the whole netlist, about 25 minutes on the partition while 7,600
# endpoints fail, so the placer makes one pass late, and throws its repairs away after weighting the nets.
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(GR_ADJUST)

set placement_args [list -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)]
if {[info exists ::env(PLACE_OVERFLOW)]} {
  lappend placement_args -overflow $::env(PLACE_OVERFLOW)
}
# Routability-driven placement inflates cells where its trial global route overflows. The partition's wide read
# multiplexers packed into one band, where run R11's detailed routing left most of its violations.
if {$::env(GPL_ROUTABILITY)} {
  lappend placement_args -routability_driven
}
if {$::env(GLOBAL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven -timing_driven_net_reweight_overflow {30} -keep_resize_below_overflow 0
}
# Hold the lane slices' registers over their partitions while the rest is placed, where the level names units
# The slices take the northern half of the spine, and the hub the rest.
set anchored {}
if {[info exists ::env(ANCHOR_UNITS)]} {
  source flow/anchor_units.tcl
  set anchored [anchor_units $::env(ANCHOR_UNITS) 0.5]
}
if {[info exists ::env(HUB_UNITS)]} {
  set outputs [expr {[info exists ::env(HUB_OUTPUTS)] ? $::env(HUB_OUTPUTS) : {}}]
  lappend anchored {*}[anchor_hub $::env(HUB_UNITS) $::env(HUB_WIDTH) 0.5 $::env(HUB_LIFT) $outputs]
}
if {[info exists ::env(HUB_KEEPOUT)]} {
  keep_hub_band $::env(HUB_WIDTH) $::env(HUB_KEEPOUT)
}
global_placement {*}$placement_args
if {[llength $anchored]} {
  release_units $anchored
}
global_connect
report_design_area
write_db $::env(OUTPUT)
