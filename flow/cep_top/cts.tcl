# After the clock tree
# Port budgets follow the built tree, so the constraints are read again first. The template SRAM
# is tapped next, while the reference pin is still chosen among registers alone.
set hooks [file dirname [info script]]
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
source [file join $hooks sram_clock.tcl]
source [file join $hooks .. cep_part port_buffers.tcl]
source [file join $hooks output_buffers.tcl]

# Balance against the partitions
# A partition's registers see the clock at its pin plus the insertion delay of its own tree, which
# the run record compares with the mean arrival at the top's registers.
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach pin [get_pins u_part*/clk] {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "tree: %s at %s %.3f ns, top registers at %.3f ns" [get_full_name $pin] $corner \
        [expr {($early + $late) / 2.0}] $mean]
    }
  }
}

# Repair
# Setup to the stage margin beyond the uncertainty, hold at both corners.
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_MARGIN_CTS) - $::env(SIGNOFF_UNCERTAINTY)}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
