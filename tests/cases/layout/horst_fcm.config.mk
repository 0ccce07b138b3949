export DESIGN_NAME = horst_fcm
export PLATFORM = ihp-sg13g2

export DIE_AREA = 0 0 7140 1080
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# chains pass the partitions in this order
export SCAN_THROUGH = u_part0 u_part1 u_part2 u_part3
