# Flow settings of the deliberately broken floorplan in placed.def
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 5
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 3
export SCAN_CHAINS = 4
