# Before detailed placement

# Setup repair
# The top's paths cross the column on long wires that global placement leaves to weak drivers,
# so setup is repaired here to the placement stage's margin beyond the uncertainty, before
# legalization. The partition needs no such step.
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_PLACE) - $::env(SIGNOFF_UNCERTAINTY)}]

# Repair's cells into the regions
# Legalization keeps every cell without a group out of all fences, and every cell with one inside
# its own. Repair, though, puts its buffers along the wire: over the partitions, where no row is,
# and often outside the fence of the group that it gives them. A cell without a group, or a
# buffer or inverter outside its group's fence, therefore joins the fence that it stands in, or
# the nearest one if that is nearer than any row outside the fences, so that it is legalized
# close to where repair put it.
set block [ord::get_db_block]

proc distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach area [$region getBoundaries] {
    lappend fences [list [lindex [$region getGroups] 0] [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]]
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set fenced 0
  foreach fence $fences {
    lassign [lindex $fence 1] x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set fenced 1
      break
    }
  }
  if {!$fenced} {
    lappend free_rows $row_box
  }
}

set joined 0
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set inside 0
    foreach area [[$group getRegion] getBoundaries] {
      if {[distance $x $y [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]] == 0} {
        set inside 1
      }
    }
    if {$inside} continue
    $group removeInst $inst
    incr left
  }
  set nearest ""
  set fence_distance ""
  foreach fence $fences {
    set d [distance $x $y [lindex $fence 1]]
    if {$fence_distance eq "" || $d < $fence_distance} {
      set fence_distance $d
      set nearest [lindex $fence 0]
    }
  }
  if {$nearest eq ""} continue
  if {$fence_distance > 0} {
    set row_distance ""
    foreach row_box $free_rows {
      set d [distance $x $y $row_box]
      if {$row_distance eq "" || $d < $row_distance} {
        set row_distance $d
      }
    }
    if {$row_distance ne "" && $row_distance <= $fence_distance} continue
  }
  $nearest addInst $inst
  incr joined
}
puts "detailed placement: $left buffers left fences that they stood outside, $joined cells joined the fence that they stand in or nearest to"
