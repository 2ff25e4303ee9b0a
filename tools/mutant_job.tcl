# Job file for the equivalence proof of a mutant against the RTL
# Usage: tclsh tools/mutant_job.tcl TOP DIR LIBS CLOCKS RESETS CONSTANTS THREADS BUDGET_S

lassign $argv top dir libs clocks resets constants threads budget
set quoted [lmap lib $libs { format '%s' $lib }]
set clock_list [lmap clock $clocks { format '%s' $clock }]

puts "input_paths:"
puts "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join $quoted {, }]\]"

# Both sides start from the reset and every input is free after it, the resets included. A
# mutant that loses a reset powers up otherwise, so a comparison from the first frame would
# fail on states that the reset never leaves.
puts "mode: reset"
puts "reset: {[join [lmap port $resets { format {%s: 0} $port }] {, }]}"
puts "reset_cycles: 2"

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
if {[llength $constants] > 0} {
  puts "constants: {[join [lmap port $constants { format {%s: 0} $port }] {, }]}"
}
puts "report_json: report.json"
puts "budget_wall_s: $budget"
puts "budget_rss_gb: 8"
puts "threads: $threads"
