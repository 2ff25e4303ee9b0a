# Job file for the equivalence check of a layout netlist against the RTL
# Usage: tclsh tools/eqcheck_job.tcl TOP DIR LIBS CLOCKS
# DIR holds inputs/ref.v (with its .boxes), inputs/netlist.v and the synthesis hints under inputs/.

lassign $argv top dir libs clocks
set quoted [lmap lib $libs { format '%s' $lib }]
set hints [lmap folder [lsort [glob -nocomplain -directory $dir/inputs -tails -type d *]] { format 'inputs/%s' $folder }]
set clock_list [lmap clock $clocks { format '%s' $clock }]

puts "input_paths:"
puts "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "mode: replace"
# An x, an undriven net or a full or parallel case of the RTL may take any value in the netlist.
set golden_x free
set handle [open $dir/inputs/findings.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $handle
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join $clock_list {, }]\]"
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
puts "clock_gates: as_enables"
# Functional mode: both test pins are 0. Left free, test_mode's reset bypass reads as a clear
# that may pulse where the RTL's cannot, and the check ends without an answer.
puts "constants: {scan_en: 0, test_mode: 0}"
puts "hints: \[[join $hints {, }]\]"
puts "report_json: report.json"
puts "budget_wall_s: 1800"
