# After the clock tree
# Port budgets follow the built tree (at_mean_arrival gives a reference pin from now on), so the
# constraints are read again before repair. The flow's own repair in this step is off for that
# reason, and setup is repaired here to the stage margin beyond the uncertainty.
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_MARGIN_CTS) - $::env(SIGNOFF_UNCERTAINTY)}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
