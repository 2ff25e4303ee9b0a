# Spare cells for metal-only fixes, both levels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name in the library"
  }
  return $master
}

# Cluster contents
set gate_cells {
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set flop_cells {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1}

# Fences
# A cluster inside an exclusive fence joins the fence's group, or legalization would push it out.
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach area [$region getBoundaries] {
    lappend fences [list [$region getName] $group [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}

proc fence_at {fences x y} {
  foreach fence $fences {
    lassign $fence name group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $fence
    }
  }
  return ""
}

# Macros
# The flow has already cut the rows around the macros and their halos. A row that still meets a
# macro would be a floorplan fault, so it stops here.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Row segments
# Each row is split where a fence starts or ends, so that every segment lies inside one fence or
# outside all of them.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
        [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      error "spare cells: row [$row getName] runs under a macro"
    }
  }
  set cuts [list [$box xMin] [$box xMax]]
  foreach fence $fences {
    lassign $fence name group x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    foreach x [list $x0 $x1] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend cuts $x
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  for {set i 1} {$i < [llength $cuts]} {incr i} {
    set x0 [lindex $cuts [expr {$i - 1}]]
    set x1 [lindex $cuts $i]
    set fence [fence_at $fences [expr {($x0 + $x1) / 2}] [$box yCenter]]
    lappend segments [list [lindex $fence 0] $x0 [$box yMin] $x1 [$box yMax] $row]
  }
}

# Blocks of rows
# Segments with the same ends and fence that touch from one row to the next make one block.
set blocks {}
foreach segment [lsort -integer -index 2 $segments] {
  lassign $segment fence x0 y0 x1 y1 row
  set key [list $fence $x0 $x1]
  if {[dict exists $blocks $key] && [lindex [dict get $blocks $key] end 1] == $y0} {
    set stacks [dict get $blocks $key]
    lset stacks end 1 $y1
    lset stacks end 2 [concat [lindex $stacks end 2] [list $row]]
    dict set blocks $key $stacks
  } else {
    dict lappend blocks $key [list $y0 $y1 [list $row]]
  }
}

# Cluster footprint
# The cells stand in two rows side by side, about half the cluster's width each. A block too
# narrow for that holds no cluster of the lattice (the west strip at the top), and neither does a
# single row left over where a fence edge falls inside a row, since the blocks beside it reach it.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_area 0
foreach {name count} [concat $gate_cells $flop_cells] {
  set master [master_of $name]
  set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight]}]
}
foreach name {sg13g2_tiehi sg13g2_tielo} {
  set master [master_of $name]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight]}]
}
set footprint [expr {$cluster_area / $site_height / 2}]

# Lattice
# Every standard cell must be within 200 um (Manhattan) of a cluster's centre. A block of w by h
# is cut into nx by ny cells with one cluster at the centre of each, and the fewest clusters are
# kept for which w/2nx + h/2ny stays within the reach. The reach is 15 um short of the rule,
# because legalization spreads a cluster over about that much.
set reach [expr {185.0 * $dbu}]
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) * $dbu : 0}]
set lattice {}
set shapes {}
dict for {key stacks} $blocks {
  lassign $key fence x0 x1
  foreach stack $stacks {
    lassign $stack y0 y1 rows
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $footprint || [llength $rows] < 2} continue
    set best ""
    for {set ny 1} {$ny <= 20} {incr ny} {
      set nx [expr {int(ceil($width / (2.0 * ($reach - $height / (2.0 * $ny)))))}]
      if {$height / (2.0 * $ny) >= $reach} continue
      if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
        set best [list $nx $ny]
      }
    }
    lassign $best nx ny

    # A block one cluster deep keeps its clusters within SPARE_PITCH of each other along its
    # length, so that a fix anywhere along it finds four clusters within 300 um.
    if {$pitch > 0 && $ny == 1 && $width > $pitch} {
      set nx [expr {max($nx, int(ceil($width / $pitch)))}]
    }
    if {$pitch > 0 && $nx == 1 && $height > $pitch} {
      set ny [expr {max($ny, int(ceil($height / $pitch)))}]
    }
    lappend shapes [list $fence $x0 $y0 $x1 $y1 $nx $ny]
    for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
      for {set i 0} {$i < $nx} {incr i} {
        set x [expr {$x0 + ($i + 0.5) * $width / $nx}]
        set y [expr {$y0 + ($j + 0.5) * $height / $ny}]
        lappend lattice [list $y $x $fence $rows]
      }
    }
  }
}
if {![llength $lattice]} {
  error "spare cells: no rows for a cluster"
}

# Clock and scan enable of the nearest flops
# A spare flop takes the scan enable of its nearest flop and the root of that flop's clock: the
# port's net, traced back through clock gates and buffers, so the tree builder hangs it on an
# ungated leaf.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set enable [[$inst findITerm SCE] getNet]
  if {$root eq "" || $enable eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [$box xCenter] [$box yCenter] $root $enable]
}
if {![llength $flops]} {
  error "spare cells: no scan flop with a clock from a port and a scan enable"
}

proc nearest_flop {flops x y} {
  set best ""
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$flop]
    }
  }
  return $best
}

# One cluster
# Every input is tied low but the flop's reset, which is tied high, so an ECO lifts one pin and
# leaves the rest tied. Outputs stay unconnected, except the flop's Q, which the scan stitch takes.
# A tie net carries up to 27 loads, far over the library's fan-out of 8, and repair would split
# it, so the tie nets are kept from repair along with the cells. The flops are left free, because
# the tree builder must connect them.
proc tie {prefix kind} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master_of sg13g2_tie$kind] ${prefix}_tie$kind]
  set net [odb::dbNet_create $block ${prefix}_[expr {$kind eq "hi" ? "one" : "zero"}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setDoNotTouch 1
  return [list $inst $net]
}

proc spare_cluster {prefix contents x y rows group clock enable} {
  set block [ord::get_db_block]
  lassign [tie $prefix hi] high one
  lassign [tie $prefix lo] low zero
  set cells [list $high $low]
  set taken {}
  foreach {name count} $contents {
    for {set n 0} {$n < $count} {incr n} {
      set k [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
      dict set taken $name [expr {$k + 1}]
      set inst [odb::dbInst_create $block [master_of $name] ${prefix}_[string range $name 7 end]_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SCE { $iterm connect $enable }
          SCD {}
          RESET_B { $iterm connect $one }
          default { $iterm connect $zero }
        }
      }
      if {![string match sg13g2_sdfrbp* $name]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1

  # Two rows, centred on the lattice point
  set nearest ""
  foreach row $rows {
    set distance [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row]
    }
  }
  set first [lindex $nearest 1]
  set index [lsearch $rows $first]
  set second [lindex $rows [expr {$index + 1 < [llength $rows] ? $index + 1 : max($index - 1, 0)}]]
  set parts {{} {}}
  set widths {0 0}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset parts $side [concat [lindex $parts $side] [list $inst]]
    lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
  }
  foreach part $parts width $widths row [list $first $second] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set left [expr {max([$box xMin], min([$box xMax] - $width, round($x) - $width / 2))}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $step) * $step}]
    foreach inst $part {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      if {$group ne ""} { $group addInst $inst }
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $cells
}

# Clusters
# The lattice is walked from north to south and west to east. Every cluster is a flop cluster,
# where every second one would do for the mix, because a fix of four flops needs four clusters
# close by. With alternate flop clusters the worst point of the partition's rows finds its fourth
# spare flop about 1,100 um away, with all of them about 570 um.
set count 0
set area 0.0
foreach point [lsort -real -decreasing -index 0 [lsort -real -index 1 $lattice]] {
  lassign $point y x fence rows
  set group [expr {$fence eq "" ? "" : [lindex [fence_at $fences $x $y] 1]}]
  set near [nearest_flop $flops $x $y]
  set prefix [format spare_c%03d $count]
  set cells [spare_cluster $prefix [concat $gate_cells $flop_cells] $x $y $rows $group \
    [lindex $near 3] [lindex $near 4]]
  foreach inst $cells {
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  incr count
}
foreach shape $shapes {
  lassign $shape fence x0 y0 x1 y1 nx ny
  puts [format "spare cells: rows (%.1f, %.1f) to (%.1f, %.1f)%s, %.1f by %.1f um, %d by %d clusters" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] [expr {$fence eq "" ? "" : " in $fence"}] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $nx $ny]
}
puts [format "spare cells: %d clusters, %.0f um2" $count $area]

# Spares in the west strip
# The strip's fence is too narrow for a cluster and no other row comes near partition 0's pins,
# so each partition gets a buffer and an inverter of its own, with their ties, level with the
# middle of its line ports.
set strip ""
foreach fence $fences {
  if {[lindex $fence 0] eq "west_strip"} { set strip $fence }
}
if {$strip ne ""} {
  lassign $strip name group x0 y0 x1 y1
  set strip_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend strip_rows $row
    }
  }
  set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]
  set ports {}
  foreach port [$block getBTerms] {
    if {[regexp {^line([0-9]+)_} [$port getName] -> part]} {
      dict lappend ports $part [[lindex [$port getBPins] 0] getBBox]
    }
  }
  set strip_area 0.0
  foreach part [lsort -integer [dict keys $ports]] {
    set ys [lmap box [dict get $ports $part] { $box yCenter }]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near [nearest_flop $flops $x0 $y]
    set cells [spare_cluster spare_w$part {sg13g2_buf_4 1 sg13g2_inv_2 1} [expr {($x0 + $x1) / 2}] $y \
      $strip_rows $group [lindex $near 3] [lindex $near 4]]
    foreach inst $cells {
      set strip_area [expr {$strip_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  puts [format "spare cells: %d sets in the west strip, %.0f um2" [dict size $ports] $strip_area]
}

# Supply pins
# The power grid's global connections were made before these cells existed.
global_connect
