# After the repairs at global route
# The repairs re-route only the nets that they touched. On earlier floorplans that left a few
# gcells one track over where a full route of the same netlist had none, so the repaired netlist
# is routed once more in full, and its routes are the ones that detailed routing takes.
source [file join [file dirname [info script]] scan_enable.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
