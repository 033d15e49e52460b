# Lane settings with the routing layer set one above the plan
export DESIGN_NAME = fmap_lane
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
