# Partition clock pins before the top's tree, from CEP_PART_VIEW (the slow view)

# The top's clock is ideal until its tree is built, while each partition's view carries the
# insertion delay of its own tree. The top's tree will reach every partition's clk pin that much
# earlier than the top's own registers, so until then the pins get it as a negative ideal latency.
# Without it every path out of a partition reads late by the whole insertion delay, and every
# path into one early by as much.

set handle [open $::env(CEP_PART_VIEW)]
set view [read $handle]
close $handle
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} \
      $view -> insertion]} {
  error "partition clock: no max_clock_tree_path in $::env(CEP_PART_VIEW)"
}

set pins [get_pins -quiet u_part*/clk]
if {![llength $pins]} {
  error "partition clock: no partition clk pin"
}
set_clock_latency [expr {-$insertion}] $pins
puts [format "partition clock: %d clk pins %.3f ns ahead of the top's registers" [llength $pins] $insertion]
