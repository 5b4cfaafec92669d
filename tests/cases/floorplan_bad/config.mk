# Slice settings that miss the floorplan targets

export TARGET_UTILIZATION = 70
export MAX_ROUTING_LAYER  = M7
