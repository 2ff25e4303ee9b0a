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
# Unread ports have no wire, and placement's estimates leave tie cells' nets out, so neither
# counts. Every other driver without parasitics does.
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
  if {[regexp {/L_(HI|LO)$} $name] ||
      ([llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter {direction == input}]])} {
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
# Classes: inside one partition, partition to top, top to partition, between partitions, inside
# the top, SRAM reads (from an SRAM's clock at either level), input ports to registers, registers
# to output ports, the bounded crossings between clk and pclk, and the asynchronous resets. A class
# that no path has reads "none".
if {[info exists ::env(CEP_CLASSES)] && $::env(CEP_CLASSES) ne ""} {
  set resets [get_ports -quiet {rst_n presetn}]
  set srams {}
  set flops_top {}
  set cells_top {}
  foreach instance $partitions {
    set flops($instance) {}
    set cells($instance) {}
  }
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set sram [string match RM_IHPSG13_* [get_property $cell ref_name]]
    if {$sram} { lappend srams $cell }
    set owner top
    foreach instance $partitions {
      if {[string match $instance/* $name]} {
        set owner $instance
        break
      }
    }
    if {$owner eq "top"} {
      lappend cells_top $cell
      if {!$sram} { lappend flops_top $cell }
    } else {
      lappend cells($owner) $cell
      if {!$sram} { lappend flops($owner) $cell }
    }
  }
  set parts_cells {}
  foreach instance $partitions {
    set parts_cells [concat $parts_cells $cells($instance)]
  }
  foreach cell [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      set name [get_full_name $cell]
      if {[lsearch -exact [lmap c $srams {get_full_name $c}] $name] < 0} {
        lappend srams $cell
        set owner top
        foreach instance $partitions {
          if {[string match $instance/* $name]} { set owner $instance }
        }
        if {$owner eq "top"} { lappend cells_top $cell } else { lappend cells($owner) $cell }
      }
    }
  }
  puts "class $::env(CEP_MODE) $::env(CEP_CORNER): [llength $srams] SRAMs, [llength $flops_top] top registers"
  proc class_worst {label args} {
    foreach {option value} $args {
      if {![llength $value]} {
        error "flat timing: the class $label has nothing for $option"
      }
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
      puts "class $::env(CEP_MODE) $::env(CEP_CORNER): $label none"
      return
    }
    set path [lindex $paths 0]
    puts [format "class %s %s: %s %.3f from %s to %s" $::env(CEP_MODE) $::env(CEP_CORNER) $label \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] rst_n]
  set inputs [lsearch -all -inline -not -exact $inputs presetn]
  foreach instance $partitions {
    class_worst "inside_partition $instance" -from $flops($instance) -to $cells($instance)
  }
  class_worst partition_to_top -from [concat {*}[lmap i $partitions {set flops($i)}]] -to $cells_top
  class_worst top_to_partition -from $flops_top -to $parts_cells
  foreach from $partitions {
    foreach to $partitions {
      if {$from ne $to} {
        class_worst "between_partitions $from $to" -from $flops($from) -to $cells($to)
      }
    }
  }
  class_worst inside_top -from $flops_top -to $cells_top
  class_worst sram_read -from $srams
  class_worst input_port -from [get_ports $inputs]
  class_worst output_port -to [all_outputs]
  if {[llength [get_clocks -quiet pclk]]} {
    class_worst crossing_clk_to_pclk -from [get_clocks clk] -to [get_clocks pclk]
    class_worst crossing_pclk_to_clk -from [get_clocks pclk] -to [get_clocks clk]
  }
  class_worst reset -from $resets
  # Failing endpoints
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set handle [open $stem.failing.txt w]
  foreach path $failing {
    puts $handle [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  close $handle
  puts "class $::env(CEP_MODE) $::env(CEP_CORNER): failing_endpoints [llength $failing]"
}
