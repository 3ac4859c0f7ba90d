# Clock arrivals of a built tree
#
# Times the database in INPUT at the corner that CORNER names, with propagated clocks on placement parasitics, and
# prints the spread of the level's own registers' clock arrival and each hardened block's, the latter at its clock
# pin and with the largest max_clock_tree_path of its timing model added. The pin's arrival leaves the model's
# clock-tree path out, so read alone it puts the block's registers too early.

source flow/load.tcl
read_sdc $::env(FUNC_SDC)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    lappend blocks [list [$inst getName] [$master getName] [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match fake* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  # Registers of clk only: pclk's arrive within about 100 ps
  if {$arrival ne "" && [get_property [get_pins "[$inst getName]/CLK"] clocks] eq [get_clocks clk]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
puts [format "Registers on clk: %d, arrival %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
# Add the largest clock-tree path of each block's model
source flow/balance_blocks.tcl
set model_paths [model_tree_paths $::env(BLOCK_[string toupper $::env(CORNER)]_LIBS)]
foreach entry $blocks {
  lassign $entry name master arrival
  set model [dict get $model_paths $master]
  puts [format "Block %s: clock pin %.1f ps, with the model's clock-tree path (%.1f ps) %.1f ps" $name $arrival $model \
    [expr {$arrival + $model}]]
}
