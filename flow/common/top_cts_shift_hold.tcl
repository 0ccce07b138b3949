# A top's clock tree hook (TOP_CTS_TCL), whose timing repair then leaves the
# scan shift ends out, and those ends repaired after it at their own margin
# (shift_hold.tcl).
source [file join [file dirname [info script]] shift_hold.tcl]
shift_hold_hide
source $::env(TOP_CTS_TCL)
shift_hold_repair
detailed_placement
check_placement -verbose
