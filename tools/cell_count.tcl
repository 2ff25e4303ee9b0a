# Cell count and area of a synthesized netlist, from the synthesis report of cell usage
# Usage: tclsh tools/cell_count.tcl CELLS_REPORT

set handle [open [lindex $argv 0]]
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set macros 0
set macro_area 0.0
set seen 0
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*([0-9]+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count cell_area name]} continue
    incr seen
    if {$name eq "cells"} continue
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_buf_* $name]} {
        incr buffers $count
        set buffer_area [expr {$buffer_area + $cell_area}]
    } elseif {![string match sg13g2_* $name]} {
        incr macros $count
        set macro_area [expr {$macro_area + $cell_area}]
    }
}
close $handle
if {!$seen} {
    puts stderr "cell_count: no cell lines in [lindex $argv 0]"
    exit 1
}
set logic [expr {$cells - $macros}]
set logic_area [expr {$area - $macro_area}]
puts [format "cells %d (macros %d), standard cells %d, area %.0f um2" $cells $macros $logic $logic_area]
puts [format "without buffers: standard cells %d, area %.0f um2 (%d buffers, %.0f um2)" \
    [expr {$logic - $buffers}] [expr {$logic_area - $buffer_area}] $buffers $buffer_area]
