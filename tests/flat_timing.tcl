# Flat timing of the top and its partitions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Pick the corner, one a session
set corner [setting CORNER ""]
if {$corner ni {slow fast}} {
  puts "FAIL: set CORNER to slow (setup) or fast (hold)"
  exit 1
}
set kit_corner [dict get {slow SS fast FF} $corner]
set signoff_dir [setting SIGNOFF_DIR build/signoff]

# Name the inputs, by default the views that sign-off leaves
set top_netlist [setting TOP_NETLIST $signoff_dir/llr_port/layout/final.v]
set partition_netlist [setting PARTITION_NETLIST $signoff_dir/llr_member/layout/final.v]
set top_spef [setting TOP_SPEF $signoff_dir/llr_port/parasitics/$kit_corner.spef]
set partition_spef [setting PARTITION_SPEF $signoff_dir/llr_member/parasitics/$kit_corner.spef]
set sdc [setting SDC constraints/llr_port.func.sdc]
set libs [concat [setting [string toupper $corner]_LIBS ""] [setting MEMORY_LIBS ""]]
set with_parasitics [expr {$top_spef ne "none"}]
puts "Flat timing at the $corner corner"
if {($top_spef eq "none") != ($partition_spef eq "none")} {
  puts "FAIL: give the SPEF of both levels, or of neither"
  exit 1
}

# Stop on any missing input
set missing {}
if {![llength $libs]} {
  lappend missing "[string toupper $corner]_LIBS (run from make)"
}
foreach path [concat $libs [list $top_netlist $partition_netlist $sdc]] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {$with_parasitics} {
  foreach path [list $top_spef $partition_spef] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
foreach path $missing {
  puts "FAIL: missing $path"
}
if {[llength $missing]} {
  exit 1
}

# Read the cells and both netlists, and link the top
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design llr_port} message]} {
  puts "FAIL: link_design llr_port: $message"
  exit 1
}
set copies [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == llr_member"] {get_full_name $cell}]]
puts "Linked llr_port with [llength $copies] copies of llr_member: $copies"
if {[llength $copies] != 8} {
  puts "FAIL: expected u_member0 to u_member7"
  exit 1
}

# Read the parasitics, the partition's once for each copy
if {$with_parasitics} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
  report_parasitic_annotation
} else {
  puts "note: no parasitics read, so wires are not timed"
}

# Apply the top's constraints
# With parasitics the clocks are propagated, and the SDC counts the port budgets from the registers' mean clock
# arrival only once clock_tree_built is set; left unset, every port was timed against an ideal clock.
if {$with_parasitics} {
  set ::clock_tree_built 1
}
read_sdc $sdc
# The partitions' memories have a typical view only, so they take the doubled derate of the partition's own constraints.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
if {$with_parasitics} {
  set_propagated_clock [all_clocks]
}

# Report the paths and the worst slack
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
report_tns -$side -digits 1
set slack [worst_slack -$side]
set shown "[format %.1f $slack] [sta::unit_scale_abbreviation time][sta::unit_suffix time]"

# Verdict
if {$slack >= 0} {
  puts "pass: worst $check slack $shown at the $corner corner"
  exit 0
}
puts "FAIL: worst $check slack $shown at the $corner corner"
exit 1
