export DESIGN_NAME = horst_fcm
export PLATFORM = ihp-sg13g2

export DIE_AREA = 0 0 7140 1080
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

