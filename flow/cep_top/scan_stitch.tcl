# Scan chains of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [expr {20.0 * $dbu}]
set first_chain $::env(SCAN_CHAIN_FIRST)
set clocks $::env(SCAN_CLOCKS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Moves a scan_out port off its tie cell and onto a net
proc drive_scan_out {block index net} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no scan_out\[$index\] port"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set tie [driver_of $old]
    if {$tie ne "" && [[[$tie getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}
        && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# Partition chains
# Partition p's chains come out on scan_out[4p] to scan_out[4p+3], in place of the RTL's ties.
set partitions [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
}] {^u_part[0-9]+$}]
foreach name $partitions {
  set inst [$block findInst $name]
  set part [string range $name 6 end]
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    if {$pin eq "NULL"} {
      error "scan stitch: [$inst getName] has no scan_out\[$chain\]"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $pin connect $net
    }
    drive_scan_out $block [expr {4 * $part + $chain}] $net
  }
}
if {4 * [llength $partitions] != $first_chain} {
  error "scan stitch: [llength $partitions] partitions hold [expr {4 * [llength $partitions]}] chains, but the top's start at $first_chain"
}

# Clock of each scan flop, traced back through clock gates and buffers to a port
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $clocks} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which no chain takes"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Second stage behind each synchronizer's first stage
# A first stage is always followed by its own second stage, so no chain ends on it.
set pairs {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {![string match *meta* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}
  }] ""]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set pairs $inst [[lindex $loads 0] getInst]
  }
}
set seconds [dict values $pairs]

# Chains of each clock
# The top's chains start at SCAN_CHAIN_FIRST, one for each entry of SCAN_CLOCKS, with only that
# clock's flops. They are dealt into slabs by height, each walked in a snake of 20 um lanes.
set orders {}
foreach clock [lsort -unique $clocks] {
  set share [lsearch -all $clocks $clock]
  if {![dict exists $flops $clock] || [llength [dict get $flops $clock]] < [llength $share]} {
    error "scan stitch: too few flops on $clock for [llength $share] chains"
  }
  set by_height [lsort -integer -index 2 [dict get $flops $clock]]
  set count [llength $by_height]
  set slabs [llength $share]
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set walk {}
    foreach flop [lrange $by_height [expr {$slab * $count / $slabs}] [expr {($slab + 1) * $count / $slabs - 1}]] {
      lassign $flop inst x y
      set band [expr {int($y / $lane)}]
      lappend walk [list $inst $band [expr {$band % 2 ? -$x : $x}]]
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
    dict set orders [lindex $share $slab] $order
  }
}

# Stitch
foreach index [lsort -integer [dict keys $orders]] {
  set chain [expr {$first_chain + $index}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no scan_in\[$chain\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst [dict get $orders $index] {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  drive_scan_out $block $chain $net
  puts "scan stitch: chain $chain on [lindex $clocks $index] holds [llength [dict get $orders $index]] flops"
}
