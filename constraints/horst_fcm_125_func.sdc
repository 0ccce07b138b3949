create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan_en and test_mode hold the scan muxes, clock gates, SRAM enables and reset bypasses in
# functional operation. The layout flow sets SCAN_MODE_FREE so that it times and repairs the shift
# and test paths as well.
if {![info exists ::env(SCAN_MODE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# compare records and vector address from the channel logic
set record_inputs [get_ports {compare_record* vector_address*}]
set_input_delay {*}$main -max 3.0 $record_inputs
set_input_delay {*}$main -min 0.0 $record_inputs

# unload stream to the host DMA, whose ready has the same share
set_output_delay {*}$main -max 4.3 [get_ports {unload_data* unload_valid}]
set_output_delay {*}$main -min 0.0 [get_ports {unload_data* unload_valid}]
set_input_delay {*}$main -max 4.3 [get_ports unload_ready]
set_input_delay {*}$main -min 0.0 [get_ports unload_ready]

# trigger to the chip's sync logic
set_output_delay {*}$main -max 4.6 [get_ports trigger_out]
set_output_delay {*}$main -min 0.0 [get_ports trigger_out]

# apb
set_input_delay {*}$apb -max 9.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr}]

# scan chains with half a period outside, chain 8 on pclk
set main_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main -max 4.25 $main_scan
set_input_delay {*}$main -min 0.0 $main_scan
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main -max 4.25 $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# scan_en and test_mode are static, so they have no outside delay. Their paths into pclk registers
# are crossings and have the bound below.
set_input_delay {*}$main -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en test_mode}]

# The resets are asserted asynchronously and released through a synchronizer in their own domain.
# Each is bounded by its own clock's period, and its hold check against that clock is not kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The APB bridge crosses between clk and pclk by a four-phase handshake through two-flop
# synchronizers, with address and data held stable until the acknowledge returns. Every crossing
# is bounded by the shorter period, and its hold check is not kept because the clocks are
# asynchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
