# Top settings that miss the floorplan targets

export MAX_ROUTING_LAYER = M8
