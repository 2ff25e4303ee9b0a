# Antenna diodes at the partitions' pins
# A partition's view gives its pins' antenna areas, but the top's router repairs only what it can
# see, and a net that crosses the partition's edge is judged whole only in the merged GDS. So every
# input pin of a partition gets an sg13g2_antennanp beside it, and so does every gate of the top
# that a partition output drives. The legalizer then finds them room in the nearest rows.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antennas: no sg13g2_antennanp in the libraries"
}

proc add_diode {block master net x y} {
  set name "partition_antenna_[incr ::antenna_count]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set ::antenna_count 0
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_part[0-9]+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode_master $net [$box xCenter] [$box yCenter]
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$load eq $iterm || [[$gate getMaster] isBlock] || ![$load isInputSignal]} continue
        set box [$gate getBBox]
        add_diode $block $diode_master $net [$box xMin] [$box yMin]
        incr loads
      }
    }
  }
}
puts "antennas: $inputs diodes at partition inputs, $loads at gates that partitions drive"

global_connect
detailed_placement
check_placement -verbose
