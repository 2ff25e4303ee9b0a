# After the clock tree
# Port budgets follow the built tree (at_mean_arrival gives a reference pin from now on), so the
# constraints are read again before anything else. The strips are tapped next, while the
# reference pin is still chosen among registers alone.
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] output_buffers.tcl]

# Repair
# The flow's own repair in this step is off, because it would run on the constraints from before
# the tree. Setup is repaired here to the stage margin beyond the uncertainty, hold at both corners.
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_MARGIN_CTS) - $::env(SIGNOFF_UNCERTAINTY)}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
