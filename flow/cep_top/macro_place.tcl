# Partitions and the template SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site 0.48

# Partitions
# u_part0 to u_partN-1 stand upright from north to south against the west strip, the last on the
# core's south edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-9]+)$} [$inst getName] -> index]} {
    lappend partitions [list $index $inst]
  }
}
set count [llength $partitions]
if {!$count} {
  error "macro placement: no partition instance u_part<p>"
}
set channel $::env(PARTITION_CHANNEL)
set x [format %.3f $::env(WEST_STRIP)]
set partition_x1 0.0
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  if {$index >= $count} {
    error "macro placement: partitions are not numbered 0 to [expr {$count - 1}]"
  }
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [format %.3f [expr {$core_y0 + ($count - 1 - $index) * ($height + $channel)}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set partition_x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
  puts "macro placement: [$inst getName] at ($x, $y) R0"
}

# Template SRAM
# Upright against the core's north edge, so the pins on its bottom edge face the band's rows. Its
# east end stands TEMPLATE_SRAM_SET_BACK short of the partitions' east edge, so that the band's
# logic and its wires into the column stand east of it. With the SRAM over the column, the first
# placement crowded them all into the 57 um between the SRAM and the top partition.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "macro placement: [llength $srams] template SRAMs, not one"
}
set sram [lindex $srams 0]
set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set x [format %.3f [expr {floor(($partition_x1 - $::env(TEMPLATE_SRAM_SET_BACK) - $width) / $site) * $site}]]
set y [format %.3f [expr {$core_y1 - $height}]]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
$sram setPlacementStatus FIRM
puts "macro placement: [$sram getName] at ($x, $y) R0"

# Nothing else
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro placement: [$inst getName] has no place"
  }
}
