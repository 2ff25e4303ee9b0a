# Template SRAM clock tap
# The SRAM was left off the register tree (tree_prepare.tcl). One buffer beside its clock pin now
# takes the clock from the ungated, upright net of the tree whose arrival comes nearest
# CEP_SRAM_LEAD ahead of the mean register leaf at the slow corner, as in the partition. The early
# edge gives the read path that time and eases the hold checks of the SRAM's inputs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(CEP_SRAM_LEAD)
set reach [expr {400 * $dbu}]
set most_loads 8

proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "SRAM clock tap: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

if {[info commands mean_clock_arrival] eq "" || ![info exists ::clock_tree_built]} {
  error "SRAM clock tap: read the constraints with ::clock_tree_built set first"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf [mean_clock_arrival clk slow]
set target [expr {$leaf - $lead}]
puts [format "SRAM clock tap: mean register arrival %.3f ns, target %.3f ns" $leaf $target]

# Ungated, upright nets of the tree, from the clock port through buffers and inverters
set upright {}
set queue [list [$block findNet clk] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {!$inverted} {
    lappend upright $net
  }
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

# The SRAM's clock pin
set sram ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set sram $inst
  }
}
set clock_pin [$sram findITerm A_CLK]
if {[$clock_pin getNet] ne "NULL"} {
  error "SRAM clock tap: [$sram getName]/A_CLK is still connected"
}
set pin_x [[$clock_pin getBBox] xCenter]
set pin_y [[$clock_pin getBBox] yMin]

# Candidate nets: room for one more load, and a pin within reach
# The tap buffer and its wire add about 0.15 ns to the driver's arrival.
set candidates {}
foreach net $upright {
  set driver ""
  set loads 0
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    incr loads
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$box xCenter] [$box yCenter]]
    }
  }
  if {$driver eq "" || $nearest eq "" || $loads >= $most_loads || [lindex $nearest 0] > $reach} continue
  set arrival [slow_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lappend candidates [list [expr {abs($arrival + 0.15 - $target)}] $net {*}[lrange $nearest 1 2]]
}
if {![llength $candidates]} {
  error "SRAM clock tap: no net of the tree within reach of [$sram getName]"
}

# The closest few candidates are tried, and the one whose arrival at the pin comes nearest the
# target is kept.
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_tap]
set tap_net [odb::dbNet_create $block sram_clock]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
$clock_pin connect $tap_net
$tap setPlacementStatus PLACED
set probe "[$sram getName]/A_CLK"
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
  lassign $candidate estimate net x y
  $tap setLocation $x $y
  [$tap findITerm A] connect $net
  estimate_parasitics -placement
  set miss [expr {abs([slow_arrival $probe] - $target)}]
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
set arrival [slow_arrival $probe]
puts [format "SRAM clock tap: %s from %s at %.3f ns, %.3f ns ahead of the registers" $probe [$net getName] \
  $arrival [expr {$leaf - $arrival}]]
