# Global-route capacity of the top
# The partition's adjustments hold back most of Metal2 and half of Metal3 for the pin access of
# its dense rows, which also keeps its detailed routing short. The top's rows are about half full
# and its detailed routing takes under a minute, while its long buses pass two narrow places:
# Metal3 and Metal5 carry the template SRAM's data through the 57 um between the SRAM and u_part0,
# and Metal2 and Metal4 carry the packet buses up and down the column's west edge. So the top holds
# back less of Metal2 to Metal4 than the partition does. At 0.30 Metal3 was one track short in two
# gcells of that passage, and 0.20 gives it about 13 more tracks there.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
