create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan_en holds the scan muxes, the clock gates' test enables and the SRAM enables in functional
# operation. The layout flow sets SCAN_MODE_FREE so that it times and repairs the shift paths as well.
# test_mode reaches no cell of the partition and gets no case analysis.
if {![info exists ::env(SCAN_MODE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# compare record, the top's budget plus its south strip
set_input_delay {*}$outside -max 3.4 [get_ports compare_record*]
set_input_delay {*}$outside -min 0.0 [get_ports compare_record*]

# synchronized reset from the top, through the reset tree to every register
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# capture control, history read and register bus from the top's registers
set control_inputs [get_ports {capture_enable cycle_clear freeze history_read history_select history_address* reg_write reg_read reg_address* reg_wdata*}]
set_input_delay {*}$outside -max 6.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# level summary, history data and register read data to the top's registers
set result_outputs [get_ports {level_flag* level_count* history_data* reg_rdata*}]
set_output_delay {*}$outside -max 6.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# scan and test ports, as the control inputs
set_input_delay {*}$outside -max 6.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
