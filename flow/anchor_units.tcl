# Anchor each lane slice's registers above its partition for global placement
#
# Placed for wire length alone, the top's lane slices gather around the crossbar hub at the spine's centre (run R08),
# up to 500 um from their partition and their switch-lane pins. The plan puts slice i in the spine straight above
# partition i, with only the hub's own buses crossing the spine. Only registers keep their unit's name in flat
# synthesis, so each slice's registers are spread over its half of the column above its partition (the first unit
# named in ANCHOR_UNITS in the west half, the second in the east half) and held FIRM while the placer pulls the rest
# of the logic to them. They are released afterwards, so that legalization and repair can move them.
#
# Spread over the whole spine, the slices left the hub only a thin band along the partitions' north edge, where global
# routing overflowed (review F13, run R11). They take the northern share of the spine given to anchor_units, next to their lane pins.

proc ::anchor_units {units share} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set anchored {}
  set found {}
  set pattern "^([join $units |])(\\d+)\\."
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $pattern [$inst getName] -> unit index] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      dict lappend found $unit$index $inst
    }
  }
  foreach member [$block getInsts] {
    if {![regexp {^u_member(\d+)$} [$member getName] -> index]} continue
    set box [$member getBBox]
    set spine [expr {[$core yMax] - [$box yMax]}]
    set top [expr {[$core yMax] - int($share * $spine)}]
    set half [expr {([$box xMax] - [$box xMin]) / [llength $units]}]
    set part 0
    foreach unit $units {
      if {![dict exists $found $unit$index]} {
        error "anchor_units: no register of $unit$index"
      }
      set registers [dict get $found $unit$index]
      set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
      set x0 [expr {[$box xMin] + $part * $half}]
      set width $half
      set height [expr {[$core yMax] - 2 * $row_height - $top}]
      set count [llength $registers]
      set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
      set rows [expr {int(ceil($count / double($columns)))}]
      set step_x [expr {$width / double($columns)}]
      set step_y [expr {$height / double($rows)}]
      set number 0
      foreach inst $registers {
        set column [expr {$number % $columns}]
        set row [expr {$number / $columns}]
        set x [expr {int(($x0 + ($column + 0.25) * $step_x) / $site_width) * $site_width}]
        set y [expr {int(($top + $row * $step_y) / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr number
      }
      puts [format "Anchored %d registers of %s%d in %d x %d over %.1f x %.1f um" $count $unit $index $columns $rows \
        [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
      incr part
    }
  }
  return $anchored
}

proc ::release_units {anchored} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
  puts "Released [llength $anchored] anchored registers"
}

# Anchor the hub's registers at the spine's centre, in the share of the spine's height below the slices
#
# With only the slices anchored, the placer pulled the crossbar, release unit, stamper and replay bus into a band a
# few rows high along the partitions' north edge, next to the partition pins that they drive, and global routing
# overflowed there (review F13). The plan puts the hub at the spine's centre. Its registers are spread evenly over a
# box of HUB_WIDTH um centred on the die, from the partitions' north edge up to the slices' anchors, and held FIRM
# while the placer pulls the hub's logic to them; they are released afterwards like the slices'. Output registers
# that flat synthesis names after a unit's port, outside the unit, are held there too where the level names them.
#
# With the box starting at the partitions' edge, the wires from the outer partitions' spine pins to the hub ran along
# the spine's lowest 40 um, where the two middle partitions' own spine pins also rise, and a trial global route
# overflowed in that band and, pushed out of it, in the partitions' blocked area beneath (run R15, review F13). The
# box starts the share lift of the spine's height above the partitions' edge, so that the hub's wires rise from the
# pins over the full width of the row and turn towards the centre at many heights.

proc ::anchor_hub {units width share {lift 0.0} {outputs {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pattern "^([join $units |])\\."
  if {[llength $outputs]} {
    append pattern "|^([join $outputs |])\\W"
  }
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $pattern [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "anchor_hub: no register of $units"
  }
  set bottom [$core yMin]
  foreach member [$block getInsts] {
    if {[regexp {^u_member\d+$} [$member getName]]} {
      set bottom [expr {max($bottom, [[$member getBBox] yMax])}]
    }
  }
  set spine [expr {[$core yMax] - $bottom}]
  set y0 [expr {$bottom + int($lift * $spine) + 2 * $row_height}]
  set height [expr {int((1.0 - $share - $lift) * $spine) - 4 * $row_height}]
  set box_width [expr {int($width * $dbu)}]
  set x0 [expr {([$core xMin] + [$core xMax] - $box_width) / 2}]
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  set count [llength $registers]
  set columns [expr {max(1, int(ceil(sqrt($count * double($box_width) / $height))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set step_x [expr {$box_width / double($columns)}]
  set step_y [expr {$height / double($rows)}]
  set anchored {}
  set number 0
  foreach inst $registers {
    set x [expr {int(($x0 + ($number % $columns + 0.25) * $step_x) / $site_width) * $site_width}]
    set y [expr {int(($y0 + ($number / $columns) * $step_y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr number
  }
  puts [format "Anchored %d hub registers of %s in %d x %d over %.1f x %.1f um" $count [join $units ,] $columns $rows \
    [expr {$box_width / double($dbu)}] [expr {$height / double($dbu)}]]
  return $anchored
}

# Keep cells out of a band above the middle partitions, under the hub's box
#
# The crossbar's input multiplexers follow the partitions' rdat pins down to the partitions' edge, and the trial route
# with the hub lifted still overflowed in the 40 um above the two middle partitions (run R16). A hard placement
# blockage of HUB_KEEPOUT um under the hub's box leaves that band to the wires that rise from the spine pins.

proc ::keep_hub_band {width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [$core yMin]
  foreach member [$block getInsts] {
    if {[regexp {^u_member\d+$} [$member getName]]} {
      set bottom [expr {max($bottom, [[$member getBBox] yMax])}]
    }
  }
  set box_width [expr {int($width * $dbu)}]
  set x0 [expr {([$core xMin] + [$core xMax] - $box_width) / 2}]
  set y1 [expr {$bottom + int($height * $dbu)}]
  odb::dbBlockage_create $block $x0 $bottom [expr {$x0 + $box_width}] $y1
  puts [format "Kept cells out of %.1f x %.1f um above the partitions" [expr {$box_width / double($dbu)}] $height]
}
