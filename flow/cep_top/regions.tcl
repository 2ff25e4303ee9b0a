# Keep-outs and placement regions of the top
# The kit has no tap or end cap cells, so this step only cuts rows and lays out the regions.

source [file join [file dirname [info script]] units.tcl]

# The flow sources hooks inside a procedure, so values that the procedures below share are global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::row_height 3.78
set ::target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc units {value} {
  return [expr {round($value * $::dbu)}]
}

# Keep-outs around the macros
# No row is left in a channel. A hard blockage over each halo keeps global placement out of it.
# The soft blockages that the flow's macro step leaves around the macros go, as one of them
# reaches into the west strip.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
set halo_x [units $::env(MACRO_HALO_X)]
set halo_y [units $::env(MACRO_HALO_Y)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# Partitions and the outline of the top's regions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-9]+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
set count [dict size $partitions]
set first [[dict get $partitions 0] getBBox]
set last [[dict get $partitions [expr {$count - 1}]] getBBox]
set column_x0 [expr {[$first xMax] + $halo_x}]
set column_x1 [$core xMax]
set band_y0 [expr {[$first yMax] + $halo_y}]

# West strip
# Only the line port buffers stand here. Global placement is kept out by a blockage, which the
# step after global placement removes when it moves the buffers in and fences them.
set strip [odb::dbBlockage_create $block [$core xMin] [$last yMin] [expr {[$first xMin] - $halo_x}] [$first yMax]]
puts [format "regions: west strip %.2f um of rows wide" [microns [expr {[$first xMin] - $halo_x - [$core xMin]}]]]

# Units and their cell area
set members [label_units $block]
set area {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $members $name]} continue
  set unit [dict get $members $name]
  set master [$inst getMaster]
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) +
                             [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict lappend cells $unit $inst
}

# Fence of one unit
proc fence {block name box insts} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "regions: %s (%.1f, %.1f) to (%.1f, %.1f) holds %d cells" $name \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] [llength $insts]]
}

# Row-aligned height that holds an area at the target utilization across the column
set column_width [microns [expr {$column_x1 - $column_x0}]]
proc rows_for {area width} {
  set height [expr {$area / $::target / $width}]
  return [units [expr {ceil($height / $::row_height) * $::row_height}]]
}

# East column
# The dispatcher's and the egress's shared logic stays unfenced in a gap centred on the channel
# between the two middle partitions, next to the packet pins. Each partition's slice (its
# register slice, its boundary registers and its egress queue) is fenced beside it, working
# outward from the gap, so that the middle slices give way to the gap.
set middle_north [[dict get $partitions [expr {$count / 2 - 1}]] getBBox]
set middle_south [[dict get $partitions [expr {$count / 2}]] getBBox]
set middle [expr {([$middle_north yMin] + [$middle_south yMax]) / 2}]
set gap [rows_for [expr {[dict get $area core] + [dict get $area dispatch]}] $column_width]
set north_edge [expr {$middle + $gap / 2}]
set south_edge [expr {$middle - $gap / 2}]
puts [format "regions: shared gap (%.1f, %.1f) to (%.1f, %.1f) for %.0f um2 of cells" \
  [microns $column_x0] [microns $south_edge] [microns $column_x1] [microns $north_edge] \
  [expr {[dict get $area core] + [dict get $area dispatch]}]]

# Dispatcher's output registers
# They feed all four partitions from the same realignment logic, so they stay in the gap, but at
# its east end. Placed freely they lined the column's west edge, and their buses then climbed past
# the next partition's pins, where global routing came up a track or two short in every run. From
# the east end they cross the open column and turn west at their own partition.
# The gap's rows are split at the fence, so that the rows west of it count as free rows for the
# cells that repair adds (detail_place.tcl).
set width [expr {ceil([dict get $area dispatch] / $::target / [microns $gap] / 0.48) * 0.48}]
set dispatch_x0 [expr {$column_x1 - [units $width]}]
fence $block dispatch [list $dispatch_x0 $south_edge $column_x1 $north_edge] [dict get $cells dispatch]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_edge || [$box yMin] >= $north_edge} continue
  if {[$box xMin] >= $dispatch_x0 || [$box xMax] <= $dispatch_x0} continue
  set site [$row getSite]
  set step [$site getWidth]
  set split [expr {[$box xMin] + (($dispatch_x0 - [$box xMin]) / $step) * $step}]
  odb::dbRow_create $block "[$row getName]_west" $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL \
    [expr {($split - [$box xMin]) / $step}] $step
  odb::dbRow_create $block "[$row getName]_east" $site $split [$box yMin] [$row getOrient] HORIZONTAL \
    [expr {([$box xMax] - $split) / $step}] $step
  odb::dbRow_destroy $row
}
for {set part [expr {$count / 2 - 1}]} {$part >= 0} {incr part -1} {
  set height [rows_for [dict get $area slice$part] $column_width]
  set top [expr {$north_edge + $height}]
  fence $block slice$part [list $column_x0 $north_edge $column_x1 $top] [dict get $cells slice$part]
  set north_edge $top
}
for {set part [expr {$count / 2}]} {$part < $count} {incr part} {
  set height [rows_for [dict get $area slice$part] $column_width]
  set bottom [expr {$south_edge - $height}]
  fence $block slice$part [list $column_x0 $bottom $column_x1 $south_edge] [dict get $cells slice$part]
  set south_edge $bottom
}
if {$north_edge > $band_y0 || $south_edge < [$core yMin]} {
  error [format "regions: the slices need %.1f um of column height, more than the %.1f um there" \
    [microns [expr {$north_edge - $south_edge}]] [microns [expr {$band_y0 - [$core yMin]}]]]
}

# North band
# The band's logic stands under the template SRAM and above the column. Rows further west would
# stay empty, so the band's rows stop at the SRAM's keep-out.
set sram ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "regions: no template SRAM"
}
set band_x0 [expr {[[$sram getBBox] xMin] - $halo_x}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y0 || [$box xMin] >= $band_x0} continue
  if {[$box xMax] > $band_x0} {
    set site [$row getSite]
    set width [$site getWidth]
    set x [expr {[$box xMin] + int(ceil(double($band_x0 - [$box xMin]) / $width)) * $width}]
    set sites [expr {([$box xMax] - $x) / $width}]
    odb::dbRow_create $block "[$row getName]_band" $site $x [$box yMin] [$row getOrient] HORIZONTAL \
      $sites $width
  }
  odb::dbRow_destroy $row
  incr removed
}
puts [format "regions: %d band rows cut back to x = %.2f um" $removed [microns $band_x0]]
fence $block band [list $band_x0 $band_y0 [$core xMax] [$core yMax]] [dict get $cells band]
