# views and layout
foreach lib $::env(PORT_PATHS_LIBS) {
  read_liberty $lib
}

# openroad links a Verilog netlist only against LEF masters, so the session reads the database that
# sign-off timed. Its block masters are also the macros that the SDC's mean clock arrival leaves out.
read_db $::env(PORT_PATHS_ODB)
read_spef $::env(PORT_PATHS_SPEF)

# The SDC measures the mean clock arrival of the built tree for its port budgets, so the parasitics
# are read before it. They are read again after it, as sign-off does, because the timer keeps each
# net's reduced model from that measurement and the SDC's set_load would not reach it. The layout
# flow's SCAN_MODE_FREE would leave scan_en and test_mode free, and sign-off holds them.
unset -nocomplain ::env(SCAN_MODE_FREE)
set ::clock_tree_built 1
foreach sdc $::env(PORT_PATHS_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PORT_PATHS_SPEF)
write_sdc -no_timestamp -digits 6 $::env(PORT_PATHS_CONSTRAINTS)

# clock sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# worst path of each side from every input and to every output, one line for each path group
set out [open $::env(PORT_PATHS_SUMMARY) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
  if {$name in $clock_ports} {
    puts $out "port $name $direction clock"
    continue
  }
  if {$value in {0 1}} {
    puts $out "port $name $direction constant $value"
    continue
  }
  puts $out "port $name $direction data"
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set other [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    puts $out [format "path %s %s %s %.6f %s" $name [$end min_max] [string map {" " _} [$end check_role]] \
      [get_property $end slack] [get_full_name $other]]
  }
}
puts $out done
close $out
