# Partition settings that size the floorplan below the 53% utilization target and are otherwise right
# Read by tests/check_floorplan.py with the empty pending list tests/cases/pending_none, so that the miss is not open.

# Floorplan
FLOORPLAN_SCRIPT := flow/floorplan_member.py
export UTILIZATION := 0.43
export MACRO_LAYOUT := columns
export CORE_MARGIN := 2.16
export PIN_LAYERS := M5 M3

# Placement
export TOP_ROUTING_LAYER := M6
export SCAN_CHAINS := clk:0:4
