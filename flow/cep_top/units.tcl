# Units of the top's cells

# Per-partition registers of the egress
# The egress takes each partition's words into a receive queue of its own, which stands in that
# partition's slice. The dispatcher's output registers to the partitions stay with its shared
# realignment logic, which feeds all four in one cycle: with them in the slices, that logic
# missed by 1.8 ns. Each name is an array with the partition as its outer index, flattened by
# synthesis, so bit i of a name with n bits belongs to partition i * parts / n. Tie cells that
# the flow adds take the name of the register they serve, so only registers are counted.
set ::per_partition_registers {
  u_egress {egr_ready in_valid in_data in_lane in_sop in_eop in_path in_keep queue_data queue_lane
            queue_sop queue_eop queue_path write_ptr read_ptr queue_count}
}

proc partition_count {block} {
  set parts 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_part[0-9]+$} [$inst getName]] && [[$inst getMaster] isBlock]} {
      incr parts
    }
  }
  if {!$parts} {
    error "units: no partition instance u_part<p> in the block"
  }
  return $parts
}

proc is_register {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

# Unit of a register by its name: band, core, or slice<p>
proc register_unit {name parts widths} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_(apb|apb_reset|regs)\.} $name]} {
    return band
  }
  # The core reset is released to every register of the top, so it is synchronized at the
  # middle of the column rather than beside the pin.
  if {[regexp {^u_core_reset\.} $name]} {
    return core
  }
  if {[regexp {^u_part_regs([0-9]+)\.} $name -> part]} {
    return slice$part
  }
  if {[regexp {^(u_egress)\.([a-z_]+)\[([0-9]+)\]} $name -> unit base bit]} {
    if {$base in [dict get $::per_partition_registers $unit]} {
      return slice[expr {$bit * $parts / [dict get $widths $unit.$base]}]
    }
  }
  if {[regexp {^u_dispatch\.ing_} $name]} {
    return dispatch
  }
  if {[regexp {^(u_dispatch|u_egress)\.} $name]} {
    return core
  }
  return ""
}

# Units of every standard cell, as a dict from instance name to unit
# Synthesis keeps hierarchical names on registers only. Every other cell joins the unit that most
# of its wired neighbours belong to, spreading out from the registers a step at a time. Nets of
# more than 64 pins (clocks, resets, scan enable) join nothing.
proc label_units {block} {
  set parts [partition_count $block]

  # Widths from the highest bit, since synthesis may have dropped constant bits
  set widths {}
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(u_egress)\.([a-z_]+)\[([0-9]+)\]} $name -> unit base bit]} {
      set width [expr {($bit / $parts + 1) * $parts}]
      if {![dict exists $widths $unit.$base] || $width > [dict get $widths $unit.$base]} {
        dict set widths $unit.$base $width
      }
    }
  }

  set units {}
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit ""
    if {[is_register $master]} {
      set unit [register_unit [$inst getName] $parts $widths]
    }
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
    } else {
      lappend open $inst
    }
  }

  set neighbours {}
  foreach inst $open {
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 64} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && ![[$other getMaster] isBlock]} {
          lappend near [$other getName]
        }
      }
    }
    dict set neighbours [$inst getName] $near
  }

  set left [lmap inst $open { $inst getName }]
  while {[llength $left]} {
    set found {}
    set still {}
    foreach name $left {
      set votes {}
      foreach other [dict get $neighbours $name] {
        if {[dict exists $units $other]} {
          dict incr votes [dict get $units $other]
        }
      }
      if {![dict size $votes]} {
        lappend still $name
        continue
      }
      set best ""
      set most 0
      foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
          set best $unit
          set most [dict get $votes $unit]
        }
      }
      dict set found $name $best
    }
    if {![dict size $found]} break
    set units [dict merge $units $found]
    set left $still
  }

  # Ties on the template SRAM's inputs
  # A tie cell wired to the template SRAM alone has no neighbour to take a unit from. Left to the
  # placer, the ties on its BIST inputs stood in the free rows at the top of the column, and their
  # 210 wires ran 600 um west through the band under the SRAM, where global routing overflowed.
  # They join the band, which holds the SRAM's pin edge.
  foreach name $left {
    set inst [$block findInst $name]
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
    set sram_only 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other ne $inst && ![string match RM_IHPSG13_1P_64x64* [[$other getMaster] getName]]} {
          set sram_only 0
        }
      }
    }
    if {$sram_only} {
      dict set units $name band
    }
  }

  # Other cells wired to no register through small nets (port buffers) are left to the placer.
  return $units
}
