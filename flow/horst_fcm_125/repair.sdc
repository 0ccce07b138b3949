source [file join [file dirname [info script]] ../../constraints/horst_fcm_125_func.sdc]

# The flow leaves scan_en and test_mode free so that it repairs hold on the shift and test paths
# too. Their setup paths then reach the partitions' scan_en pins against views that hold the
# partitions' own scan enable trees at 8.0 ns. No sign-off mode times a path from either port: the
# func and shift constraints hold both constant by case analysis (0 in func, 1 in shift), so their
# transitions are untimed and the chip's test program allows for the scan enable tree's delay. The
# flow's setup repair leaves these paths out, as a delay that no mode bounds, and their hold stays
# repaired.
if {[info exists ::env(SCAN_MODE_FREE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Hold into the partitions is repaired before routing against 0.05 ns more at their clk pins. The
# routed layout and the ECO's balance moved the partitions' clocks by up to 0.1 ns against the
# clock tree stage's estimate, and left the ECO 47 ends at u_part0's compare_record pins.
if {[info exists ::env(SCAN_MODE_FREE)]} {
  set_clock_uncertainty -hold 0.1 [get_pins -of_objects [get_cells * -filter "ref_name == fcm_partition"] -filter "name == clk"]
}
