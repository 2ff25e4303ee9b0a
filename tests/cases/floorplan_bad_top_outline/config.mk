# Flow settings of the deliberately broken top outline in placed.def
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export WEST_STRIP = 20.16
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 5
export SCAN_CHAINS = 0
export SCAN_CHAIN_FIRST = 0
export SCAN_CLOCKS =
