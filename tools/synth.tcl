# Synthesis of one level by gatesyn, driven by tools.mk through the environment

set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# Registers and clock gates
# Registers keep their names and polarity, so that sign-off can pair them with the RTL.
# Enables become sg13g2_slgcp_1 gates. Their test pin is tied off here and moved onto scan_en
# by the scan swap after the floorplan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Design
# Hardened blocks stay instances of their own, with the ports of their RTL.
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_checks -path_count 5 > $out/worst_paths.txt
