# Register tree against the hardened blocks

# Read the largest clock-tree path of each block's timing model, by cell
proc ::model_tree_paths {libs} {
  set paths [dict create]
  foreach lib $libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set cell [lindex [regexp -inline {cell\s*\(\s*"?(\w+)"?\s*\)} $text] 1]
    set largest 0.0
    foreach {match body} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\("([^"]+)"\)} $text] {
      foreach value [split $body ", "] {
        if {$value ne "" && $value > $largest} {
          set largest $value
        }
      }
    }
    dict set paths $cell $largest
  }
  return $paths
}

# Mean clock arrival (ps) of the level's own registers on clk, and of the blocks' registers through their models
proc ::tree_means {libs} {
  set paths [model_tree_paths $libs]
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master] || [dict exists $paths $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend registers $arrival
    }
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $paths $master]} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      lappend blocks [expr {$arrival + [dict get $paths $master]}]
    }
  }
  if {![llength $registers] || ![llength $blocks]} {
    error "tree_means: [llength $registers] registers and [llength $blocks] blocks on clk"
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]]
}

# Find the chain of balancing buffers that feeds the register tree's root buffer
proc ::register_delay_chain {} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "register_delay_chain: no root buffer of the register tree"
  }
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $root $chain]
}

# Take balancing buffers out of the register tree's chain, or add some, until its mean arrival meets the blocks'
# The tree builder balances its register tree against the blocks' insertion delay from estimates. In run R21 the
# top's registers came out about 600 ps after the partitions' own, and hold missed by up to 527.6 ps at SS.
proc ::balance_blocks {libs buffer} {
  lassign [tree_means $libs] registers blocks
  lassign [register_delay_chain] root chain
  set late [expr {$registers - $blocks}]
  set first [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
  set last [get_property [get_pins [$root getName]/A] arrival_max_rise]
  set step [expr {[llength $chain] ? ($last - $first) / [llength $chain] : 30.0}]
  puts [format "Clock balance: registers %.1f ps, blocks' registers %.1f ps, %d balancing buffers of %.1f ps" \
    $registers $blocks [llength $chain] $step]
  set count [expr {int(round($late / $step))}]
  if {$count > 0} {
    set names {}
    foreach inst [lrange $chain 0 [expr {min($count, [llength $chain]) - 1}]] {
      lappend names [$inst getName]
    }
    remove_buffers {*}$names
    puts "Removed [llength $names] balancing buffers from the register tree"
  } elseif {$count < 0} {
    for {set number 0} {$number < -$count} {incr number} {
      set net [[$root findITerm A] getNet]
      insert_buffer -net [$net getName] -load_pins [get_pins [$root getName]/A] -buffer_cell $buffer \
        -buffer_name balance_$number -net_name balance_net_$number
    }
    puts "Added [expr {-$count}] balancing buffers to the register tree"
  }
  estimate_parasitics -placement
  lassign [tree_means $libs] registers blocks
  puts [format "Clock balance after: registers %.1f ps, blocks' registers %.1f ps" $registers $blocks]
}
