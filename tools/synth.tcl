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

# Constraints
# gatesyn takes an input under a timing exception as asynchronous, and then keeps every enable
# behind a clear that the input reaches as a multiplexer: with the reset exceptions in, not one
# clock gate is inferred. Its copy of the constraints therefore leaves out the exceptions that
# start at the reset ports (SYNTH_RESETS). They bound only the reset synchronizers' clears and
# drop their hold checks, and synthesis times neither.
set handle [open $::env(SYNTH_SDC)]
set constraints [read $handle]
close $handle
set kept {}
foreach line [split $constraints \n] {
    if {[regexp {^\s*set_(max_delay|false_path)\s.*-from \[get_ports \{?([^\]\}]*)\}?\]} $line -> kind ports]} {
        set resets_only 1
        foreach port $ports {
            if {$port ni $::env(SYNTH_RESETS)} {
                set resets_only 0
            }
        }
        if {$resets_only} continue
    }
    lappend kept $line
}
set handle [open $out/constraints.sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc -read_dir /opt/signoff $out/constraints.sdc

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_checks -path_count 5 > $out/worst_paths.txt
