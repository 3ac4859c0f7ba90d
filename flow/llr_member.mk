# Partition settings

# Synthesis
BLACK_BOXES :=

# Floorplan
FLOORPLAN_SCRIPT := flow/floorplan_member.py
export UTILIZATION := 0.53
export MACRO_LAYOUT := columns
export MACRO_CHANNEL := 8.0
export SOUTH_BAND_SHARE := 0.42
export CORE_MARGIN := 2.16
export PIN_LAYERS := M5 M3

# Power grid
GRID_SCRIPT := flow/pdn_member.tcl

# Placement
export PLACE_DENSITY := 0.60
export GPL_ROUTABILITY := 1
export TOP_ROUTING_LAYER := M6
export SCAN_CHAINS := clk:0:4
