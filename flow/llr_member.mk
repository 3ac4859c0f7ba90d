# Partition settings

# Synthesis
BLACK_BOXES :=

# Floorplan
FLOORPLAN_SCRIPT := flow/floorplan_member.py
# 34% on a core 233.28 um wide, against the plan's 53% on the RAM row's width. At 53% the routed partition (run R11)
# overflowed on its vertical layers, and routability-driven placement used 85% of the free area. At 43% on 181.44 um,
# the global route after placement still overflowed 7,446 times on M3 and M5 (75% and 58% used, M4 and M6 38% and 11%),
# all in the band across the middle that every wire between the member pins in the south and the spine pins in the
# north crosses. A wider core gives that band more vertical tracks; the RAM columns need 270 um of height.
export UTILIZATION := 0.34
export CORE_WIDTH := 233.28
export MACRO_LAYOUT := columns
export MACRO_CHANNEL := 8.0
export SOUTH_BAND_SHARE := 0.42
export CORE_MARGIN := 2.16
export PIN_LAYERS := M5 M3

# Power grid
GRID_SCRIPT := flow/pdn_member.tcl

# Placement
export PLACE_DENSITY := 0.55
export GPL_ROUTABILITY := 1
export TOP_ROUTING_LAYER := M6
# Half of M2 withheld at global route: run R12's first routing pass left most of its violations on M2, the layer of
# the cells' pin access, while M4 and M6 were 29% and 12% used.
export GR_ADJUST_M2 := 0.5
export SCAN_CHAINS := clk:0:4

# Repair on the routed partition (flow/eco.tcl)
# Port registers more than PORT_SKEW_PS before their mean clock arrival get a buffer of their own. Hold is repaired
# with a margin for flat timing, where hold inside a block came out 4 to 6 ps worse than alone.
ECO := 1
export PORT_SKEW_PS := 30
export PORT_SKEW_BUFFER := BUFx12_ASAP7_75t_L
export ECO_HOLD_MARGIN := 35
export CLOCK_LEAF_REACH_UM := 70
# One pass, since each takes over an hour to route again. Its hold repair sees the new clock buffers' wires only as
# estimates, which after one pass at a 15 ps margin left hold misses of up to 18 ps in run R22 and 12 ps in run R25,
# so the margin is 35 ps.
ECO_PASSES := 1
