# After global placement: line buffers into the west strip, spare cells, then the scan chains

set hooks [file dirname [info script]]
source [file join $hooks west_strip.tcl]
source [file join $hooks .. spare_cells.tcl]
source [file join $hooks scan_stitch.tcl]
