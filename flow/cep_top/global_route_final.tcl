# After the repairs at global route
# The repairs re-route only the nets that they touched, and that left two to four gcells beside
# u_part1's east pins one track over, where a full route of the same netlist had none. So the
# repaired netlist is routed once more in full, and its routes are the ones detailed routing takes.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
