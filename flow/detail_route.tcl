# Fill and detailed route

source flow/load.tcl

# Fill the rows ahead of routing, so that the router sees every cell
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route
# The passes are bounded, so that a level that still has overflow after global routing ends with its violations
# reported instead of running on for hours.
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route -output_drc $::env(OUT_DIR)/10_route_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
check_antennas
report_design_area
write_db $::env(OUTPUT)
