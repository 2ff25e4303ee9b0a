# Spare cells of a placed or routed level, run in the router
# Inputs: CEP_ODB (the level's database), CEP_LEVEL (part or top)

set level $::env(CEP_LEVEL)
if {$level ni {part top}} {
  puts "SPARE CELLS FAIL: CEP_LEVEL is '$level', not part or top"
  exit 1
}
if {![file readable $::env(CEP_ODB)]} {
  puts "SPARE CELLS FAIL: cannot read $::env(CEP_ODB)"
  exit 1
}
if {[catch {read_db $::env(CEP_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  puts "SPARE CELLS FAIL: cannot read $::env(CEP_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Faults by rule
set rules {naming mix ties outputs clock chains dont_touch coverage sizing}
set faults {}
foreach rule $rules {
  dict set faults $rule {}
}
proc fault {rule text} {
  dict lappend ::faults $rule $text
}

proc um {value} {
  return [expr {$value / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc at {x y} {
  return [format "(%.1f, %.1f)" [um $x] [um $y]]
}
proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_* $name]} {
    return [string range $name 7 end]
  }
  return $name
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}
# Root of a net through buffers and inverters, with the count of inversions on the way
proc enable_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { return "NULL" }
  return [list $net [expr {$inversions % 2}]]
}
proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Loads of a net: input pins of cells (antenna diodes aside) and output ports
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {OUTPUT INOUT}} {
      lappend loads $port
    }
  }
  return $loads
}
proc load_name {load} {
  if {[string match *dbBTerm* $load]} {
    return "port [$load getName]"
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Partitions at the top
set partitions {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-9]+)$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
}

# Spares by name
# A cluster's cells are spare_cNNN_<cell>_<k> and its ties spare_cNNN_tiehi and spare_cNNN_tielo.
# The top's west strip holds spare_wP_buf_4_0 and spare_wP_inv_2_0 for partition P, and may hold
# ties of its own.
set spares {}
set clusters {}
set numbers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set kind [kind_of $inst]
  if {[regexp {^spare_c([0-9]{3})_(tiehi|tielo)$} $name -> index expected]} {
    set group c$index
    set role tie
  } elseif {[regexp {^spare_c([0-9]{3})_(.+)_([0-9]+)$} $name -> index expected number]} {
    set group c$index
    set role [expr {[regexp {^s?df} $expected] ? "flop" : "gate"}]
    dict lappend numbers [list $group $expected] $number
  } elseif {$level eq "top" && [regexp {^spare_w([0-9]+)_(tiehi|tielo)$} $name -> index expected]} {
    set group w$index
    set role tie
  } elseif {$level eq "top" && [regexp {^spare_w([0-9]+)_(buf_4|inv_2)_0$} $name -> index expected]} {
    set group w$index
    set role gate
  } else {
    fault naming "$name ([[$inst getMaster] getName]) is not a spare name of this level"
    continue
  }
  if {$kind ne $expected} {
    fault naming "$name is a [[$inst getMaster] getName], not sg13g2_$expected"
  }
  if {[string index $group 0] eq "w" && ![dict exists $partitions [string range $group 1 end]]} {
    fault naming "$name names partition [string range $group 1 end], which the top lacks"
  }
  dict set spares $inst [list $group $kind $role]
  if {[string index $group 0] eq "c"} {
    dict lappend clusters $group $inst
  }
}
dict for {key list} $numbers {
  lassign $key group kind
  set sorted [lsort -integer $list]
  for {set expected 0} {$expected < [llength $sorted]} {incr expected} {
    if {[lindex $sorted $expected] != $expected} {
      fault naming "$group numbers its $kind spares [join $sorted {, }], not from 0 up"
      break
    }
  }
}

if {![dict size $spares]} {
  puts "SPARES FAULT mix: [$block getName] holds no spare cell"
  puts "SPARE CELLS FAIL: 1 faults in mix"
  exit 1
}

# Mix
set gate_mix {inv_2 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 xor2_1 1 buf_4 1 dlygate4sd3_1 1 tiehi 1 tielo 1}
set flop_mix [dict replace $gate_mix mux2_1 2 sdfrbpq_1 1]
set flop_clusters 0
dict for {group insts} $clusters {
  set counts {}
  foreach inst $insts {
    dict incr counts [lindex [dict get $spares $inst] 1]
  }
  set has_flop 0
  foreach kind [dict keys $counts] {
    if {[regexp {^s?df} $kind]} { set has_flop 1 }
  }
  set mix [expr {$has_flop ? $flop_mix : $gate_mix}]
  incr flop_clusters $has_flop
  set wrong {}
  foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    if {$have != $want} {
      lappend wrong "$have $kind (not $want)"
    }
  }
  if {[llength $wrong]} {
    fault mix "[expr {$has_flop ? "flop" : "gate"}] cluster $group holds [join $wrong {, }]"
  }
}
set cluster_count [dict size $clusters]
set gate_clusters [expr {$cluster_count - $flop_clusters}]
puts "clusters: $cluster_count, $gate_clusters gate clusters and $flop_clusters flop clusters"
if {!$cluster_count} {
  fault mix "[$block getName] holds no spare cluster"
} elseif {$flop_clusters < $cluster_count / 2} {
  fault mix "$flop_clusters of $cluster_count clusters hold a flop, fewer than [expr {$cluster_count / 2}]"
}

# Tie nets
# Each tie drives its own net, spare_cNNN_one or spare_cNNN_zero (spare_wP_ for the strip's).
set tie_nets {}
dict for {inst entry} $spares {
  lassign $entry group kind role
  if {$role ne "tie"} continue
  set pin [$inst findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  if {$net eq "NULL"} {
    fault ties "[$inst getName] drives no net"
    continue
  }
  set expected spare_${group}_[expr {$kind eq "tiehi" ? "one" : "zero"}]
  if {[$net getName] ne $expected} {
    fault naming "[$inst getName] drives [$net getName], not $expected"
  }
  dict set tie_nets $net $group
  foreach load [loads_of $net] {
    if {[string match *dbBTerm* $load] || ![dict exists $spares [$load getInst]]} {
      fault ties "tie net [$net getName] of [$inst getName] reaches [load_name $load], which is not a spare"
    }
  }
}
proc own_tie {group kind} {
  set net [[ord::get_db_block] findNet spare_${group}_$kind]
  if {$net eq "NULL" || ![dict exists $::tie_nets $net]} {
    return ""
  }
  return $net
}

# Inputs on ties
# A cluster's inputs take its own ties, a strip spare's any spare tie. A flop's D is 0 and its
# RESET_B 1, while its clock and scan pins belong to the design.
dict for {inst entry} $spares {
  lassign $entry group kind role
  if {$role eq "tie"} continue
  set own [lmap tie {one zero} { own_tie $group $tie }]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$role eq "flop" && $pin in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    set where "[$inst getName]/$pin"
    if {$net eq "NULL"} {
      fault ties "$where is unconnected"
    } elseif {$role eq "flop" && $pin eq "D"} {
      if {$net ne [lindex $own 1]} {
        fault ties "$where is on [$net getName], not on spare_${group}_zero"
      }
    } elseif {$role eq "flop" && $pin eq "RESET_B"} {
      if {$net ne [lindex $own 0]} {
        fault ties "$where is on [$net getName], not on spare_${group}_one"
      }
    } elseif {[string index $group 0] eq "w"} {
      if {![dict exists $tie_nets $net]} {
        fault ties "$where is on [$net getName], which no spare tie drives"
      }
    } elseif {$net ni $own} {
      fault ties "$where is on [$net getName], not on spare_${group}_one or spare_${group}_zero"
    }
  }
}

# Unloaded outputs
dict for {inst entry} $spares {
  lassign $entry group kind role
  if {$role ne "gate"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads_of [$iterm getNet]] {
      fault outputs "[$inst getName]/[[$iterm getMTerm] getName] drives [load_name $load]"
    }
  }
}

# Spare flops: clock, chain and test enable
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $spares $inst]} {
    lappend scan_flops [list $inst {*}[centre $inst]]
  }
}
set clock_ports [expr {$level eq "top" ? {clk pclk} : {clk}}]

# The clock is traced back through the tree's buffers and inverters to a port. Before the tree the
# flop sits on the port's net or on the net behind the port buffer.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list fault "an unconnected pin"]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list fault "net [$net getName], which has no driver"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GATE] ne "NULL" || [regexp {^sg13g2_s?lgcp_} [$master getName]]} {
      return [list fault "clock gate [$inst getName] ([$master getName])"]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return [list fault "[$inst getName] ([$master getName]), neither a buffer nor an inverter"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list fault "no port within 64 stages"]
}

# Scan path: back from SCD to a scan flop's Q or scan_in, and on from Q to the next flop's SCD or
# scan_out, through the buffers, inverters and delay cells that repair may put into a chain
proc scan_origin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[regexp {^scan_in\[[0-9]+\]$} [$port getName]]} {
        return [list ok "port [$port getName]"]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list fault "net [$net getName], which has no driver"]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return [list ok "[$inst getName]/Q"]
    }
    if {![is_repeater $inst]} {
      return [list fault "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list fault "nothing"]
}
proc scan_successor {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return [list fault "[llength $loads] loads on [$net getName]"]
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[regexp {^scan_out\[[0-9]+\]$} [$load getName]]} {
        return [list ok "port [$load getName]"]
      }
      return [list fault "port [$load getName]"]
    }
    set inst [$load getInst]
    if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "SCD"} {
      return [list ok "[$inst getName]/SCD"]
    }
    if {![is_repeater $inst]} {
      return [list fault [load_name $load]]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq ""} { set net NULL }
  }
  return [list fault "a cell with no load"]
}

dict for {inst entry} $spares {
  lassign $entry group kind role
  if {$role ne "flop"} continue
  set name [$inst getName]
  set lacking [lmap pin {CLK SCD SCE Q} { expr {[$inst findITerm $pin] eq "NULL" ? $pin : [continue]} }]
  if {[llength $lacking]} {
    fault chains "$name ([[$inst getMaster] getName]) has no pin [join $lacking {, }]"
    continue
  }

  lassign [clock_source [[$inst findITerm CLK] getNet]] verdict source
  if {$verdict ne "port"} {
    fault clock "$name/CLK reaches $source"
  } elseif {$source ni $clock_ports} {
    fault clock "$name/CLK comes from port $source, not from [join $clock_ports { or }]"
  }

  lassign [scan_origin [[$inst findITerm SCD] getNet]] verdict source
  if {$verdict ne "ok"} {
    fault chains "$name/SCD comes from $source, not from a scan flop's Q or scan_in"
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    fault chains "$name/Q is unconnected"
  } else {
    lassign [scan_successor $net] verdict target
    if {$verdict ne "ok"} {
      fault chains "$name/Q reaches $target, not one scan flop's SCD or scan_out"
    }
  }

  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance ""
  foreach candidate $scan_flops {
    lassign $candidate flop fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  # Repair splits the scan enable into a buffer tree after the spares are made, so the spare and
  # its nearest flop may sit on different leaves. Both must come from the same root.
  set enable [enable_root [[$inst findITerm SCE] getNet]]
  if {$nearest eq ""} {
    fault chains "$name has no scan flop of the design to take its test enable from"
  } else {
    set expected [enable_root [[$nearest findITerm SCE] getNet]]
    if {$enable eq "NULL" || $enable ne $expected} {
      set got [expr {$enable eq "NULL" ? "no net" : "[[lindex $enable 0] getName] ([lindex $enable 1] inversions mod 2)"}]
      set want [expr {$expected eq "NULL" ? "no net" : "[[lindex $expected 0] getName] ([lindex $expected 1] inversions mod 2)"}]
      fault chains "$name/SCE comes from $got, not from $want like its nearest scan flop [$nearest getName]"
    }
  }
}

# dont_touch
dict for {inst entry} $spares {
  set role [lindex $entry 2]
  if {$role eq "flop" && [$inst isDoNotTouch]} {
    fault dont_touch "[$inst getName] is a flop and must not be dont_touch"
  } elseif {$role ne "flop" && ![$inst isDoNotTouch]} {
    fault dont_touch "[$inst getName] is not dont_touch"
  }
}

# Cluster centres and contents
set centres {}
set cluster_gates {}
set cluster_flops {}
dict for {group insts} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set gates 0
  set flops 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    switch [lindex [dict get $spares $inst] 2] {
      gate { incr gates }
      flop { incr flops }
    }
  }
  dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  dict set cluster_gates $group $gates
  dict set cluster_flops $group $flops
}

# West strip
# The fences are taken off before the clock tree, so a routed top has none. The core west of the
# partitions, which the fence covered, then stands for it.
set strip ""
if {$level eq "top"} {
  foreach region [$block getRegions] {
    if {[$region getName] eq "west_strip" && [$region getRegionType] eq "EXCLUSIVE"} {
      set area [lindex [$region getBoundaries] 0]
      set strip [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
      puts "west strip: fence [at [$area xMin] [$area yMin]] to [at [$area xMax] [$area yMax]] um"
    }
  }
  if {$strip eq "" && [dict size $partitions]} {
    set x1 ""
    set y0 ""
    set y1 ""
    foreach inst [dict values $partitions] {
      set box [$inst getBBox]
      if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
      if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
      if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
    set strip [list [$core xMin] $y0 $x1 $y1]
    puts "west strip: no fence in the database, so the core west of the partitions,\
      [at [$core xMin] $y0] to [at $x1 $y1] um"
  }
  if {$strip eq ""} {
    fault coverage "the top has neither a west strip fence nor partitions to find the strip by"
  }
}
proc in_strip {x y} {
  if {$::strip eq ""} {
    return 0
  }
  lassign $::strip x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Strip spares
# Each partition's buf_4 and inv_2 stand in the strip within 100 um of the middle of the
# partition's line port buffers.
if {$level eq "top" && $strip ne ""} {
  dict for {part inst} $partitions {
    set low ""
    set high ""
    foreach port [$block getBTerms] {
      if {![string match line${part}_* [$port getName]] || [$port getNet] eq "NULL"} continue
      foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isBlock] || [is_diode $buffer]} continue
        set y [lindex [centre $buffer] 1]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
      }
    }
    if {$low eq ""} {
      fault coverage "partition $part has no line port buffer"
      continue
    }
    set middle [expr {($low + $high) / 2.0}]
    foreach kind {buf_4 inv_2} {
      set spare [$block findInst spare_w${part}_${kind}_0]
      if {$spare eq "NULL"} {
        fault coverage "partition $part has no spare_w${part}_${kind}_0 in the west strip"
        continue
      }
      lassign [centre $spare] x y
      set offset [um [expr {abs($y - $middle)}]]
      puts [format "west strip: %s at %s um, %.1f um from the middle of line%s's buffers" \
        [$spare getName] [at $x $y] $offset $part]
      if {![in_strip $x $y]} {
        fault coverage "[$spare getName] at [at $x $y] um is outside the west strip"
      } elseif {$offset > 100.0} {
        fault coverage [format "%s is %.1f um from the middle of line%s's buffers, over 100 um" \
          [$spare getName] $offset $part]
      }
    }
  }
}

# Coverage
# Every standard cell but fill, decap, tap, antenna diode and spare lies within 200 um of a
# cluster's centre, the strip's cells at the top aside.
set worst_distance -1.0
set worst_cell ""
set uncovered {}
set covered_count 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  lassign [centre $inst] x y
  lappend cells [list $inst $x $y]
  if {[in_strip $x $y]} continue
  incr covered_count
  set nearest ""
  set nearest_distance ""
  dict for {group point} $centres {
    lassign $point cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} continue
  set distance [um $nearest_distance]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_cell [list $inst $x $y $nearest]
  }
  if {$distance > 200.0} {
    lappend uncovered [list $distance $inst $x $y $nearest]
  }
}
if {!$covered_count} {
  fault coverage "[$block getName] has no standard cell to cover"
} elseif {$worst_cell ne ""} {
  lassign $worst_cell inst x y nearest
  puts [format "coverage: %d cells, farthest %s at %s um, %.1f um from %s" $covered_count [$inst getName] \
    [at $x $y] $worst_distance $nearest]
  foreach entry [lsort -real -decreasing -index 0 $uncovered] {
    lassign $entry distance inst x y nearest
    fault coverage [format "%s at %s um is %.1f um from the nearest cluster %s, over 200 um" [$inst getName] \
      [at $x $y] $distance $nearest]
  }
  if {[llength $uncovered]} {
    puts "coverage: [llength $uncovered] of $covered_count cells over 200 um from every cluster"
  }
}

# Sizing case
# Points every 20 um along each row that holds standard cells, outside the strip. From each point
# the clusters are taken nearest first until they hold 4 flops and 30 gates (ties not counted),
# and the distance of the last one taken must be within 300 um.
set row_cells {}
foreach entry $cells {
  lassign $entry inst x y
  dict lappend row_cells [[$inst getBBox] yMin] $x
}
set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $row_cells [$box yMin]]} continue
  set holds 0
  foreach x [dict get $row_cells [$box yMin]] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set holds 1
      break
    }
  }
  if {!$holds} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + 20 * $dbu}]} {
    if {![in_strip $x $y]} {
      lappend points [list $x $y]
    }
  }
}
set all_flops [tcl::mathop::+ 0 {*}[dict values $cluster_flops]]
set all_gates [tcl::mathop::+ 0 {*}[dict values $cluster_gates]]
set sizing_distance -1.0
set sizing_point ""
if {![llength $points]} {
  fault sizing "[$block getName] has no row with standard cells to sample"
} elseif {$all_flops < 4 || $all_gates < 30} {
  fault sizing "the clusters hold $all_flops flops and $all_gates gates in all, short of 4 and 30"
} else {
  foreach point $points {
    lassign $point x y
    set reach {}
    dict for {group centre} $centres {
      lassign $centre cx cy
      lappend reach [list [expr {abs($cx - $x) + abs($cy - $y)}] $group]
    }
    set flops 0
    set gates 0
    foreach entry [lsort -real -index 0 $reach] {
      lassign $entry distance group
      incr flops [dict get $cluster_flops $group]
      incr gates [dict get $cluster_gates $group]
      if {$flops >= 4 && $gates >= 30} break
    }
    set distance [um $distance]
    if {$distance > $sizing_distance} {
      set sizing_distance $distance
      set sizing_point [list $x $y]
    }
  }
  puts [format "sizing: %d points, the worst at %s um reaches 4 flops and 30 gates within %.1f um" \
    [llength $points] [at {*}$sizing_point] $sizing_distance]
  if {$sizing_distance > 300.0} {
    puts [format "sizing: not held anywhere in the rows: %.1f um at the worst point, over 300 um" $sizing_distance]
  }
}

# Sizing case in the named units
# The case is held at the centroid of the unit's registers (the cells that keep the unit's name):
# the register block at the top, each buffer manager in the partition.
set units [expr {$level eq "top" ? {u_regs} : {u_buffer_mgr}}]
foreach unit $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "${unit}.*" [$inst getName]]} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    fault sizing "no cell of $unit to place the sizing case at"
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set reach {}
  dict for {group centre} $centres {
    lassign $centre cx cy
    lappend reach [list [expr {abs($cx - $x) + abs($cy - $y)}] $group]
  }
  set flops 0
  set gates 0
  set taken {}
  foreach entry [lsort -real -index 0 $reach] {
    lassign $entry distance group
    incr flops [dict get $cluster_flops $group]
    incr gates [dict get $cluster_gates $group]
    lappend taken [format "%s %.0f" $group [um $distance]]
    if {$flops >= 4 && $gates >= 30} break
  }
  set distance [um $distance]
  puts [format "sizing: %s, %d registers around %s um: %s" $unit [llength $xs] [at $x $y] [join $taken {, }]]
  if {$flops < 4 || $gates < 30 || $distance > 300.0} {
    fault sizing [format "%s at %s um reaches 4 spare flops and 30 gates only at %.1f um, over 300 um" \
      $unit [at $x $y] $distance]
  }
}

# Count
set by_cell {}
set area 0.0
dict for {inst entry} $spares {
  set master [$inst getMaster]
  dict incr by_cell [$master getName]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "spares: [dict size $spares] cells, [format %.1f $area] um2"
foreach name [lsort [dict keys $by_cell]] {
  puts [format "spares: %-24s %4d" $name [dict get $by_cell $name]]
}

# Verdict
set total 0
set failed {}
foreach rule $rules {
  set list [dict get $faults $rule]
  if {![llength $list]} continue
  incr total [llength $list]
  lappend failed $rule
  foreach text [lrange $list 0 19] {
    puts "SPARES FAULT $rule: $text"
  }
  if {[llength $list] > 20} {
    puts "SPARES FAULT $rule: [expr {[llength $list] - 20}] more faults of this rule"
  }
}
if {$total} {
  puts "SPARE CELLS FAIL: $total faults in [join $failed {, }]"
  exit 1
}
puts [format "SPARE CELLS PASS: %d clusters (%d with a flop), %d spares of %.1f um2, farthest cell %.1f um\
  (%s), sizing case %.1f um" $cluster_count $flop_clusters [dict size $spares] $area $worst_distance \
  [[lindex $worst_cell 0] getName] $sizing_distance]
