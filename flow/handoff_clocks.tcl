# Clock arrivals that the port budgets of one routed level count from, at one corner
# Inputs: CEP_LEFS, CEP_DEF, CEP_LIBS, CEP_SPEF, CEP_SDC (the level's own, with drivers), CEP_CORNER,
# CEP_TABLE (output)

foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_def $::env(CEP_DEF)

# Parasitics first, then the constraints, in the order that sign-off reads them
read_spef $::env(CEP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)

# Reference registers
# The budgets count from the register nearest the mean arrival. Input delays and the hold side of
# output delays take its late or early arrival as the timer does, so both are written.
set table [open $::env(CEP_TABLE) w]
puts $table "clock\tcorner\treference\tearly_ns\tlate_ns\tmean_ns"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set words [at_mean_arrival $clock_name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff: $clock_name has no reference register (no propagated tree?)"
  }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock_name]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff: no arrival at [get_full_name $pin]"
  }
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $clock_name $::env(CEP_CORNER) [get_full_name $pin] \
    $early $late $mean]
  puts [format "handoff clocks %s %s: reference %s, early %.4f, late %.4f, mean %.4f ns" $clock_name \
    $::env(CEP_CORNER) [get_full_name $pin] $early $late $mean]
}
close $table

# Clock pins of registers and macros
# The timing views' clock tree paths run to both, while sign-off's sink list holds registers only.
# Each pin counts midway between its early and late arrival, as sign-off's sinks do.
set sinks [open $::env(CEP_TABLE).sinks w]
puts $sinks "clock\tcorner\tkind\tcount\tmin_ns\tmax_ns"
foreach clock [all_clocks] {
  foreach kind {register macro} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[odb::dbInst_getMaster [sta::sta_to_db_inst [$pin instance]]] isBlock]
      if {$master != ($kind eq "macro")} {
        continue
      }
      set rise_early [get_property $pin arrival_min_rise]
      set rise_late [get_property $pin arrival_max_rise]
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        lappend arrivals [expr {($rise_early + $rise_late) / 2}]
      }
    }
    if {[llength $arrivals]} {
      puts $sinks [format "%s\t%s\t%s\t%d\t%.4f\t%.4f" [get_name $clock] $::env(CEP_CORNER) $kind [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
}
close $sinks
