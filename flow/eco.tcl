# Post-route ECO of one mode on a routed database (flow/eco.mk)

define_corners slow fast
foreach lib $::env(CEP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CEP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CEP_ODB)
source $::env(CEP_RC)
source [file join [file dirname [info script]] eco_route.tcl]

set mode $::env(CEP_MODE)
set out $::env(CEP_OUT)
set check_only [expr {[info exists ::env(CEP_CHECK_ONLY)] && $::env(CEP_CHECK_ONLY)}]
file mkdir $out

# Via resistance
# The platform's wire values leave a tenth of the kit's resistance on each cut layer in the
# database. Sign-off extracts with the kit's own, so the technology LEF's values are used here, and
# the database's are put back before it is written.
set handle [open $::env(CEP_TECH_LEF)]
set layer ""
set cut 0
set database_vias {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    dict set database_vias $layer [$tech_layer getResistance]
    $tech_layer setResistance $ohms
    set cut 0
  }
}
close $handle
if {![dict size $database_vias]} {
  error "eco: no cut layer resistance in $::env(CEP_TECH_LEF)"
}

# Parasitics of both corners
# As sign-off reads them: the routed wires extracted with the platform's rules, with 12% more
# capacitance at the slow corner and 12% less at the fast one, scaled in the SPEF's unit.
proc read_parasitics {stem} {
  extract_parasitics -ext_model_file $::env(CEP_RULES)
  write_spef $stem.spef
  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  file delete $stem.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "eco: no '*C_UNIT 1 PF' line in the extracted SPEF"
    }
    set handle [open $stem.$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $stem.$corner.spef
  }
}

proc read_again {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
  }
}

# Slack and limits at both corners
# A pin that the sign-off configuration lists as a macro pin (CEP_MACRO_PINS, pattern and limit in
# pF) is held to that capacitance limit instead of its Liberty's, as sign-off does.
proc timing_state {} {
  set state {}
  foreach corner {slow fast} {
    dict set state setup_$corner [sta::worst_slack -max -corner $corner]
    dict set state hold_$corner [sta::worst_slack -min -corner $corner]
  }
  set violators [limit_violators]
  foreach kind {slew capacitance fan-out} {
    dict set state $kind 0
  }
  dict for {pin list} $violators {
    foreach {kind load} $list {
      if {$kind eq "capacitance"} {
        set held ""
        foreach {pattern limit} $::env(CEP_MACRO_PINS) {
          if {[string match $pattern $pin]} {
            set held $limit
          }
        }
        if {$held ne "" && $load <= $held} continue
      }
      dict incr state $kind
    }
  }
  return $state
}

# A setup slack under CEP_SETUP_GUARD or a hold slack under CEP_HOLD_GUARD counts as a miss, since
# this extraction reads a little more slack than sign-off does.
proc timing_clean {state} {
  foreach corner {slow fast} {
    if {[dict get $state setup_$corner] < $::env(CEP_SETUP_GUARD) || [dict get $state hold_$corner] < $::env(CEP_HOLD_GUARD)} {
      return 0
    }
  }
  return [expr {[dict get $state slew] + [dict get $state capacitance] + [dict get $state fan-out] == 0}]
}

proc timing_text {state} {
  format "setup %+.3f ns (slow) %+.3f ns (fast), hold %+.3f ns (slow) %+.3f ns (fast), %d slew, %d capacitance and %d fan-out violations" \
    [dict get $state setup_slow] [dict get $state setup_fast] [dict get $state hold_slow] [dict get $state hold_fast] \
    [dict get $state slew] [dict get $state capacitance] [dict get $state fan-out]
}

# Pins over a limit, with the limit's name and the pin's value
# The count of pins read from the reports must match the timer's own, so that a line that was not
# understood cannot pass as clean.
proc limit_violators {} {
  set pins {}
  foreach {kind option count} {slew -max_slew max_slew_violation_count capacitance -max_capacitance
                               max_capacitance_violation_count fan-out -max_fanout max_fanout_violation_count} {
    with_output_to_variable text { report_check_types $option -violators -digits 5 }
    set found {}
    foreach line [split $text \n] {
      set words [regexp -all -inline {[^\s()]+} $line]
      if {[lindex $words end] eq "VIOLATED"} {
        set words [lrange $words 0 end-1]
      }
      if {[llength $words] == 4 && [string is double -strict [lindex $words end]]
          && [lindex $words end] < 0 && [get_pins -quiet [lindex $words 0]] ne ""} {
        if {![dict exists $found [lindex $words 0]]} {
          dict set found [lindex $words 0] 1
          dict lappend pins [lindex $words 0] $kind [lindex $words 2]
        }
      }
    }
    if {[dict size $found] != [sta::$count]} {
      error "eco: read [dict size $found] $kind violations from the report, the timer counts [sta::$count]"
    }
  }
  return $pins
}

# Reading before any change
# The constraints are read on extracted wires, as sign-off reads them, because their port budgets
# count from the mean clock arrival that the wires give. Their loads then need the parasitics read
# again.
set start [clock seconds]
read_parasitics $out/$mode
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
read_again $out/$mode
set before_state [timing_state]
puts "eco $mode: read [timing_text $before_state]"

if {[timing_clean $before_state]} {
  set verdict [expr {$check_only ? "final check passed" : "no change"}]
  file delete $out/$mode.slow.spef $out/$mode.fast.spef
  puts "eco $mode: $verdict; [timing_text $before_state]; [expr {[clock seconds] - $start}] s"
  exit 0
}
if {$check_only} {
  error "eco $mode: ECO FAILED, the layout does not meet timing or its limits: [timing_text $before_state]"
}

# Repair rounds
# Each round repairs on extracted wires (touched nets on estimates), routes the edit and extracts
# again. The margins are kept because a repaired net is priced by the estimate until the next
# extraction.
set changes {}
set state $before_state
set violations 0
set antennas 0
set rounds 0
for {set round 1} {$round <= 3 && ![timing_clean $state]} {incr round} {
  set rounds $round
  set snapshot [eco_snapshot]
  remove_fillers
  source $::env(CEP_FASTROUTE)
  global_route -start_incremental

  # Slew, capacitance and fan-out
  set violators [limit_violators]
  if {[dict get $state slew] + [dict get $state capacitance] + [dict get $state fan-out]} {
    set step [eco_snapshot]
    repair_design
    foreach change [eco_differences $step] {
      lappend changes [list $round electrical $change $violators]
    }
  }

  # Setup
  if {min([dict get $state setup_slow], [dict get $state setup_fast]) < $::env(CEP_SETUP_GUARD)} {
    set step [eco_snapshot]
    repair_timing -setup -setup_margin $::env(CEP_SETUP_MARGIN)
    foreach change [eco_differences $step] {
      lappend changes [list $round setup $change {}]
    }
  }

  # Hold
  if {min([dict get $state hold_slow], [dict get $state hold_fast]) < $::env(CEP_HOLD_GUARD)} {
    set step [eco_snapshot]
    repair_timing -hold -hold_margin $::env(CEP_HOLD_MARGIN)
    foreach change [eco_differences $step] {
      lappend changes [list $round hold $change {}]
    }
  }

  if {![llength [eco_differences $snapshot]]} {
    error "eco $mode: ECO FAILED, round $round changed nothing: [timing_text $state]"
  }
  set violations [eco_place_and_route $snapshot $::env(CEP_FILL_CELLS) $out/$mode.drc.rpt]
  set antennas [check_antennas]
  read_parasitics $out/$mode
  set state [timing_state]
  puts "eco $mode: round $round, [timing_text $state], $violations router and $antennas antenna violations"
  if {$violations != 0 || $antennas != 0} break
}

# Table of changes
# One row for each cell added, resized or removed, with the net on its output and the reason.
set block [ord::get_db_block]
set handle [open $out/$mode.changes.tsv w]
puts $handle "round\tchange\tcell\tmaster\tnet\treason"
foreach row $changes {
  lassign $row round reason change violators
  lassign $change kind name old new
  set net ""
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
  }
  if {$reason eq "electrical"} {
    set kinds {}
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set term_net [$iterm getNet]
        if {$term_net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$term_net getName]]] {
          set pin_name [get_full_name $pin]
          if {[dict exists $violators $pin_name]} {
            foreach {limit value} [dict get $violators $pin_name] {
              lappend kinds $limit
            }
          }
        }
      }
    }
    set reason [expr {[llength $kinds] ? [join [lsort -unique $kinds] ", "] : "electrical, no pin of its nets over a limit"}]
  }
  set master [expr {$kind eq "resized" ? "$old -> $new" : ($kind eq "removed" ? $old : $new)}]
  puts $handle [join [list $round $kind $name $master $net $reason] \t]
}
close $handle

set summary "[llength $changes] changes in $rounds rounds; before: [timing_text $before_state]; after: [timing_text $state]; $violations router and $antennas antenna violations"
if {![timing_clean $state] || $violations != 0 || $antennas != 0} {
  error "eco $mode: ECO FAILED, $summary"
}

file delete $out/$mode.slow.spef $out/$mode.fast.spef
dict for {layer ohms} $database_vias {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
write_db $out/$mode.odb
puts "eco $mode: changed, $summary; [expr {[clock seconds] - $start}] s"
