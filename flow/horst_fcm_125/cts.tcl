# The release's balance of each partition's clk pin, except that the delay buffer always stays, at
# the size with the smallest larger error of the two corners. The ECO can then balance every pin on
# the routed layout, where a pin driven by a shared tree cell has nothing of its own to resize.
source [file join $::env(RELEASE_LEVEL_DIR) clock_balance.tcl]
set latencies [balance_read_latencies $::env(PARTITION_CLOCK_REPORT)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [balance_top_means]
puts [format "clock: top registers late mean %.3f ns at slow, early mean %.3f ns at fast" {*}$means]

set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
foreach name [balance_partitions] {
  set pin [get_pins $name/clk]
  set before [balance_errors $latencies $means $name]
  set best {}
  lassign [[[ord::get_db_block] findITerm $name/clk] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 10}]] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
  set buffer_name [get_full_name $buffer]
  estimate_parasitics -placement
  foreach size $sizes {
    replace_cell $buffer $size
    set errors [balance_errors $latencies $means $name]
    if {$best eq "" || [balance_worst $errors] < [balance_worst [lindex $best 1]]} {
      set best [list $size $errors]
    }
  }
  if {[lindex $best 0] eq "none"} {
    # one named buffer, never an empty list: remove_buffers without one strips every buffer
    if {[llength [get_cells -quiet $buffer_name]] != 1} {
      error "clock: the delay buffer $buffer_name is not found"
    }
    remove_buffers [get_cells $buffer_name]
  } else {
    replace_cell $buffer [lindex $best 0]
  }
  estimate_parasitics -placement
  puts [format "clock: %s without delay buffer %s; chosen %s, %s" $name [balance_format $before] \
    [lindex $best 0] [balance_format [balance_errors $latencies $means $name]]]
}

source [file join $::env(RELEASE_LEVEL_DIR) .. common post_cts.tcl]
