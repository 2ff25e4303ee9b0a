# Picture of a routed level with its spare cells highlighted
# Inputs: CEP_LEFS, CEP_DEF, CEP_OUT (PNG), CEP_RESOLUTION (um a pixel). Run in openroad with
# QT_QPA_PLATFORM=offscreen.

foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
read_def $::env(CEP_DEF)

# Every other standard cell is taken out of this session's copy, so that the spares stand out
# beside the macros. Nothing is written back.
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr found
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {!$found} {
  puts "SPARE PICTURE FAILED: no spare cell in $::env(CEP_DEF)"
  exit 1
}
puts "spare picture: $found spare cells"

# Wires and straps are left out.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(CEP_RESOLUTION) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(CEP_OUT)
