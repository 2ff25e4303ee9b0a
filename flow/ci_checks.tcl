# Checks that a placed database must pass in CI, for one mode's constraints
# Inputs: CEP_ODB (or CEP_DEF with CEP_LEFS), CEP_LIBS, CEP_SDC, CEP_RC
# It fails on a constraint that matches nothing, a gap that check_setup finds (an unconstrained
# endpoint among them), a macro that is unplaced, off the grid, outside the core or on top of
# another, and a supply pin that is not on its supply net.

set faults {}

# Queries that find nothing
# The SDC's own queries are counted while it is read.
set ::ci_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::ci_unmatched "COMMAND $args"
    }
    return $found
  }]
}

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CEP_DEF)]} {
  foreach lef $::env(CEP_LEFS) {
    read_lef $lef
  }
  read_def $::env(CEP_DEF)
} else {
  read_db $::env(CEP_ODB)
}
read_sdc $::env(CEP_SDC)
source $::env(CEP_RC)
estimate_parasitics -placement
foreach query $::ci_unmatched {
  lappend faults "the constraints' query matches nothing: $query"
}

# Timing gaps
with_output_to_variable gaps { check_setup -verbose }
foreach line [split $gaps \n] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: [string trim $line]"
  }
}

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend faults "no macro in the design"
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "power grid of $net: $message"
  }
}

foreach fault $faults {
  puts "CI FAULT: $fault"
}
if {[llength $faults]} {
  puts "CI CHECKS FAILED: [llength $faults] faults in [file tail $::env(CEP_SDC)]"
  exit 1
}
puts "CI CHECKS PASSED for [file tail $::env(CEP_SDC)]: [llength $macros] macros, no unmatched query, check_setup clean"
