# Port timing under the hand-off SDC, of a level's Liberty view alone in a wrapper or of its layout
# Inputs: CEP_LIBS (the corner's cells, and macros for the layout), CEP_SDC, CEP_INPUTS and CEP_OUTPUTS
# (ports), CEP_CLOCKS (clock ports), CEP_TABLE (output), and either CEP_VIEW (the Liberty), CEP_WRAPPER
# (Verilog) and CEP_TOP (wrapper module), or CEP_LEFS, CEP_DEF and CEP_SPEF

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CEP_VIEW)]} {
  read_liberty $::env(CEP_VIEW)
  read_verilog $::env(CEP_WRAPPER)
  link_design $::env(CEP_TOP)
  read_sdc $::env(CEP_SDC)
} else {
  foreach lef $::env(CEP_LEFS) {
    read_lef $lef
  }
  read_def $::env(CEP_DEF)
  read_spef $::env(CEP_SPEF)
  read_sdc $::env(CEP_SDC)
}
set_propagated_clock [all_clocks]

set table [open $::env(CEP_TABLE) w]
puts $table "kind\tport\tside\tvalue_ns"

# Slack from or to each port
# A port with no path in the view is written as such and fails the comparison.
foreach {kind ports} [list input $::env(CEP_INPUTS) output $::env(CEP_OUTPUTS)] {
  foreach port $ports {
    foreach side {max min} {
      if {$kind eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
      }
      set value none
      foreach end $ends {
        set slack [get_property $end slack]
        if {$value eq "none" || $slack < $value} {
          set value $slack
        }
      }
      puts $table "$kind\t$port\t$side\t$value"
    }
  }
}

# Clock pins
# The driver's delay and the slew at the block's clock pin, at which the view's clock tree paths
# are read. The SDC's driving cell adds its delay after the port, so the arrival is read at the
# view's own pin, where the port's arrival would leave that delay out (40 ps at the slow corner).
foreach port $::env(CEP_CLOCKS) {
  set pin [get_pins -quiet u_view/$port]
  if {![llength $pin]} {
    set pin [get_ports $port]
  }
  foreach property {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise} {
    puts $table "clock\t$port\t$property\t[get_property $pin $property]"
  }
}
close $table
puts "handoff ports: timed under [file tail $::env(CEP_SDC)]"
