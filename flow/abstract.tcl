# Abstract of a hardened partition: LEF and the timing view of one corner
# Inputs: CEP_LEFS and CEP_DEF (the routed partition as sign-off reads it), CEP_LIBS (one corner),
# CEP_SDC (without set_driving_cell), CEP_RULES (extraction rules), CEP_CAP_SCALE, CEP_CORNER,
# CEP_OUT (folder), and CEP_LEF=1 in the one session that also writes the LEF

# Layout
# The partition is read from the DEF that sign-off reads. Extracted from the flow's database, its
# clock paths came out 40 to 56 ps shorter, and the top was balanced against an early partition.
foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_def $::env(CEP_DEF)
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(CEP_CORNER)
set out $::env(CEP_OUT)

# Constraints
# The SDC leaves out the drivers, because the model would count the clock port's driving cell into
# every arc, and the top gives its own. It is read before the parasitics, since a load set after
# them is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)

# Parasitics
# The routed wires are extracted with the platform's rules. Sign-off reads the slow corner with 12%
# more wire capacitance than the rules give and the fast corner with 12% less, so the extracted
# capacitance is scaled by CEP_CAP_SCALE in the SPEF's unit before it is read back.
extract_parasitics -ext_model_file $::env(CEP_RULES)
set spef $out/${name}_$corner.spef
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CEP_CAP_SCALE) PF" text]} {
  error "abstract: no '*C_UNIT 1 PF' line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef

# Timing view
# The database holds the clock tree, so the clock is propagated and its insertion delay goes into
# the view.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

# Insertion delay, for the run record
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend latencies $arrival
  }
}
if {[llength $latencies]} {
  set sorted [lsort -real $latencies]
  puts [format "abstract %s: clock arrival at %d register pins from %.3f to %.3f ns" $corner \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

# LEF
# Every signal layer is blocked over the whole partition, but for its pins at the edges.
# TopMetal1 carries only the supply pins, which the top joins from TopMetal2, so that layer gets
# no obstruction.
if {[info exists ::env(CEP_LEF)] && $::env(CEP_LEF)} {
  set raw $out/$name.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set lines [split [read $handle] \n]
  close $handle

  set kept {}
  set in_obstruction 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
      if {$skip} {
        incr dropped
        continue
      }
    } elseif {$in_obstruction && $skip} {
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "abstract: the LEF has no obstruction above Metal5 to take out; check the writer's output"
  }
  set handle [open $out/$name.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $raw
  puts "abstract: $out/$name.lef written, obstructions on Metal1 to Metal5 only"
}
