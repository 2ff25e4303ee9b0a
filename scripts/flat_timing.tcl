# Flat timing of the top with every partition's own netlist and parasitics, one mode and one corner
# Inputs: CEP_LIBS, CEP_TOP_NETLIST, CEP_PART_NETLIST, CEP_TOP_SPEF, CEP_PART_SPEFS (instance and
# SPEF pairs), CEP_SDC, CEP_MODE, CEP_CORNER, CEP_CLOCKS (propagated or ideal), CEP_OUT (file stem)

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CEP_PART_NETLIST)
read_verilog $::env(CEP_TOP_NETLIST)
link_design cep_top

# Clocks
# Behind the routed trees the clocks are propagated through the top and into every partition. A
# top without its tree can only be timed on ideal clocks.
set propagated [expr {$::env(CEP_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(CEP_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# Each partition instance gets its own level's extraction under its path, and the top its own.
set partitions [lsort [lmap cell [get_cells -hierarchical *] {
  expr {[get_property $cell ref_name] eq "cep_part" ? [get_full_name $cell] : [continue]}
}]]
set spefs [dict create {*}$::env(CEP_PART_SPEFS)]
if {![llength $partitions]} {
  error "flat timing: the top holds no cep_part instance"
}
if {$partitions ne [lsort [dict keys $spefs]]} {
  error "flat timing: partitions [join $partitions] against parasitics for [join [dict keys $spefs]]"
}
read_spef $::env(CEP_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance [dict get $spefs $instance]
}

# Drivers without parasitics
# Unread ports and unconnected outputs (those of the spare cells) have no wire, and placement's
# estimates leave tie cells' nets out, so none of them counts. Every other driver without
# parasitics does.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no annotation counts in: $annotation"
}
set unannotated 0
set excused 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {[regexp {/L_(HI|LO)$} $name] ||
      ([llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter {direction == input}]]) ||
      ([llength $pin] && ![llength [get_nets -quiet -of_objects $pin]])} {
    incr excused
  } else {
    incr unannotated
    puts "flat timing: no parasitics on the net of $name"
  }
}

# Reports
set stem $::env(CEP_OUT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 -fields {slew cap} > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 -fields {slew cap} > $stem.hold.rpt
set worst {}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  lappend worst [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
}

puts [format "flat %s %s: setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f unannotated %d partial %d excused %d partitions %d" \
  $::env(CEP_MODE) $::env(CEP_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $unannotated $partial $excused [llength $partitions]]
puts "flat $::env(CEP_MODE) $::env(CEP_CORNER): worst setup endpoint [lindex $worst 0]"
puts "flat $::env(CEP_MODE) $::env(CEP_CORNER): worst hold endpoint [lindex $worst 1]"


# Worst setup slack by class of path, and the failing endpoints (with CEP_CLASSES set)
if {[info exists ::env(CEP_CLASSES)] && $::env(CEP_CLASSES) ne ""} {
  source [file join [file dirname [info script]] timing_classes.tcl]
  timing_classes "$::env(CEP_MODE) $::env(CEP_CORNER)" $partitions $stem
}
