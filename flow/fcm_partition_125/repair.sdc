source [file join [file dirname [info script]] ../../constraints/fcm_partition_125_func.sdc]

# The flow leaves scan_en free so that it repairs hold on the shift paths too. Its setup paths then
# meet the 6.0 ns control budget, which leaves 1.75 ns at 8.0 ns to reach every scan flop and clock
# gate. Sign-off never times that: it holds scan_en at 0 in func mode and gives it 30 ns in shift
# mode. The flow's setup repair therefore leaves these paths out, and their hold stays repaired.
if {[info exists ::env(SCAN_MODE_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
