source [file join [file dirname [info script]] ../../constraints/fcm_partition_125_func.sdc]

# The flow leaves scan_en free so that it repairs hold on the shift paths too. Its setup paths then
# meet the 6.0 ns control budget, which leaves 1.75 ns at 8.0 ns to reach every scan flop and clock
# gate. No sign-off mode times a path from scan_en: the func and shift constraints hold it constant
# by case analysis (0 and 1), so its transitions are untimed and the chip's test program allows for
# the scan enable tree's delay. The flow's setup repair leaves these paths out, as a delay that no
# mode bounds, and their hold stays repaired.
if {[info exists ::env(SCAN_MODE_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
