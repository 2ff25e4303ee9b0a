# Broken scan chain case: a copy of a netlist in which one chain skips one flop
# Usage: tclsh scripts/scan_break.tcl NETLIST ORDER CHAIN OUT
# ORDER is the order.txt that scripts/scan_chains.tcl writes. The flop halfway along CHAIN takes
# its scan data from the flop two places back, so the chain is one flop short and the flop it
# passes keeps shifting into nothing.

lassign $argv netlist order_file chain out

set handle [open $order_file]
set flops {}
foreach line [split [read $handle] \n] {
  if {[llength $line] < 4 || [lindex $line 0] != $chain || [lindex $line 2] ne "flop"} continue
  lappend flops [lindex $line 3]
}
close $handle
if {[llength $flops] < 3} {
  puts stderr "scan break: chain $chain has [llength $flops] flops in $order_file"
  exit 1
}
set middle [expr {[llength $flops] / 2}]
set skipped [lindex $flops $middle]
set rejoined [lindex $flops [expr {$middle + 1}]]

set handle [open $netlist]
set text [read $handle]
close $handle

# The netlist escapes every name with brackets or dots, the database only the brackets.
proc instance_span {text name} {
  set plain [string map {\\ ""} $name]
  set start [string first "\\$plain " $text]
  if {$start < 0} {
    set start [string first " $plain (" $text]
  }
  if {$start < 0} {
    puts stderr "scan break: no instance $plain in the netlist"
    exit 1
  }
  set end [string first ");" $text $start]
  return [list $start $end]
}

proc scan_data {text span} {
  lassign $span start end
  if {![regexp -indices {\.SCD\((.*?)\)(,|\);)} [string range $text $start [expr {$end + 1}]] -> argument]} {
    puts stderr "scan break: no SCD pin at $start"
    exit 1
  }
  lassign $argument first last
  return [list [expr {$start + $first}] [expr {$start + $last}]]
}

set from [scan_data $text [instance_span $text $skipped]]
set to [scan_data $text [instance_span $text $rejoined]]
set source [string range $text {*}$from]
set text [string replace $text {*}$to $source]

set handle [open $out w]
puts -nonewline $handle $text
close $handle
set rejoined [string map {\\ ""} $rejoined]
set skipped [string map {\\ ""} $skipped]
puts "scan break: chain $chain, $rejoined now takes its scan data from '[string trim $source]', past $skipped"
