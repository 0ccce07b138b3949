set_thread_count $::env(NUM_CORES)

# libraries, macros' views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names, their polarity and their equal or constant
# copies, so that the sign-off register check and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $::env(DESIGN_NAME)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $::env(SYNTH_NETLIST)
