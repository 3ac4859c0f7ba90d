# Top-level settings

# Synthesis
BLACK_BOXES := llr_member

# Floorplan
FLOORPLAN_SCRIPT := flow/floorplan_port.py
export PARTITION_CHANNEL := 12.0
export SIDE_MARGIN := 8.64
# A trial global route of the global placement overflowed 124,477 times with the spine 250 um tall and 60,586 with
# it 400 um tall (run R15, review F13)
export SPINE_HEIGHT := 400.0
export CORE_MARGIN := 2.16
export PIN_LAYERS := M5 M3

# Power grid
GRID_SCRIPT := flow/pdn_port.tcl
GRID_INPUTS = $(OUT)/bumps.csv
export BUMP_PITCH := 50.0
export BUMP_ORIGIN := 20.0

# Placement
export PLACE_DENSITY := 0.55
# Cells of the top are padded by 4 sites a side at global placement, and the placer runs on to 5% overflow. The hub's
# logic gathers along its box's edges. Two placements that stopped near 10% overflow after 200 to 240 iterations (run
# R25, and a trial at density 0.25) left it in clusters whose wires need 4.8 and 2.8 times the tracks of a 10 um
# square (make wire-demand), and R25's global route overflowed there. Placements that ran 450 to 600 iterations
# needed at most 1.1 times, and 1.0 with the padding.
export PLACE_PAD := 4
export PLACE_OVERFLOW := 0.05
# The top's movable cells fill about 3% of its core; routability-driven placement oscillated there (run R11)
export GPL_ROUTABILITY := 0
export ANCHOR_UNITS := u_ingress u_egress
export HUB_UNITS := u_xbar u_release u_stamper u_replay
export HUB_WIDTH := 400.0
# The release unit's output registers keep the top's net names. Left free, they settled halfway to the partitions,
# with about 450 ps of wire inside the release loop (run R20, -827.2 ps to rls_gnt_vseq).
export HUB_OUTPUTS := rls_gnt_valid rls_gnt_vc rls_gnt_vseq rls_next route_valid route_bank
# The hub's box starts this share of the spine's height above the partitions' north edge (flow/anchor_units.tcl)
export HUB_LIFT := 0.2
# Height in um of the band under the hub's box that is kept free of cells
export HUB_KEEPOUT := 30.0
export TOP_ROUTING_LAYER := M7
# Longest wire that repair leaves without a repeater (um). Shorter than 151 um, repair warns that the repeaters
# add delay (RSZ-0065, run R19).
export MAX_WIRE_UM := 150
# Spacing of the clock tree's trunk buffers (um, flow/clock_tree.tcl). At 150 um the tree of run R21 gave 268 ps
# more setup slack at SS than the builder's own 46 um, and 129 ps less hold slack.
export CLOCK_BUFFER_UM := 150
export SCAN_CHAINS := clk:32:4 pclk:36:1
