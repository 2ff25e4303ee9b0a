# Scan chains
# The scan flip-flops are stitched by location after the first global placement, into
# SCAN_CHAINS chains on clk of nearly equal length. The flops are dealt into horizontal slabs,
# one a chain, and each slab is walked in a snake of 20 um lanes. A synchronizer's first stage is
# always followed by its own second stage, so no chain ends on it and no other flop loads it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set lane [expr {20.0 * $dbu}]

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "scan stitch: [llength $flops] scan flops for $chains chains"
}

# Second stage behind each synchronizer's first stage
# A first stage is a flop whose output loads exactly one pin, the data pin of another flop, and
# whose own data comes from a port or a flop of the reset synchronizer's release.
proc synchronizer_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {![string match *meta* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set pairs $inst [[lindex $loads 0] getInst]
    }
  }
  return $pairs
}
set pairs [synchronizer_pairs $block]
set seconds [dict values $pairs]

# Slabs and snakes
set by_height [lsort -integer -index 2 $flops]
set count [llength $by_height]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set walk {}
  foreach flop [lrange $by_height $first $last] {
    lassign $flop inst x y
    set band [expr {int($y / $lane)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend walk [list $inst $band $key]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {
    set inst [lindex $flop 0]
    if {$inst in $seconds} continue
    lappend order $inst
    if {[dict exists $pairs $inst]} {
      lappend order [dict get $pairs $inst]
    }
  }
  lappend orders $order
}

# Stitch
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst [lindex $orders $chain] {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set net [output_net $block $inst]
  }

  # The port was tied low until now.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan stitch: chain $chain holds [llength [lindex $orders $chain]] flops"
}
