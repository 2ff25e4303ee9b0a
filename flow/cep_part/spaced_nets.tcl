# Spacing of long nets
# A net whose global route runs over CEP_SPACED_UM gets twice the spacing on every routing layer,
# so that no other wire runs on the tracks beside it. Half or more of a routed net's capacitance
# is coupling, and it spreads with how many neighbours the router packs beside the net, which the
# global routes cannot tell. With the neighbours held a track away, the capacitance per micron of
# these nets varies less.
#
# The rule covers the lower layers too. The global router charges a net with a rule twice on
# every layer, so with the upper layers alone spaced its guides put the wire on Metal2 and Metal3,
# and the detailed router, which honours the rule on Metal4 and Metal5 only, strayed from them.

set block [ord::get_db_block]
set threshold [expr {$::env(CEP_SPACED_UM) * [$block getDbUnitsPerMicron]}]
create_ndr -name spaced -spacing *2

proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  return $length
}

set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[guide_length $net] <= $threshold} continue
  assign_ndr -ndr spaced -net [$net getName]
  incr spaced
}
puts "spaced nets: $spaced with over $::env(CEP_SPACED_UM) um of global route"
