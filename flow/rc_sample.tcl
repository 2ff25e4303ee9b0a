# Wire parasitics of one routed level, for the net capacitance check and the fit of the
# per-layer RC to extraction
# Inputs: CEP_STEP (estimate, unit or extract), CEP_ODB, CEP_LIBS, CEP_OUT (folder), and
# CEP_RC for the estimates or CEP_RULES (extraction rules) for the extraction.
# The estimate steps read the global routes, the extraction step the detailed routes, and it
# also writes each signal net's routed length by layer and its via count.

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_db $::env(CEP_ODB)
set out $::env(CEP_OUT)

if {$::env(CEP_STEP) eq "estimate"} {
  source $::env(CEP_RC)
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  exit
}

# Unit estimates
# One layer is set to 1 fF/um and the others to almost nothing, so that each net's total in
# unit_LAYER.spef is its estimated length on that layer in um. The vias carry no capacitance
# in the flow's values, and the fit relies on that.
if {$::env(CEP_STEP) eq "unit"} {
  source $::env(CEP_RC)
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach layer $layers {
    foreach other $layers {
      set capacitance [expr {$other eq $layer ? 1.0E-03 : 1.0E-10}]
      set_layer_rc -layer $other -resistance 4.4E-04 -capacitance $capacitance
    }
    estimate_parasitics -global_routing -spef_file $out/unit_$layer.spef
  }
  exit
}

extract_parasitics -ext_model_file $::env(CEP_RULES)
write_spef $out/extract.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/lengths.tsv w]
puts $handle "net\tlayer\tlength_um\tvias"
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths {}
  set vias 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY])}]
  }
  dict for {layer length} $lengths {
    puts $handle [format "%s\t%s\t%.3f\t%d" [$net getName] $layer [expr {double($length) / $dbu}] $vias]
  }
}
close $handle
