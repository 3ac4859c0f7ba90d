# Repair and detailed placement

source flow/load.tcl
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Placement settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -placement

# Take the hub's keep-out off
# It holds the hub's logic out of the band under the hub for global placement only. Repair then buffers the wires
# that cross the band, and legalization failed on 2,735 of those buffers with the blockage still there (run R16).
if {[info exists ::env(HUB_KEEPOUT)]} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
source flow/partition_feeds.tcl
remove_feed_buffers $::env(BLACK_BOXES)
# Hold the partitions' pins to the kit's slew limit and split long wires, where the level asks
# The partitions' timing models give their pins no slew limit, so repair left the top's nets to them unbuffered:
# in run R18 one buffer drove rls_next[0] 825 um to four partitions, 1.7 ns of wire delay.
set wire_limit {}
if {[info exists ::env(MAX_WIRE_UM)]} {
  set_max_transition 320 [current_design]
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_UM)]
}
repair_design {*}$wire_limit
global_connect

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner, then legalize again
# Thousands of endpoints fail by more than sizing can recover, so the repair is bounded: 1,000 passes on the worst
# endpoint, then one on each of the worst 5% of the others.
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_iterations 1000 -repair_tns 5
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report
source flow/report.tcl
write_db $::env(OUTPUT)
