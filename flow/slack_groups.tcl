# Failing setup endpoints of a stage, grouped by start and end unit
#
# Times the database in INPUT at the corner that CORNER names, on placement parasitics, and prints one line a group:
# the number of failing endpoints, the worst slack in ps, and the start unit -> end unit, with copy numbers as N.

source flow/load.tcl
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# The unit of a pin or port: the name up to its first hierarchy separator, with a copy number made N
proc slack_unit {name levels} {
  regsub {\[.*} $name {} name
  set unit [join [lrange [split $name .] 0 [expr {$levels - 1}]] .]
  regsub -all {[0-9]+} $unit {N} unit
  return $unit
}

set count [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set from [slack_unit [get_full_name [get_property $path startpoint]] 1]
  set to [slack_unit [get_full_name [get_property $path endpoint]] 2]
  set key "$from -> $to"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set lines {}
dict for {key n} $count {
  lappend lines [list [dict get $worst $key] $n $key]
}
puts [format "%d failing endpoints in %d groups" [tcl::mathop::+ 0 {*}[dict values $count]] [dict size $count]]
foreach line [lsort -real -index 0 $lines] {
  puts [format "GROUP %7d %10.1f  %s" [lindex $line 1] [lindex $line 0] [lindex $line 2]]
}
