# Worst setup slack by class of path
# Classes: inside one partition, partition to top, top to partition, between partitions, inside
# the top (or inside the level, for a partition alone), SRAM reads (from an SRAM's clock),
# input ports to registers, registers to output ports, the bounded crossings between clk and pclk
# and the asynchronous resets. A partition is either an instance of its netlist (flat timing) or a
# cell with its Liberty view (the top's own timing), whose paths then start and end at its pins.
# A class that no path has reads "none"; one that has nothing to search from stops the script.
# The failing endpoints go to STEM.failing.txt.

proc class_worst {label args} {
  foreach {option value} $args {
    if {![llength $value]} {
      error "timing classes: the class $label has nothing for $option"
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts "class $::class_where: $label none"
    return
  }
  set path [lindex $paths 0]
  puts [format "class %s: %s %.3f from %s to %s" $::class_where $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc timing_classes {where partitions stem} {
  set ::class_where $where
  set srams {}
  set flops_top {}
  set cells_top {}
  set views {}
  foreach instance $partitions {
    set flops($instance) {}
    set cells($instance) {}
  }

  # Owners
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {$reference eq "cep_part" && ![llength $partitions]} {
      lappend views $cell
    } elseif {[string match RM_IHPSG13_* $reference]} {
      lappend srams $cell
    }
  }
  foreach cell [concat [all_registers -cells] $srams] {
    set name [get_full_name $cell]
    set sram [string match RM_IHPSG13_* [get_property $cell ref_name]]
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
  set cells_top [lsort -unique $cells_top]
  set flops_top [lsort -unique $flops_top]
  puts "class $where: [llength $srams] SRAMs, [llength $flops_top] registers outside partitions,\
    [llength $partitions] partition netlists, [llength $views] partition views"

  # Classes
  foreach instance $partitions {
    class_worst "inside_partition $instance" -from $flops($instance) -to $cells($instance)
  }
  set part_flops $views
  set part_cells $views
  foreach instance $partitions {
    set part_flops [concat $part_flops $flops($instance)]
    set part_cells [concat $part_cells $cells($instance)]
  }
  if {[llength $part_flops]} {
    class_worst partition_to_top -from $part_flops -to $cells_top
    class_worst top_to_partition -from $flops_top -to $part_cells
  }
  foreach from $partitions {
    foreach to $partitions {
      if {$from ne $to} {
        class_worst "between_partitions $from $to" -from $flops($from) -to $cells($to)
      }
    }
  }
  class_worst [expr {[llength $part_flops] ? "inside_top" : "inside_level"}] -from $flops_top -to $cells_top
  if {[llength $srams]} {
    class_worst sram_read -from $srams
  }
  set resets [get_ports -quiet {rst_n presetn}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n presetn}} {
      lappend inputs $port
    }
  }
  class_worst input_port -from $inputs
  class_worst output_port -to [all_outputs]
  if {[llength [get_clocks -quiet pclk]]} {
    set core [all_registers -clock clk]
    set apb [all_registers -clock pclk]
    class_worst crossing_clk_to_pclk -from $core -to $apb
    class_worst crossing_pclk_to_clk -from $apb -to $core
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
  puts "class $where: failing_endpoints [llength $failing]"
}
