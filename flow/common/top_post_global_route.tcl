# The scan shift ends, which the repair after global routing left out, at their
# own margin (shift_hold.tcl), then the release's diodes at the partitions' pins.
source [file join [file dirname [info script]] shift_hold.tcl]
# repaired, then legalized and routed incrementally as the stage itself does after its repair
shift_hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental
source [file join $::env(RELEASE_LEVEL_DIR) partition_diodes.tcl]
