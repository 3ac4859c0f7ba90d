# Clock tree of a partition or the top, shared by the clock tree stage and the early abstract
#
# Sourced after the libraries, the database and the constraints are read.

# Take the memories' clock pins off the root net
# The tree builder would give them a macro tree of their own, clocked well ahead of the registers.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$root getITerms] {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "Took [llength $memory_pins] memory clock pins off the tree"

# Give each clock gate at most 16 registers, with copies placed among the rest
source flow/clone_gates.tcl
clone_gates $::env(GATE_FANOUT) $::env(GATE_CELL)
detailed_placement

# Build the tree from one flavour of buffer, with the level's spacing of trunk buffers where it sets one
# Left to itself the tree builder put the top's trunk buffers 46 um apart (41 ps each at SS), and the tree was
# 2.1 ns deep (runs R18 and R20).
set spacing {}
if {[info exists ::env(CLOCK_BUFFER_UM)]} {
  set spacing [list -distance_between_buffers $::env(CLOCK_BUFFER_UM)]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFER) -root_buf $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$spacing

# Find the leaf nets that reach registers from clk through buffers alone
proc ungated {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net] && [ungated $net $root]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves $net [[$iterm getInst] getLocation]
      }
    }
  }
}

# Hang each memory clock pin on the nearest leaf of the register tree
foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm connect $nearest
  puts "Hung [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], [expr {$best / 1000.0}] um from its driver"
}
