# Bad input for scripts/check_floorplan.tcl: slice routing settings that
# reach M7, a layer the top keeps for its own wiring
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
