# Timing of a placed level at the slow corner
# Inputs: CEP_ODB, CEP_SDC, CEP_LIBS (slow corner), CEP_RC, CEP_REPORT (file stem), CEP_MARGIN
# (the stage margin beyond the SDC's uncertainty), CEP_TREE=1 once the clock tree is built, and
# CEP_AFTER_SDC, a script read after the SDC (optional)

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_db $::env(CEP_ODB)
if {[info exists ::env(CEP_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CEP_SDC)
if {[info exists ::env(CEP_AFTER_SDC)]} {
  source $::env(CEP_AFTER_SDC)
}
source $::env(CEP_RC)
estimate_parasitics -placement

set stem $::env(CEP_REPORT)
set margin $::env(CEP_MARGIN)

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary > $stem.summary.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt

with_output_to_variable short_ends {
  report_checks -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -format end
}
set short [regexp -all -line {\((MET|VIOLATED)\)\s*$} $short_ends]
puts [format "timing at the slow corner: WNS %.3f ns, TNS %.2f ns, %d endpoints below the stage margin (slack %.2f ns)" \
  [worst_slack -max] [total_negative_slack -max] $short $margin]
