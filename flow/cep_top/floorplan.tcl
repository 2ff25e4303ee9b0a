# After the floorplan: scan flops as in the partition, then the partitions' clock latency, which
# the flow's constraints carry from here to placement

set hooks [file dirname [info script]]
source [file join $hooks .. cep_part scan_swap.tcl]
source [file join $hooks partition_clock.tcl]
