# Clock gate cloning ahead of the clock tree
#
# A clock gate that drives a few hundred registers gets a subtree of three or four levels of its own, and the tree
# builder then balances the free branches against it with chains of delay buffers (run R08: 76 of them, 550 to 660 ps
# of insertion and 276 to 327 ps of skew at SS). Here each gate keeps at most GATE_FANOUT registers, split by location,
# and a copy of the gate, on the same enable, test enable and clock, drives each other group from the group's centre.
# The gates then sit where leaf buffers would, and the tree reaches gated and free registers in the same depth.
# The copies compute the same gated clock, so the logic is unchanged.

proc ::gate_center {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set n [llength $sinks]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Split {iterm x y} triples in halves across their longer side until each group holds at most limit of them
proc ::gate_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [::gate_groups [lrange $sorted $half end] $limit]]
}

proc ::clone_gates {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clone_gates: no cell $master_name"
  }
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # Every gate takes the stronger cell, copied or not
    $inst swapMaster $master
    set groups [::gate_groups $sinks $limit]
    set name [$inst getName]
    set number 0
    foreach group $groups {
      lassign [::gate_center $group] x y
      if {$number == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "${name}_copy$number"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$number"]
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  puts "Clock gates: $gates, copies added: $copies, at most $limit registers each"
}
