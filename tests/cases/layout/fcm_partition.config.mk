export DESIGN_NAME = fcm_partition
export PLATFORM = ihp-sg13g2

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
