# the top's routing layers as the flow sets them
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
