# The repair after global routing leaves the scan shift ends out, and the hook
# after it repairs them at their own margin (shift_hold.tcl).
source [file join [file dirname [info script]] shift_hold.tcl]
shift_hold_hide
