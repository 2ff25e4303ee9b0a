# Partition pins
# Line ports sit on the west edge in port order, from north to south, around the middle of the
# band. Every other port sits on the east edge, with clk at its middle: packet input and settings
# to the north of it, then the test and reset pins beside it, and events and packet output to the
# south. All pins are on Metal3, on its tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set track 0.42

# Ports in declaration order, each bus from its top bit down
proc ports {block names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach port [$block getBTerms] {
      set port_name [$port getName]
      if {$port_name eq $name} {
        lappend bits [list 0 $port_name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port_name -> base bit] && $base eq $name} {
        lappend bits [list $bit $port_name]
      }
    }
    if {![llength $bits]} {
      error "pin placement: no port $name"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

proc snap {y track} {
  return [format %.3f [expr {round($y / $track) * $track}]]
}

proc place_column {names x top pitch track} {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [snap $y $track]] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# West edge
set line [ports $block {line_in_data line_in_valid line_in_frame line_out_req line_out_frame
                        line_out_data line_out_spe line_out_j1}]
set line_pitch [expr {12 * $track}]
set top [expr {$middle + ([llength $line] - 1) * $line_pitch / 2.0}]
place_column $line $die_x0 $top $line_pitch $track

# East edge
set north [ports $block {ing_valid ing_ready ing_sop ing_eop ing_path ing_keep ing_data
                         cfg_enable cfg_vc4 cfg_long cfg_ss cfg_centre cfg_window}]
set beside_north [ports $block {rst_n scan_en test_mode scan_in}]
set beside_south [ports $block {scan_out}]
set south [ports $block {evt_tx_packet evt_rx_packet evt_rx_lost evt_rx_duplicate evt_rx_late
                         evt_rx_resync evt_tx_dropped evt_underrun evt_overrun evt_justification
                         evt_pointer_alarm egr_valid egr_ready egr_sop egr_eop egr_path egr_keep
                         egr_data}]
set east_pitch [expr {4 * $track}]
set above [concat $north $beside_north]
place_column $above $die_x1 [expr {$middle + [llength $above] * $east_pitch}] $east_pitch $track
place_pin -pin_name clk -layer Metal3 -location [list $die_x1 [snap $middle $track]] -force_to_die_boundary
place_column [concat $beside_south $south] $die_x1 [expr {$middle - $east_pitch}] $east_pitch $track

# Every port placed
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "pin placement: [$port getName] has no place"
  }
}
