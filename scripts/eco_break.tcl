# Bad input for the ECO stage: a routed copy of the partition that misses setup, hold and fan-out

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
source [file join [file dirname [info script]] .. flow eco_route.tcl]
set block [ord::get_db_block]
set out $::env(CEP_OUT)
file mkdir $out

estimate_parasitics -placement
set snapshot [eco_snapshot]
remove_fillers
source $::env(CEP_FASTROUTE)
global_route -start_incremental

# Hold
# Every delay cell that hold repair put in front of an SRAM's data input goes, and every other
# delay cell of the design with it (the spares aside), so hold misses at the fast corner whatever
# margin a layout was built with.
set delays {}
set sram_delays 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend delays [$inst getName]
    foreach load [[$iterm getNet] getITerms] {
      if {[string match *u_macro [[$load getInst] getName]] && [string match A_DIN* [[$load getMTerm] getName]]} {
        incr sram_delays
      }
    }
  }
}
set delays [lsort -unique $delays]
if {!$sram_delays} {
  error "eco break: no delay cell drives an SRAM data input"
}
remove_buffers {*}$delays
puts "eco break: removed [llength $delays] delay cells, $sram_delays of them before SRAM data inputs"

# Setup
# Of the 200 worst setup paths, the one with the most buffers has up to eight of them made the
# slowest delay cell.
set slowed {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  if {[llength $buffers] > [llength $slowed]} {
    set slowed $buffers
  }
}
set slowed [lrange $slowed 0 7]
if {![llength $slowed]} {
  error "eco break: no buffer on the worst setup paths"
}
foreach name $slowed {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
}
puts "eco break: [llength $slowed] buffers on one of the worst setup paths made delay cells: [join $slowed {, }]"

# Fan-out
# The fan-out buffer whose loads, added to those of its driver's net, make the largest net goes, so
# that net is over the library's fan-out limit.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
set merged ""
set merged_loads 0
foreach inst [$block getInsts] {
  if {![string match fanout* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set loads -1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr loads [load_count [$iterm getNet]]
    }
  }
  if {$loads > $merged_loads} {
    set merged [$inst getName]
    set merged_loads $loads
  }
}
if {$merged eq "" || $merged_loads <= 8} {
  error "eco break: no fan-out buffer whose removal leaves a net over 8 loads"
}
remove_buffers $merged
puts "eco break: removed fan-out buffer $merged, its driver's net now has $merged_loads loads"

# Route the damage
set violations [eco_place_and_route $snapshot $::env(CEP_FILL_CELLS) $out/break.drc.rpt]
if {$violations != 0} {
  error "eco break: the broken copy routed with $violations violations"
}
write_db $out/broken.odb
puts "eco break: $out/broken.odb written, routed with 0 violations"
