# Incremental placement and routing after an edit of a routed database

# Every instance with its master, location and signal nets
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [lsort -unique $nets]]
  }
  return $cells
}

# Instances added, resized and removed since a snapshot, as {kind name old_master new_master}
proc eco_differences {before} {
  set block [ord::get_db_block]
  set changes {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    dict set seen $name 1
    if {![dict exists $before $name]} {
      lappend changes [list added $name {} $master]
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      lappend changes [list resized $name [lindex [dict get $before $name] 0] $master]
    }
  }
  dict for {name record} $before {
    if {![dict exists $seen $name] && ![string match sg13g2_fill_* [lindex $record 0]]} {
      lappend changes [list removed $name [lindex $record 0] {}]
    }
  }
  return $changes
}

# Signal nets of every instance that is new, resized, moved or gone since the snapshot
proc eco_touched_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set seen $name 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name record} $before {
    if {![dict exists $seen $name]} {
      foreach net [lindex $record 2] {
        if {[$block findNet $net] ne "NULL"} {
          dict set touched $net 1
        }
      }
    }
  }
  return [dict keys $touched]
}

# Place the edit and route it
# Cells that kept their master are locked while the detailed placer legalizes the new and resized
# ones, so nothing else moves. Touched nets lose their detailed wires, so that the router draws
# them again from the incremental global routes. Returns the router's violation count, -1 when its
# report cannot be read.
proc eco_place_and_route {before fill_cells drc_report} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [eco_touched_nets $before]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  filler_placement $fill_cells
  global_connect

  # Router violations
  if {![file exists $drc_report]} {
    return -1
  }
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    return -1
  }
  return $count
}
