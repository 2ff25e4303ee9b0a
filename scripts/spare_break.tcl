# Bad input for the spare cell check: a copy of a level with one spare fault of each kind
# Inputs: CEP_ODB (a level with spare clusters), CEP_OUT (folder for broken.odb and broken.txt,
# which names what was broken for the make target's messages)

read_db $::env(CEP_ODB)
set block [ord::get_db_block]
set out $::env(CEP_OUT)
file mkdir $out
set record [open $out/broken.txt w]
proc record {key value} {
  puts $::record "$key $value"
  puts "spare break: $key $value"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare break: no $name"
  }
  return $inst
}

# A dont_touch cell or net refuses every change of its pins, so the flags of the cell and of the
# nets on its pins are lifted for the edit and put back.
proc edit {inst script} {
  set objects [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend objects [$iterm getNet]
    }
  }
  set kept {}
  foreach object [lsort -unique $objects] {
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

# Design cells by name, spares aside, so that every run breaks the same pins
proc design_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

# Clusters
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]{3})_} [$inst getName] -> group]} {
    dict lappend clusters $group $inst
  }
}
set flop_groups {}
set gate_groups {}
foreach group [lsort [dict keys $clusters]] {
  if {[$block findInst spare_${group}_sdfrbpq_1_0] ne "NULL"} {
    lappend flop_groups $group
  } else {
    lappend gate_groups $group
  }
}
if {[llength $flop_groups] < 2 || [dict size $clusters] < 7} {
  error "spare break: [dict size $clusters] clusters, [llength $flop_groups] with a flop, too few to break"
}
lassign $flop_groups touched_group gated_group
lassign [concat $gate_groups [lrange $flop_groups 2 end]] tie_group output_group untouched_group deleted_group

# Tie input onto a signal of the design
set victim [spare spare_${tie_group}_nand2_1_0]
set signal ""
foreach inst [design_cells sg13g2_nand2_1] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    set signal $net
    break
  }
}
if {$signal eq ""} {
  error "spare break: no loaded nand2 output in the design"
}
edit $victim {
  [$victim findITerm A] disconnect
  [$victim findITerm A] connect $signal
}
record tie_pin "[$victim getName]/A"
record tie_net [$signal getName]
record tie_group $tie_group

# Spare output into a design cell
set driver [spare spare_${output_group}_inv_2_0]
set load ""
foreach inst [design_cells sg13g2_nor2_1] {
  if {[[$inst findITerm A] getNet] ne "NULL"} {
    set load $inst
    break
  }
}
if {$load eq ""} {
  error "spare break: no connected nor2 in the design"
}
edit $driver {
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_break_output]
    [$driver findITerm Y] connect $net
  }
  edit $load {
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
  }
}
record output_pin "[$driver getName]/Y"
record output_load "[$load getName]/A"

# dont_touch off a gate and on a flop
set untouched [spare spare_${untouched_group}_buf_4_0]
$untouched setDoNotTouch 0
set touched [spare spare_${touched_group}_sdfrbpq_1_0]
$touched setDoNotTouch 1
record untouched [$untouched getName]
record touched [$touched getName]

# One spare less
set deleted [spare spare_${deleted_group}_xor2_1_0]
edit $deleted {
  foreach iterm [$deleted getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}
$deleted setDoNotTouch 0
odb::dbInst_destroy $deleted
record deleted_group $deleted_group

# A spare flop behind a clock gate
set gate ""
foreach inst [design_cells sg13g2_*lgcp_*] {
  if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "spare break: no clock gate in the design"
}
set gated [spare spare_${gated_group}_sdfrbpq_1_0]
edit $gated {
  [$gated findITerm CLK] disconnect
  [$gated findITerm CLK] connect [[$gate findITerm GCLK] getNet]
}
record gated [$gated getName]
record gate "[$gate getName] ([[$gate getMaster] getName])"

# A cluster moved away
# The cells that the check covers, as it counts them: standard cells that are not fill, decap,
# antenna diode or spare, west of the partitions left out at the top.
set strip_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part[0-9]+$} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    if {$strip_x eq "" || $x < $strip_x} { set strip_x $x }
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  lassign [centre $inst] x y
  if {$strip_x ne "" && $x < $strip_x} continue
  lappend cells [list $inst $x $y]
}
proc centroids {} {
  set result {}
  dict for {group insts} $::clusters {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set result $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $result
}
dict set clusters $deleted_group [lsearch -all -inline -not -exact [dict get $clusters $deleted_group] $deleted]

# The clusters to move are those within 200 um of the cell that the fewest clusters cover, the
# clusters broken above aside. Where the clusters stand closer than 200 um, no one cluster alone
# covers a cell, and then more than one has to go.
set limit [expr {200.0 * [$block getDbUnitsPerMicron]}]
set points [centroids]
set kept [list $tie_group $output_group $untouched_group $deleted_group $touched_group $gated_group]
set bare ""
set covering {}
foreach entry $cells {
  lassign $entry inst x y
  set within {}
  dict for {group point} $points {
    lassign $point cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $limit} {
      lappend within $group
    }
  }
  if {![llength $within]} continue
  set free 1
  foreach group $within {
    if {$group in $kept} { set free 0 }
  }
  if {$free && ($bare eq "" || [llength $within] < [llength $covering])} {
    set bare $inst
    set covering $within
  }
}
if {$bare eq ""} {
  error "spare break: every covered cell has a broken cluster within 200 um"
}

# They go onto the cluster farthest from that cell.
lassign [centre $bare] from_x from_y
set target ""
set target_distance 0
dict for {group point} $points {
  lassign $point x y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  if {$distance > $target_distance} {
    set target $group
    set target_distance $distance
  }
}
lassign [dict get $points $target] to_x to_y
foreach group $covering {
  lassign [dict get $points $group] x y
  set shift_x [expr {round($to_x - $x)}]
  set shift_y [expr {round($to_y - $y)}]
  foreach inst [dict get $clusters $group] {
    edit $inst {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
  }
}
record moved [join $covering ,]
record moved_onto $target
record bare_cell [$bare getName]

# The farthest cell now, as the check will name it
set points [centroids]
set farthest ""
set farthest_distance -1.0
foreach entry $cells {
  lassign $entry inst x y
  set nearest ""
  dict for {group point} $points {
    lassign $point cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest_distance} {
    set farthest $inst
    set farthest_distance $nearest
  }
}
record farthest [$farthest getName]

close $record
write_db $out/broken.odb
puts "spare break: $out/broken.odb written"
