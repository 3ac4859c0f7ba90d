# Top-level settings

# Synthesis
BLACK_BOXES := llr_member

# Floorplan
FLOORPLAN_SCRIPT := flow/floorplan_port.py
export PARTITION_CHANNEL := 12.0
export SIDE_MARGIN := 8.64
export SPINE_HEIGHT := 250.0
export CORE_MARGIN := 2.16
export PIN_LAYERS := M5 M3

# Power grid
GRID_SCRIPT := flow/pdn_port.tcl
GRID_INPUTS = $(OUT)/bumps.csv
export BUMP_PITCH := 50.0
export BUMP_ORIGIN := 20.0

# Placement
export PLACE_DENSITY := 0.55
# The top's movable cells fill about 3% of its core; routability-driven placement oscillated there (run R11)
export GPL_ROUTABILITY := 0
export ANCHOR_UNITS := u_ingress u_egress
export HUB_UNITS := u_xbar u_release u_stamper u_replay
export HUB_WIDTH := 400.0
export TOP_ROUTING_LAYER := M7
export SCAN_CHAINS := clk:32:4 pclk:36:1
