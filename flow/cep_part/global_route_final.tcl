# After the repairs at global route
# Long nets take their spacing rule here, and every net is routed again so that the guides leave
# room for it.
source [file join [file dirname [info script]] spaced_nets.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
