# Global route

source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Take the buffers off the partition feeds
source flow/partition_feeds.tcl
remove_feed_buffers $::env(BLACK_BOXES)

# Routing settings
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# Runs R08 and R09 did not clear the partition's overflow in 6 to 41 extra iterations, at 3 to 4 minutes each, with
# 0.25 or 0.15 of each layer held back. So 0.15 is held back, the extra iterations stop at 5, and what overflow
# remains is reported and left to the detailed router.
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(GR_ADJUST)
# M2 also carries the cells' pin access, which the global router does not count. Run R12's first detailed-routing
# pass left 52,269 violations, most of them on M2 (17,346 end-of-line keep-outs and 5,354 shorts), while the global
# route used 40% of M2 against 29% of M4 and 12% of M6. GR_ADJUST_M2 withholds more of M2, to move horizontal wires up.
set_global_routing_layer_adjustment M2 $::env(GR_ADJUST_M2)

# Repair slew and capacitance ahead of the route, where asked
# On global-routing parasitics each new repeater reroutes its net and scans every gcell for overflow, which on the
# top's 3.5 million gcells ran for an hour without an end. Repaired on placement parasitics between the route and an
# incremental one, the top crashed in legalization (GRT's callback on a repeater's new net, run R16). So the top
# repairs on placement parasitics before it is routed.
set wire_limit {}
if {[info exists ::env(MAX_WIRE_UM)]} {
  set_max_transition 320 [current_design]
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_UM)]
}
if {$::env(GROUTE_REPAIR_AHEAD)} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
  detailed_placement
}

# Route
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $::env(OUT_DIR)/9_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/report.tcl

# Repair slew and capacitance on the routed wires, then legalize and reroute what moved
# Slews grow from global routes to extracted wires: run R14's sign-off found 1,837 pins over the 0.32 ns limit at SS
# after this repair, most of them by up to 15%, so the repair aims 20% below the limit.
if {!$::env(GROUTE_REPAIR_AHEAD)} {
  repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Repair setup, then hold, on the routed wires
# Setup repair took 40 minutes at the clock tree stage, so here it works on the worst endpoint only, for 300 passes.
# The top skips this repair: its misses are the register bus and the tree's balance against the partitions, which
# repair cannot close, and its hold repair at the clock tree stage ran for hours (run R09).
if {$::env(GROUTE_REPAIR)} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -max_iterations 300 -repair_tns 0
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/9_congestion_repaired.rpt
}

# Report, then check antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode cell. In run R09 the routes were gone after
# repair_antennas and check_antennas (EST-0005 at the report that followed), so the stage reports first, only checks
# antennas, and saves last.
global_connect
check_placement -verbose
estimate_parasitics -global_routing
source flow/report.tcl
check_antennas
write_db $::env(OUTPUT)
