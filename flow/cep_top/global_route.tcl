# Before global routing
set hooks [file dirname [info script]]
source [file join $hooks fastroute.tcl]
source [file join $hooks antennas.tcl]

# Repair after global routing aims at this stage's margin beyond the uncertainty.
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_MARGIN_GRT) - $::env(SIGNOFF_UNCERTAINTY)}]
