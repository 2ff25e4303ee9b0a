# Input port buffers
# The scan chains are stitched after placement has buffered the ports, so a scan input can meet
# its first flip-flop with nothing between. Every input but the clock whose loads are not a single
# buffer gets one next to its pin, kept out of later repair. An input that nothing reads gets none.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND CLOCK}} continue
  set name [$port getName]
  if {$name eq "clk"} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
  }
  set box [$port getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set stem [string map {[ _ ] ""} $name]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
    -buffer_name ${stem}_port -net_name ${stem}_port]
  set_dont_touch $buffer
  puts "port buffers: $name"
}
