source [file join [file dirname [info script]] ../../constraints/horst_fcm_125_func.sdc]

# The flow leaves scan_en and test_mode free so that it repairs hold on the shift and test paths
# too. Their setup paths then reach the partitions' scan_en pins against views that hold the
# partitions' own scan enable trees at 8.0 ns, which sign-off never times: it holds both ports at 0
# in func mode and gives them 30 ns in shift mode. The flow's setup repair therefore leaves these
# paths out, and their hold stays repaired.
if {[info exists ::env(SCAN_MODE_FREE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
