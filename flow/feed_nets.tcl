# Member lanes held as wires at the top

# Mark every port net that leads only to partition pins as dont_touch, so that no repair buffers it
# A member lane passes the top by wire alone, from its port on the south edge into the partition just above it,
# which registers it at its own pins and meets its hold there. Run R18's hold repair at the clock tree put chains
# of hold buffers on 1,000 and more of these nets; the buffers found room only in the 12 um channels between
# partitions, and the lanes then ran sideways under the partitions' edge, where the gcells have no capacity:
# 126,555 overflows at global route, 49,556 of them on the lane nets and most of the rest on the buffers' nets.
proc hold_feed_nets {partitions} {
  if {[llength $partitions] == 0} {
    return
  }
  set block [ord::get_db_block]
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set feeds 1
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $partitions [[[$iterm getInst] getMaster] getName]] < 0} {
        set feeds 0
      }
    }
    if {$feeds} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "Held $held port nets that lead only to partition pins as wires"
}
