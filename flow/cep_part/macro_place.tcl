# SRAM strips
# Two rows of two strips along the north and south edges of the core leave one band across the
# whole width for the west-to-east traffic. The north row is upright (R0) and the south row
# mirrored (MX), so every strip has its pins on the band. Jitter buffers 0 and 1 take the western
# slots beside the line logic, jitter buffer 2 and the TX buffer the eastern ones, beside the
# packet logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site 0.48
set row 3.78

# Slots
# The western column keeps 140 um for the line logic and the eastern one 200 um for the packet
# logic and the east-edge port registers. The channel between the slots takes the rest. Strips
# are found by their place in the hierarchy: jitter buffer SRAM j is g_sram[j].u_sram inside the
# jitter buffer, and the TX buffer is the packetizer's u_tx_buffer.
set west_column 140.16
set east_column 200.16
set slots {
  north_west {g_sram[0].u_sram.u_macro R0 west north}
  south_west {g_sram[1].u_sram.u_macro MX west south}
  north_east {g_sram[2].u_sram.u_macro R0 east north}
  south_east {u_tx_buffer.u_macro      MX east south}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set placed {}
dict for {slot spec} $slots {
  lassign $spec path orient side edge
  set pattern *[string map {[ \\[ ] \\]} $path]
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: slot $slot (*$path) matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$side eq "west"} {
    set x [expr {$core_x0 + $west_column}]
  } else {
    set sites [expr {ceil(($width + $east_column) / $site)}]
    set x [expr {$core_x1 - $sites * $site}]
  }
  if {$edge eq "south"} {
    set y $core_y0
  } else {
    set rows [expr {floor(($core_y1 - $core_y0 - $height) / $row)}]
    set y [expr {$core_y0 + $rows * $row}]
  }

  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts "macro placement: [$inst getName] in $slot at ($x, $y) $orient"
}

foreach inst $macros {
  if {$inst ni $placed} {
    error "macro placement: [$inst getName] has no slot"
  }
}
