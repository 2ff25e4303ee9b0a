# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Ports in declaration order, each bus from its top bit down
proc ports {block patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "pin placement: no port matches $pattern"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

proc snap {value track} {
  return [format %.3f [expr {round($value / $track) * $track}]]
}

# West edge
# Each line port sits level with the partition pin that it is wired to, so the line ports come out
# beside their own partition and in its pin order. Metal3 runs horizontally on 0.42 um tracks.
set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match line* $name]} continue
  set net [$port getNet]
  set target ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[regexp {^u_part[0-9]+$} [[$iterm getInst] getName]]} {
        set target $iterm
      }
    }
  }
  if {$target eq ""} {
    error "pin placement: $name is not wired to a partition pin"
  }
  set box [$target getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer Metal3 -location [list $die_x0 [snap $y 0.42]] -force_to_die_boundary
  incr placed
}
puts "pin placement: $placed line ports beside their partitions"

# East edge
# Packet ingress to the north of the middle, egress to the south
set east_pitch [expr {4 * 0.42}]
set ingress [ports $block {pkt_in_tvalid pkt_in_tready pkt_in_tlast pkt_in_tkeep pkt_in_tdata}]
set egress [ports $block {pkt_out_tvalid pkt_out_tready pkt_out_tlast pkt_out_tkeep pkt_out_tdata}]
set y [expr {$middle + [llength $ingress] * $east_pitch}]
foreach name $ingress {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [snap $y 0.42]] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}
set y [expr {$middle - $east_pitch}]
foreach name $egress {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [snap $y 0.42]] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}

# North edge
# Metal4 runs vertically on 0.48 um tracks. The pins stand over the east column, between the
# template SRAM and the die's corner, with clk nearest to the SRAM, at most 8 tracks apart.
set sram ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "pin placement: no template SRAM"
}
set north [ports $block {clk rst_n apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb
                         apb_prdata apb_pready apb_pslverr pclk presetn test_mode scan_en scan_in
                         scan_out}]
set west_end [expr {[[$sram getBBox] xMax] / double($dbu) + 20.0}]
set east_end [expr {$die_x1 - 20.0}]
set tracks [expr {min(8, int(($east_end - $west_end) / ([llength $north] - 1) / 0.48))}]
if {$tracks < 2} {
  error "pin placement: [llength $north] north pins do not fit between the SRAM and the corner"
}
set x $west_end
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list [snap $x 0.48] $die_y1] -force_to_die_boundary
  set x [expr {$x + $tracks * 0.48}]
}

# Every port placed
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "pin placement: [$port getName] has no place"
  }
}
