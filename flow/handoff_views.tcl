# Hand-off views of one routed level at one corner
# Inputs: CEP_LEFS, CEP_DEF, CEP_LIBS (one corner), CEP_SDC (without set_driving_cell), CEP_RULES,
# CEP_CAP_SCALE, CEP_CORNER, CEP_OUT, and in one session CEP_PHYSICAL=1 with CEP_OBSTRUCT (layers)

# Layout
# The level is read from its DEF, so a later stage that rewrites the DEF feeds the views too.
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
file mkdir $out

# Constraints
# Read before the parasitics, since a load set after them is timed wrongly until they are read
# again. The SDC carries no driving cell, or the model would count the clock driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)

# Parasitics
# The rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, so the SPEF gets the same scale in its capacitance unit.
extract_parasitics -ext_model_file $::env(CEP_RULES)
set spef $out/${name}_$corner.spef
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CEP_CAP_SCALE) PF" text]} {
  error "handoff: no '*C_UNIT 1 PF' line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef

# Timing view
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
puts "handoff $name $corner: [file tail $spef] and ${name}_$corner.lib written"

if {[info exists ::env(CEP_PHYSICAL)] && $::env(CEP_PHYSICAL)} {
  # Netlists
  # The logical netlist leaves out fill, tap and decap cells, which have no function. Antenna
  # diodes stay, since they sit on signal nets. The physical one keeps every cell and its supplies.
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[string match {*_fill_*} $master] || [string match {*decap*} $master] || [string match {*tap*} $master]} {
      lappend physical_only $master
    }
  }
  puts "handoff $name: left out of the logical netlist: $physical_only"
  write_verilog -remove_cells $physical_only $out/${name}.v
  write_verilog -include_pwr_gnd $out/${name}_physical.v

  # LEF abstract
  # The writer blocks every layer over the whole outline but for the pins. Obstructions stay only
  # on CEP_OBSTRUCT, so that the supply pins above them can be reached. The step must drop at least
  # one layer, or the writer's output has changed.
  write_abstract_lef -bloat_occupied_layers $out/$name.raw.lef
  set handle [open $out/$name.raw.lef]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set in_obstruction 0
  set skip 0
  set dropped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer ni $::env(CEP_OBSTRUCT)}]
      if {$skip} {
        lappend dropped $layer
        continue
      }
    } elseif {$in_obstruction && $skip} {
      continue
    }
    lappend kept $line
  }
  if {![llength $dropped]} {
    error "handoff: the LEF of $name has no obstruction outside $::env(CEP_OBSTRUCT) to take out"
  }
  set handle [open $out/$name.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $out/$name.raw.lef
  puts "handoff $name: $name.lef written, obstructions on $::env(CEP_OBSTRUCT), taken off [lsort -unique $dropped]"
}
