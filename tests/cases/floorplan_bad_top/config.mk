# Flow settings of the deliberately broken top in placed.def, whose line input is registered
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
