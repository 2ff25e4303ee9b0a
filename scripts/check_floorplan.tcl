# Floorplan and scan check of a placed level, run in the router
# Inputs: CEP_DEF (placed DEF), CEP_LEFS (technology LEF first), CEP_CONFIG (the level's flow
# settings), CEP_LEVEL (part or top), CEP_PENDING (the pending list, optional)
#
# Partition: utilization against its target, keep-outs beside the SRAM strips, pin sides and
# order, strip orientation by row, routing layers, and the scan chains.
# Top: no cell but buffers and inverters on a line port's net, the outline's proportions, the
# partitions' order, orientation and channels, the template SRAM's orientation, pin sides, routing
# layers, the utilization of the top's own rows, and the scan chains through the partitions and the
# top.

# Each fault has a kind. A miss that the project has accepted for now stands in signoff/pending
# as DESIGN_floorplan_KIND (CEP_PENDING), and is then reported without failing the check.
set faults {}
proc fault {kind text} {
  lappend ::faults [list $kind $text]
}

# Flow settings
set settings {}
set handle [open $::env(CEP_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  if {![dict exists $::settings $name]} {
    puts "FAULT: the flow settings lack $name"
    exit 1
  }
  return [dict get $::settings $name]
}

foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
read_def $::env(CEP_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Routing layers
# Signals stay on Metal1 to Metal5 at both levels.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[setting $name] ni $signal_layers} {
    fault layers "$name is [setting $name], outside Metal1 to Metal5"
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fault layers "port [$port getName] has a pin on $layer"
      }
    }
  }
}
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $signal_layers} {
      fault layers "net [$net getName] is routed on $layer"
      break
    }
  }
}

# Scan chains
# A chain is traced back from its scan_out port through scan data pins, buffers and inverters
# (repair may have put them in), to the port or pin that feeds it. Returns the flops from the
# last one back and what the trace reached.
proc trace_chain {port flops_name} {
  upvar $flops_name flops
  set net [$port getNet]
  set chain {}
  set reached ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {$driver eq "" || ![dict exists $flops [$driver getInst]]} {
      if {$driver ne ""} {
        set reached "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
      foreach other [$net getBTerms] {
        if {[$other getName] ne [$port getName]} { set reached [$other getName] }
      }
      break
    }
    set inst [$driver getInst]
    if {[dict get $flops $inst]} {
      fault scan "[$inst getName] is on two chains"
      break
    }
    dict set flops $inst 1
    lappend chain $inst
    set net [[$inst findITerm SCD] getNet]
  }
  return [list $chain $reached]
}

# Every scan flop and every clock gate takes its test enable from scan_en, through buffers and
# pairs of inverters at most.
proc check_scan_enable {block} {
  set astray 0
  foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $kind] && $kind ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm SCE] getNet]
    set origin ""
    set inverted 0
    while {$net ne "NULL"} {
      set ports [lmap port [$net getBTerms] { $port getName }]
      if {[llength $ports]} {
        set origin [lindex $ports 0]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind_of]} break
      if {$kind_of eq "inv"} { set inverted [expr {!$inverted}] }
      set net [[$driver findITerm A] getNet]
    }
    if {$origin ne "scan_en" || $inverted} {
      incr astray
      if {$astray <= 10} {
        fault scan "the test enable of [$inst getName] ($kind) does not come from scan_en"
      }
    }
  }
  if {$astray > 10} {
    fault scan "[expr {$astray - 10}] more test enables do not come from scan_en"
  }
}

# Scan flops as a dict from instance to 0 (on no chain yet); other flip-flops are faults.
proc scan_flops {block} {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $kind]} {
      dict set flops $inst 0
    } elseif {[regexp {^sg13g2_df} $kind]} {
      incr plain
    }
  }
  if {$plain} {
    fault scan "$plain flip-flops are not scan flip-flops"
  }
  return $flops
}

if {$::env(CEP_LEVEL) eq "top"} {
  # Line ports at the top
  # The top passes them on buffers only, so that the partitions' west-edge registers are the
  # port registers and the fixed latency counts at the top's pins. Delay cells that hold repair
  # puts on a line net are buffers too.
  set passing {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
  set checked 0
  foreach port [$block getBTerms] {
    if {![string match line* [$port getName]]} continue
    incr checked
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || $net in $seen} continue
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set kind [$master getName]
        set allowed 0
        foreach pattern $passing {
          if {[string match $pattern $kind]} { set allowed 1 }
        }
        if {!$allowed} {
          fault line_ports "[$inst getName] ($kind) is on the net of [$port getName]"
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  if {!$checked} {
    fault line_ports "the top has no line port"
  }
  puts "top: $checked line ports checked"

  # Outline
  # About 4 wide by 5 tall: the width over the height must lie within 5% of 0.8.
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "outline %.2f by %.2f um, %.3f wide per tall" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect / 0.8 - 1.0) > 0.05} {
    fault outline [format "the outline is %.0f by %.0f um, %.2f wide per tall, not within 5%% of 4 by 5 (0.80)" \
      [um [$die dx]] [um [$die dy]] $aspect]
  }

  # Partitions and channels
  # u_part0 to u_partN-1 stand upright against the west strip, each below the one before, with
  # plain channels of at most 30 um between them: no row and no cell.
  set channel_limit 30.0
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-9]+)$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  set count [dict size $partitions]
  if {!$count} {
    fault partitions "the top has no partition u_part<p>"
  }
  set strip [setting WEST_STRIP]
  set widest 0.0
  set previous ""
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $partitions $index]} {
      fault partitions "u_part$index is missing"
      set previous ""
      continue
    }
    set inst [dict get $partitions $index]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fault partitions "[$inst getName] is [$inst getOrient], not R0"
    }
    if {abs([um [expr {[$box xMin] - [$die xMin]}]] - $strip) > 0.01} {
      fault partitions [format "%s stands %.2f um from the west edge, not against the %.2f um strip" \
        [$inst getName] [um [expr {[$box xMin] - [$die xMin]}]] $strip]
    }
    if {$previous ne ""} {
      set above [$previous getBBox]
      set channel [um [expr {[$above yMin] - [$box yMax]}]]
      if {$channel < 0} {
        fault partitions "[$inst getName] is not south of [$previous getName]"
      } else {
        set widest [expr {max($widest, $channel)}]
        if {$channel > $channel_limit} {
          fault channels [format "the channel below %s is %.2f um, over the %.0f um limit" \
            [$previous getName] $channel $channel_limit]
        }
        set x0 [expr {max([$box xMin], [$above xMin])}]
        set x1 [expr {min([$box xMax], [$above xMax])}]
        set y0 [$box yMax]
        set y1 [$above yMin]
        foreach row [$block getRows] {
          set area [$row getBBox]
          if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            fault channels "row [$row getName] reaches into the channel below [$previous getName]"
          }
        }
        set inside 0
        foreach cell [$block getInsts] {
          if {[[$cell getMaster] isBlock]} continue
          set area [$cell getBBox]
          if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr inside
            if {$inside <= 5} {
              fault channels "[$cell getName] stands in the channel below [$previous getName]"
            }
          }
        }
        if {$inside > 5} {
          fault channels "[expr {$inside - 5}] more cells stand in the channel below [$previous getName]"
        }
        puts [format "channel below %s: %.2f um, %d cells" [$previous getName] $channel $inside]
      }
    }
    set previous $inst
  }

  # Template SRAM
  # Upright, so that its pins on the bottom edge face south, and in the band above the partitions.
  set srams [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? "[[$inst getMaster] getName] $inst" : ""}
  }] RM_IHPSG13_1P_64x64*]
  if {[llength $srams] != 1} {
    fault macros "[llength $srams] template SRAMs, not one"
  }
  foreach entry $srams {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne "R0"} {
      fault macros "the template SRAM [$inst getName] is [$inst getOrient], not R0"
    }
    if {$count && [dict exists $partitions 0] && [[$inst getBBox] yMin] < [[[dict get $partitions 0] getBBox] yMax]} {
      fault macros "the template SRAM [$inst getName] is not in the band above u_part0"
    }
  }

  # Pins
  # line<p>_* on the west edge beside partition p, pkt_* on the east edge within a tenth of the
  # die's height from its middle, and the clocks, resets, APB, test and scan pins on the north
  # edge.
  set edge_tolerance [expr {2.0 * $dbu}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set sides {west 0 east 0 north 0}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} {
      fault pins "port $name has no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^line([0-9]+)_} $name -> part]} {
      if {abs($x - [$die xMin]) > $edge_tolerance} {
        fault pins "line port $name is not on the west edge"
      } elseif {![dict exists $partitions $part]} {
        fault pins "line port $name has no partition u_part$part"
      } else {
        set beside [[dict get $partitions $part] getBBox]
        if {$y < [$beside yMin] || $y > [$beside yMax]} {
          fault pins "line port $name is not beside u_part$part"
        }
      }
      dict incr sides west
    } elseif {[string match pkt_* $name]} {
      if {abs($x - [$die xMax]) > $edge_tolerance} {
        fault pins "packet port $name is not on the east edge"
      } elseif {abs($y - $middle) > [$die dy] / 10.0} {
        fault pins [format "packet port %s is %.0f um from the middle of the east edge" $name [um [expr {abs($y - $middle)}]]]
      }
      dict incr sides east
    } elseif {[regexp {^(apb_|scan_|clk$|pclk$|rst_n$|presetn$|test_mode$)} $name]} {
      if {abs($y - [$die yMax]) > $edge_tolerance} {
        fault pins "port $name is not on the north edge"
      }
      dict incr sides north
    } else {
      fault pins "port $name has no side in the floorplan"
    }
  }
  puts "pins by side: $sides"

  # Utilization of the top's own rows
  # Standard-cell area (fill and decap aside) over the area of the rows, which is what is left of
  # the core once the macros, their keep-outs and the channels are cut out, for the whole top and
  # for each region. The unfenced rows hold the dispatcher's and egress's shared logic.
  set regions {}
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      lappend regions [list [$region getName] [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }
  proc region_of {regions x y} {
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
    return unfenced
  }
  set row_area {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    set name [region_of $regions [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]]
    dict set row_area $name [expr {([dict exists $row_area $name] ? [dict get $row_area $name] : 0.0) +
                                   [um [$area dx]] * [um [$area dy]]}]
  }
  set cell_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [$inst getBBox]
    set name [region_of $regions [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]]
    dict set cell_area $name [expr {([dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0) +
                                    [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set all_rows 0.0
  set all_cells 0.0
  foreach name [lsort [dict keys $row_area]] {
    set rows [dict get $row_area $name]
    set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
    set all_rows [expr {$all_rows + $rows}]
    set all_cells [expr {$all_cells + $cells}]
    puts [format "utilization of %-10s %5.1f%% (%.0f um2 of cells over %.0f um2 of rows)" $name \
      [expr {100.0 * $cells / $rows}] $cells $rows]
  }
  set target [setting UTILIZATION_TARGET]
  set tolerance [setting UTILIZATION_TOLERANCE]
  set summary [format "outline %.2f wide per tall, widest channel %.2f um" $aspect $widest]
  if {$all_rows == 0.0} {
    fault utilization "the top has no rows"
  } else {
    set utilization [expr {100.0 * $all_cells / $all_rows}]
    append summary [format ", %.1f%% of the top's rows" $utilization]
    puts [format "utilization %.1f%% of the top's rows (%.0f um2 of cells), target %s%%" $utilization $all_cells $target]
    if {abs($utilization - $target) > $tolerance} {
      fault utilization [format "utilization %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
    }
  }

  # Scan chains
  # Chain c below SCAN_CHAIN_FIRST comes out of partition c / 4. The top's own chains run from
  # scan_in to scan_out through flops of the clock that SCAN_CLOCKS gives them alone.
  set flops [scan_flops $block]
  set first [setting SCAN_CHAIN_FIRST]
  set clocks [setting SCAN_CLOCKS]
  for {set index 0} {$index < $first} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
      fault scan "no port scan_out\[$index\]"
      continue
    }
    lassign [trace_chain $port flops] chain reached
    set expected "u_part[expr {$index / 4}]/scan_out\[[expr {$index % 4}]\]"
    if {[llength $chain] || $reached ne $expected} {
      fault scan "scan_out\[$index\] comes from '$reached', not from $expected"
    }
  }
  proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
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
  set chains 0
  for {set offset 0} {$offset < [setting SCAN_CHAINS]} {incr offset} {
    set index [expr {$first + $offset}]
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
      fault scan "no port scan_out\[$index\]"
      continue
    }
    lassign [trace_chain $port flops] chain reached
    if {![llength $chain]} {
      fault scan "chain $index is not stitched"
      continue
    }
    incr chains
    if {$reached ne "scan_in\[$index\]"} {
      fault scan "chain $index runs from '$reached', not from scan_in\[$index\]"
    }
    if {[string match *meta* [[lindex $chain 0] getName]]} {
      fault scan "chain $index ends on [[lindex $chain 0] getName], the first stage of a synchronizer"
    }
    set clock [lindex $clocks $offset]
    set strays 0
    foreach inst $chain {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
        incr strays
      }
    }
    if {$strays} {
      fault scan "chain $index holds $strays flops that are not on $clock"
    }
    puts "chain $index on $clock: [llength $chain] flops"
  }
  check_scan_enable $block
  set loose [llength [lsearch -all [dict values $flops] 0]]
  if {$loose} {
    fault scan "$loose scan flip-flops are on no chain"
  }
} else {
  # Utilization
  # Standard-cell area (fill and decap aside) over the core less the macros, and sign-off's own
  # figure, which counts the macros as well, over the whole core.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target [setting UTILIZATION_TARGET]
  set tolerance [setting UTILIZATION_TOLERANCE]
  puts [format "utilization %.1f%% (%d cells, %.0f um2, over %.0f um2 of core less macros), target %s%%" \
    $utilization $cells $cell_area [expr {$core_area - $macro_area}] $target]
  puts [format "sign-off's utilisation_pct %.1f%% (cells and macros over the core)" $whole]
  set summary [format "utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fault utilization [format "utilization %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
  }

  # SRAM strips
  # The north row is upright against the core's north edge and the south row mirrored against
  # its south edge, so both face the band.
  set row_height 3.78
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set rows {north 0 south 0}
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {([$box yMin] + [$box yMax]) / 2.0 > $middle} {
      dict incr rows north
      if {$orient ne "R0"} { fault macros "[$inst getName] in the north row is $orient, not R0" }
      if {[um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
        fault macros "[$inst getName] stands off the core's north edge"
      }
    } else {
      dict incr rows south
      if {$orient ne "MX"} { fault macros "[$inst getName] in the south row is $orient, not MX" }
      if {[um [expr {[$box yMin] - [$core yMin]}]] > $row_height} {
        fault macros "[$inst getName] stands off the core's south edge"
      }
    }
  }
  if {[dict get $rows north] != 2 || [dict get $rows south] != 2} {
    fault macros "strips by row: $rows, not two in each"
  }

  # Keep-outs
  # No row and no cell within the halo of a strip.
  set halo_x [expr {[setting MACRO_HALO_X] * $dbu}]
  set halo_y [expr {[setting MACRO_HALO_Y] * $dbu}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
        fault keepouts "row [$row getName] reaches into the keep-out of [$inst getName]"
      }
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set area [$cell getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
        incr intruders
        if {$intruders <= 10} {
          fault keepouts "[$cell getName] lies in the keep-out of [$inst getName]"
        }
      }
    }
  }
  if {$intruders > 10} {
    fault keepouts "[expr {$intruders - 10}] more cells lie in keep-outs"
  }

  # Pins
  # Line ports on the west edge, north to south in port order; all others on the east edge,
  # with clk at its middle.
  set west {}
  set edge_tolerance [expr {2.0 * $dbu}]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} {
      fault pins "port $name has no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set on_west [expr {abs($x - [$die xMin]) <= $edge_tolerance}]
    set on_east [expr {abs($x - [$die xMax]) <= $edge_tolerance}]
    if {[string match line_* $name]} {
      if {!$on_west} { fault pins "line port $name is not on the west edge" }
      lappend west [list $name $y]
    } elseif {!$on_east} {
      fault pins "port $name is not on the east edge"
    }
    if {$name eq "clk"} {
      set offset [um [expr {abs($y - ([$die yMin] + [$die yMax]) / 2.0)}]]
      if {$offset > 5.0} {
        fault pins [format "clk is %.1f um from the middle of the east edge" $offset]
      }
    }
  }
  set order {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match line_* $name]} { lappend order $name }
  }
  set by_place [lmap pin [lsort -real -decreasing -index 1 $west] { lindex $pin 0 }]
  set declared {}
  foreach base {line_in_data line_in_valid line_in_frame line_out_req line_out_frame line_out_data
                line_out_spe line_out_j1} {
    set bits [lsearch -all -inline -regexp $order "^${base}(\\\[\[0-9\]+\\\])?\$"]
    lappend declared {*}[lsort -dictionary -decreasing $bits]
  }
  if {$by_place ne $declared} {
    fault pins "line ports are not in port order from north to south"
  }
  puts "pins: [llength $west] line ports on the west edge"

  # Scan chains
  set flops [scan_flops $block]
  set chains 0
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} continue
    lassign [trace_chain $port flops] chain reached
    if {![llength $chain]} {
      puts "scan_out\[$index\] is not stitched"
      continue
    }
    incr chains
    if {$reached ne "scan_in\[$index\]"} {
      fault scan "chain $index runs from '$reached', not from scan_in\[$index\]"
    }
    if {[string match *meta* [[lindex $chain 0] getName]]} {
      fault scan "chain $index ends on [[lindex $chain 0] getName], the first stage of a synchronizer"
    }
    puts "chain $index: [llength $chain] flops"
  }
  check_scan_enable $block

  set loose [llength [lsearch -all [dict values $flops] 0]]
  if {$chains != [setting SCAN_CHAINS]} {
    fault scan "$chains chains stitched, not [setting SCAN_CHAINS]"
  } elseif {$loose} {
    fault scan "$loose scan flip-flops are on no chain"
  }
}

# Verdict
set pending {}
if {[info exists ::env(CEP_PENDING)] && [file exists $::env(CEP_PENDING)]} {
  set handle [open $::env(CEP_PENDING)]
  foreach line [split [read $handle] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "[$block getName]_floorplan_*" $key]} {
      lappend pending $key
    }
  }
  close $handle
}
set failed 0
set seen {}
foreach entry $faults {
  lassign $entry kind text
  set key "[$block getName]_floorplan_$kind"
  lappend seen $key
  if {$key in $pending} {
    puts "PENDING ($key): $text"
  } else {
    puts "FAULT: $text"
    incr failed
  }
}
foreach key $pending {
  if {$key ni $seen} {
    puts "FAULT: pending row $key has nothing failing under it and must be removed"
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN CHECK FAILED: $failed faults; $summary"
  exit 1
}
puts "FLOORPLAN CHECK PASSED[expr {[llength $faults] ? " with [llength $faults] pending faults" : ""}]: $summary"
