# After the clock tree
# Port budgets follow the built tree, so the constraints are read again first. The template SRAM
# is tapped next, while the reference pin is still chosen among registers alone.
set hooks [file dirname [info script]]
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
source [file join $hooks sram_clock.tcl]
source [file join $hooks .. cep_part port_buffers.tcl]
source [file join $hooks .. cep_part output_buffers.tcl]

# Clock roots within the fan-out limit
# With few sinks the builder can make a tree one level deep, so that the port buffer above it
# drives every leaf (16 on pclk). The leaves are then split by position between two buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {clk pclk} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  }
  if {[llength $loads] <= 8} continue
  set points {}
  foreach term $loads {
    set box [[$term getInst] getBBox]
    lappend points [list [$term getInst] [$term getMTerm] [$box xCenter] [$box yCenter]]
  }
  set xs [lmap point $points { lindex $point 2 }]
  set ys [lmap point $points { lindex $point 3 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set points [lsort -integer -index $axis $points]
  set half [expr {([llength $points] + 1) / 2}]
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] index {0 1} {
    set pins [lmap point $part { get_pins "[[lindex $point 0] getName]/[[lindex $point 1] getName]" }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / double([llength $part] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 3 }]] / double([llength $part] * $dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name ${name}_root_$index -net_name ${name}_root_$index
  }
  puts "tree: $name root drove [llength $loads] loads, now split between two buffers"
}

# Balance against the partitions
# A partition's registers see the clock at its pin plus the insertion delay of its own tree, which
# the run record compares with the mean arrival at the top's registers.
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach pin [get_pins u_part*/clk] {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "tree: %s at %s %.3f ns, top registers at %.3f ns" [get_full_name $pin] $corner \
        [expr {($early + $late) / 2.0}] $mean]
    }
  }
}

# Repair
# Setup to the stage margin beyond the uncertainty, hold at both corners.
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_MARGIN_CTS) - $::env(SIGNOFF_UNCERTAINTY)}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
