# Bad input for scripts/check_top_floorplan.tcl: top routing settings that
# reach M8, a supply layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
