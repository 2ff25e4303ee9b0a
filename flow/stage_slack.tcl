# Endpoint slack of the partition at one stage of the flow
# Inputs: CEP_ODB, CEP_SDC, CEP_SLOW_LIBS, CEP_FAST_LIBS, CEP_RC, CEP_OUT (file stem) and CEP_STAGE:
#   tree          placement estimates on the database after the clock tree
#   global_route  global-route estimates on the database after global routing
#   signoff       the SPEF files in CEP_SPEF_DIR, one for each corner, as sign-off extracted them
# Writes STEM.endpoints.tsv (setup slack at the slow corner and hold slack at the fast corner of
# every timed endpoint) and STEM.clock.txt (clock arrivals at the register and SRAM clock pins).

define_corners slow fast
foreach lib $::env(CEP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CEP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CEP_ODB)
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
source $::env(CEP_RC)
set stage $::env(CEP_STAGE)
set stem $::env(CEP_OUT)

# Parasitics
switch $stage {
  tree {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  signoff {
    foreach corner {slow fast} {
      set files [glob -nocomplain $::env(CEP_SPEF_DIR)/${corner}_*.spef]
      if {[llength $files] != 1} {
        error "stage slack: expected one $corner SPEF in $::env(CEP_SPEF_DIR), found [llength $files]"
      }
      read_spef -corner $corner [lindex $files 0]
    }
  }
  default {
    error "stage slack: unknown stage $stage"
  }
}

# Endpoints
# Pins without a timed path (slack beyond 1e20) are left out.
set handle [open $stem.endpoints.tsv w]
puts $handle "endpoint\tsetup_slow_ns\thold_fast_ns"
set timed 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {abs($setup) > 1e20 && abs($hold) > 1e20} continue
  puts $handle [format "%s\t%.4f\t%.4f" [get_full_name $pin] $setup $hold]
  incr timed
}
close $handle

# Clock arrivals, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set handle [open $stem.clock.txt w]
foreach corner {slow fast} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match sg13g2_slgcp* [get_property $cell ref_name]]} continue
    if {[string match *A_CLK [get_full_name $pin]]} continue
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%s registers %d mean %.3f min %.3f max %.3f spread %.3f" $corner [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set time [arrival $pin $corner]
    puts $handle [format "%s %s %.3f lead %.3f" $corner [get_full_name $pin] $time [expr {$mean - $time}]]
  }
}
close $handle

puts [format "stage %s: setup WNS %.3f ns, TNS %.2f ns at slow; hold WNS %.3f ns at fast; %d endpoints" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $timed]
