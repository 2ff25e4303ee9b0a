# One level's own timing by class of path, from the netlist and parasitics of its sign-off run
# Inputs: CEP_LIBS (with the partition's view at the top), CEP_NETLIST, CEP_TOP, CEP_SPEF, CEP_SDC,
# CEP_MODE, CEP_CORNER, CEP_OUT (file stem)

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CEP_NETLIST)
link_design $::env(CEP_TOP)
set ::clock_tree_built 1
read_sdc $::env(CEP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CEP_SPEF)

puts [format "level %s %s: setup WNS %.3f hold WNS %.3f" $::env(CEP_MODE) $::env(CEP_CORNER) \
  [sta::worst_slack -max] [sta::worst_slack -min]]
source [file join [file dirname [info script]] timing_classes.tcl]
timing_classes "$::env(CEP_MODE) $::env(CEP_CORNER)" {} $::env(CEP_OUT)
