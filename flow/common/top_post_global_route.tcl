# The scan shift ends, which the repair after global routing left out, at their
# own margin (shift_hold.tcl), then the release's diodes at the partitions' pins.
source [file join [file dirname [info script]] shift_hold.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
shift_hold_repair
detailed_placement
global_route -end_incremental
source [file join $::env(RELEASE_LEVEL_DIR) partition_diodes.tcl]
