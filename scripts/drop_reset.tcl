# Bad RTL case for the reset check: a copy of one source file without one reset assignment
# Usage: tclsh scripts/drop_reset.tcl SOURCE ASSIGNMENT OUT
# ASSIGNMENT is the statement as written in the reset branch, such as "pkt_out_tlast <= 1'b0;".
# It must occur exactly once, so that an edit of the RTL cannot quietly move the case elsewhere.

lassign $argv source assignment out

set handle [open $source]
set lines [split [read -nonewline $handle] \n]
close $handle

set found [lsearch -all -exact [lmap line $lines { string trim $line }] $assignment]
if {[llength $found] != 1} {
  puts stderr "drop reset: '$assignment' occurs [llength $found] times in $source, not once"
  exit 1
}
set index [lindex $found 0]

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join [lreplace $lines $index $index] \n]
close $handle
puts "drop reset: $out is $source without line [expr {$index + 1}], '$assignment'"
