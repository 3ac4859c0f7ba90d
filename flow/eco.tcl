# Repair on the routed level

source flow/load.tcl
source flow/clone_gates.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set block [ord::get_db_block]

# Read the routed wires' parasitics
# Slews and hold grow from global-route estimates to extracted wires: run R18's partition met the slew limit at global
# route and had 99 pins over it at sign-off, and missed hold on its inputs by 15.6 ps.
source flow/rename_nets.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# Hold the routed cells in place
remove_fillers
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Balance the port registers' clock arrivals, in the first pass only
# Sign-off holds every register on a port path within 48 ps (5% of the period) of their mean arrival at each corner.
# Run R18's partition had 50 of 4,100 port registers up to 54.7 ps early at SS, on short branches of the tree. Each
# leaf net's early port registers get one clock buffer of their own, which adds about 35 ps. A second pass would
# chase the mean that the first one raised: on run R22 it buffered 85 more registers, some of them twice, and the
# hold repair behind them cost 450 ps of setup on input paths.
set first_pass [expr {![info exists ::env(ECO_PASS)] || $::env(ECO_PASS) == 1}]
if {[info exists ::env(PORT_SKEW_PS)] && $first_pass} {
  set port_cells {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] eq "scan_en"} continue
    lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
  foreach port [all_outputs] {
    lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set arrivals [dict create]
  set clock_pins [dict create]
  foreach cell $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [$inst getName] $arrival
      dict set clock_pins [$inst getName] $pin
    }
  }
  set total 0.0
  dict for {inst arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set early [dict create]
  dict for {inst arrival} $arrivals {
    if {$arrival < $mean - $::env(PORT_SKEW_PS)} {
      set net [[[$block findInst $inst] findITerm CLK] getNet]
      dict lappend early [$net getName] [dict get $clock_pins $inst]
    }
  }
  puts [format "Port registers: %d, mean clock arrival %.1f ps, %d early by over %s ps on %d leaf nets" \
    [dict size $arrivals] $mean [llength [concat {*}[dict values $early]]] $::env(PORT_SKEW_PS) [dict size $early]]
  set number 0
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell $::env(PORT_SKEW_BUFFER) -buffer_name port_skew_$number \
      -net_name port_skew_net_$number
    incr number
  }
}

# Split long clock leaves
# In run R22's routed partition two leaf nets of the transmit lane's gated output registers reached 89 and 91 um
# from their buffer (registers at both ends of a 122 um span), and 5 clock pins on them had 86.8 ps of slew at TT
# against sign-off's 60 ps. A leaf net that reaches further than CLOCK_LEAF_REACH_UM from its driver gets a copy of
# the driver, on the same inputs, at the centre of the loads that lie more than half that distance away, and the
# copy drives those loads. A repeater in its place (trial R22c) cleared the slew but made three output registers
# 71 ps late against their mean, over sign-off's port skew limit of 48 ps.
if {[info exists ::env(CLOCK_LEAF_REACH_UM)]} {
  set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set long_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    set longest 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > $reach / 2} {
        lappend far [list $iterm $x $y]
      }
    }
    if {$longest > $reach && [llength $far] < [llength $loads]} {
      lappend long_leaves [list $net $driver $far]
    }
  }
  set number 0
  foreach leaf $long_leaves {
    lassign $leaf net driver far
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] clock_leaf_$number]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block clock_leaf_net_$number]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [::gate_center $far] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
  }
  puts "Clock leaves longer than $::env(CLOCK_LEAF_REACH_UM) um: [llength $long_leaves], drivers copied"
}

# Give the new nets estimated wires
# Run R22's hold repair saw the new clock nets of the port-skew buffers without wires (EST-0027) and left 3 hold
# misses of up to 18 ps that appeared once they were routed. Every net is estimated from placement, and the extracted
# parasitics are then read again over the nets that they cover.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "After the clock buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Size the gates of failing setup paths on the extracted wires
# The routed partition of run R25 missed setup by 248.8 ps at SS in the window compare, 71 ps more than at global
# route, through x1 gates with slews up to 230 ps, and no stage after global route repaired setup.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_gate_cloning -max_iterations 1000 -repair_tns 5
puts "After setup sizing"
report_worst_slack -max -digits 1

# Repair slew, capacitance and hold on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Place the new and resized cells, then free the rest again
dict for {inst master} $locked {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {inst master} $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental -allow_congestion

# Take the wires off every net and route them again along their guides
# Routed incrementally, pins of untouched flip-flops next to the changes lost their access points one after another
# and stopped the router (DRT-1231, in a trial on run R18's partition), also after the nets of every cell beside a new
# one had been cleared. Rerouting every net along the global route's guides avoids that.
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "Cleared the wires of $cleared nets"

# Fill and route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $::env(OUT_DIR)/10_eco_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
check_antennas
report_design_area
write_db $::env(OUTPUT)
