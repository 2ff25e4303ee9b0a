# SRAM clock taps
# The strips were left off the register tree (sram_detach.tcl). Each column of two strips now gets
# one buffer in the band between their clock pins, fed from the ungated part of the tree where the
# clock arrives about CEP_SRAM_LEAD ahead of the mean register leaf at the slow corner. The early
# edge gives the read path that much more time and covers most of the strips' input hold times
# (up to 1.4 ns at the slow corner).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(CEP_SRAM_LEAD)
set tap_cell [[ord::get_db] findMaster sg13g2_buf_16]
set furthest [expr {400 * $dbu}]
set most_loads 8

# Clock arrival at a pin, midway between early and late, at the slow corner (ns)
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "SRAM clock taps: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register leaves
# mean_clock_arrival comes with the constraints, which must have been read after the tree.
if {[info commands mean_clock_arrival] eq "" || ![info exists ::clock_tree_built]} {
  error "SRAM clock taps: read the constraints with ::clock_tree_built set first"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf [mean_clock_arrival clk slow]
set target [expr {$leaf - $lead}]
puts [format "SRAM clock taps: mean register arrival %.3f ns, target %.3f ns" $leaf $target]

# Ungated, upright nets of the tree
# Walk from the clock port through buffers and inverters only. Nets behind a clock gate are left
# out, and so are nets after an odd number of inverters.
set upright {}
set queue [list [$block findNet clk] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {!$inverted} { lappend upright $net }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]
      }
    }
  }
}

# Columns of strips, by the x of their clock pins
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "SRAM clock taps: [pin_name $clock_pin] is still connected"
  }
  dict lappend columns [[$clock_pin getBBox] xCenter] $clock_pin
}

# One tap for each column
set count 0
dict for {pin_x pins} $columns {
  set ys [lmap pin $pins { [$pin getBBox] yCenter }]
  set tap_x $pin_x
  set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  # Candidates: a net with room for one more load, and its pin nearest the tap
  set candidates {}
  foreach net $upright {
    set driver ""
    set loads 0
    set nearest ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      } else {
        incr loads
      }
      set box [[$it getInst] getBBox]
      set distance [expr {abs([$box xCenter] - $tap_x) + abs([$box yCenter] - $tap_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$box xCenter] [$box yCenter]]
      }
    }
    if {$driver eq "" || $nearest eq "" || $loads >= $most_loads} continue
    if {[lindex $nearest 0] > $furthest} continue
    # The tap buffer and its wire to the strips add about 0.15 ns.
    set arrival [slow_arrival [pin_name $driver]]
    lappend candidates [list [expr {abs($arrival + 0.15 - $target)}] $net {*}[lrange $nearest 1 2]]
  }
  if {![llength $candidates]} {
    error "SRAM clock taps: no net of the tree within reach of the column at x [expr {$pin_x / $dbu}] um"
  }

  # The buffer goes next to the chosen net's nearest pin and drives the column's pins. The closest
  # few candidates are tried and the one whose arrival comes nearest the target is kept.
  set tap [odb::dbInst_create $block $tap_cell sram_clock_tap_$count]
  set tap_net [odb::dbNet_create $block sram_clock_$count]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach pin $pins {
    $pin connect $tap_net
  }
  $tap setPlacementStatus PLACED
  set probe [pin_name [lindex $pins 0]]
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate estimate net x y
    $tap setLocation $x $y
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [slow_arrival $probe]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $x $y]
    }
    [$tap findITerm A] disconnect
  }
  lassign $best miss net x y
  $tap setLocation $x $y
  [$tap findITerm A] connect $net
  set_dont_touch [get_cells [$tap getName]]
  estimate_parasitics -placement
  foreach pin $pins {
    set arrival [slow_arrival [pin_name $pin]]
    puts [format "SRAM clock taps: %s from %s at %.3f ns, %.3f ns ahead of the registers" \
      [pin_name $pin] [$net getName] $arrival [expr {$leaf - $arrival}]]
  }
  incr count
}
