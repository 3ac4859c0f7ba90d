# Last hold and slew misses on the routed level

source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set block [ord::get_db_block]

# Read the routed wires' parasitics
source flow/rename_nets.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "Before mending"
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
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
global_route -start_incremental

# Buffer each hold endpoint under the floor, one buffer a round
# The repair stage times the rerouted clock nets of its own port-skew buffers on estimates: in run R26 it read an
# output register's scan input at +8 ps of hold, and the routed wires at -25.2 ps at FF.
set added 0
for {set round 1} {$round <= $::env(MEND_HOLD_ROUNDS)} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$::env(MEND_HOLD_FLOOR) * 1.0}]] {
    lappend pins [get_property $path endpoint]
  }
  puts "Hold round $round: [llength $pins] endpoints under $::env(MEND_HOLD_FLOOR) ps"
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -load_pins [list $pin] -buffer_cell $::env(MEND_HOLD_BUFFER) -buffer_name mend_hold_$added \
      -net_name mend_hold_net_$added
    incr added
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}

# Repair the slew misses
repair_design -slew_margin $::env(MEND_SLEW_MARGIN) -cap_margin 10
puts "After mending"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# Place the new and resized cells, then free the rest again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    lappend touched $inst
  } elseif {[dict exists $locked $inst] && [[$inst getMaster] getName] ne [dict get $locked $inst]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
detailed_placement
dict for {inst master} $locked {
  $inst setPlacementStatus PLACED
}
puts "New or resized cells: [llength $touched]"

# Take the wires off the nets of every new or resized cell
set cleared 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "Cleared the wires of $cleared nets"
global_route -end_incremental -allow_congestion

# Fill and route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $::env(OUT_DIR)/10_mend_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
check_antennas
report_design_area
write_db $::env(OUTPUT)
