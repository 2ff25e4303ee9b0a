# Output port buffers
# The scan outputs were wired to their ports after placement had buffered the ports, so the last
# flop of a chain, or a partition's scan_out pin at the top, can meet its port bare. Every output
# port whose net is driven by anything but a buffer of its own gets one beside its pin, kept out
# of later repair. The buffer drives the port alone, so other loads of the net see no delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1
      && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue

  set stem [string map {[ _ ] ""} [$port getName]]_port
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set port_net [odb::dbNet_create $block $stem]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED

  # A net that still bears the port's name would be written as the port's own bit in the
  # netlist, where it shorts the buffer's input to its output. It gets a name of its own.
  if {[$net getName] eq [$port getName]} {
    $net rename [string map {[ _ ] ""} [$port getName]]_source
  }
  set_dont_touch [get_cells ${stem}_buffer]
  incr added
  puts "output buffers: [$port getName]"
}
puts "output buffers: $added added"
