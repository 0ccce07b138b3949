set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# A placed level has no netlist or parasitics of its own yet. This branch writes both from its DEF
# in openroad, with parasitics estimated from the placement.
if {[info exists ::env(FLAT_DEF)]} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  if {[info exists ::env(FLAT_PARTITION_LEF)]} {
    read_lef $::env(FLAT_PARTITION_LEF)
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  }
  read_def $::env(FLAT_DEF)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  write_verilog $::env(FLAT_NETLIST)
  exit
}

# one corner and one mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set name ${mode}_$corner
file mkdir $::env(FLAT_REPORTS)
set report $::env(FLAT_REPORTS)/$name.rpt
set summary $::env(FLAT_REPORTS)/$name.txt
file delete $report $summary

# The SRAMs' fast view is characterized at -55 C, the nearest to the cells' -40 C.
set sram_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}

# both levels, linked at the top
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design horst_fcm
set partitions [lmap cell [get_cells * -filter "ref_name == fcm_partition"] { get_full_name $cell }]
if {[llength $partitions] != 4} {
  error "expected four instances of fcm_partition, found [llength $partitions]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# The functional constraints leave scan_en and test_mode free when SCAN_MODE_FREE is set, as the
# layout flow wants. Flat timing holds them by case analysis, as sign-off does.
unset -nocomplain ::env(SCAN_MODE_FREE)
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# A shorter period is a bad input that the check must fail on. Redefining the clock keeps its
# uncertainty, port delays and exceptions.
if {[info exists ::env(FLAT_CLK_PERIOD)]} {
  set propagated [get_property [get_clocks clk] is_propagated]
  create_clock -name clk -period $::env(FLAT_CLK_PERIOD) [get_ports clk]
  if {$propagated} {
    set_propagated_clock [get_clocks clk]
  }
}

# The summary's last line tells the wrapper that the session finished.
proc finish {out failed} {
  puts $out done
  close $out
  exit $failed
}

# setup at the slow corner, hold at both
set checks {hold min}
if {[string match slow* $corner]} {
  set checks {setup max hold min}
}
set failed 0
set out [open $summary w]
set clocks [expr {$ideal ? "ideal" : "propagated"}]
puts $out "session $mode $corner clocks $clocks period [get_property [get_clocks clk] period]"
foreach {check side} $checks {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
  if {$wns < 0} {
    set failed 1
  }
  puts $out [format "%s %.3f %.3f %d %s" $check $wns $tns $count $verdict]
}

report_parasitic_annotation > $report
foreach {check side} $checks {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
  report_checks -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
}

# worst paths through each partition's ports but its clock, where the two levels' budgets meet
foreach partition $partitions {
  set ports [get_pins $partition/* -filter "name != clk"]
  set line "boundary $partition"
  foreach {check side} $checks {
    set ends [find_timing_paths -through $ports -path_delay $side -group_path_count 1]
    set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    append line [format " %s %.3f" $check $slack]
    report_checks -through $ports -path_delay $side -group_path_count 5 -format end -digits 3 >> $report
  }
  puts $out $line
}

# Each SRAM on its own, in the main mode: setup of its read path (from its data outputs) at the slow
# corner, and hold into its inputs but the clock at every corner. An SRAM with no timed path fails.
# Shift mode holds the memories' enables off by case analysis, so it has no SRAM paths to judge.
set sram_cells [expr {$mode eq "func" ? [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] : {}}]
foreach sram [lsort [lmap cell $sram_cells { get_full_name $cell }]] {
  set outputs [get_pins $sram/* -filter "direction == output"]
  set inputs [get_pins $sram/* -filter "direction == input && name != A_CLK"]
  set line "sram_path $sram"
  foreach {check side} $checks {
    if {$check eq "setup"} {
      set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
    }
    if {![llength $ends]} {
      append line " $check none"
      set failed 1
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    append line [format " %s %.3f" $check $slack]
  }
  puts $out $line
}

# Skew is judged in the main mode alone. An ideal clock has no arrival to measure, so the check
# cannot run and fails.
if {$mode ne "func"} {
  finish $out $failed
}
set limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.7}]
if {$ideal} {
  puts $out [format "skew none %.3f FAIL" $limit]
  finish $out 1
}

# arrival of the rising edge at each clock pin, midway between early and late
set register_times {}
set sram_times {}
set unclocked 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string match -nocase *inf* "$early $late"]} {
    incr unclocked
    continue
  }
  set time [expr {($early + $late) / 2}]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_times [list [get_full_name $pin] $time]
  } else {
    lappend register_times [list [get_full_name $pin] $time]
  }
}
set register_times [lsort -real -index 1 $register_times]
set earliest [lindex $register_times 0]
set latest [lindex $register_times end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set verdict [expr {$skew > $limit ? "FAIL" : "pass"}]
if {$skew > $limit} {
  set failed 1
}
puts $out [format "skew %.3f %.3f %s %d %d" $skew $limit $verdict [llength $register_times] $unclocked]

# Mean arrival of each level's registers, and the arrival at each partition's first clock cell,
# which is the root buffer once the partition has its tree.
set groups [concat top $partitions]
foreach group $groups {
  set times($group) {}
}
foreach entry $register_times {
  set head [lindex [split [lindex $entry 0] /] 0]
  set group [expr {$head in $partitions ? $head : "top"}]
  lappend times($group) [lindex $entry 1]
}
foreach group $groups {
  set values $times($group)
  if {![llength $values]} {
    puts $out "group $group 0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set entry_time -
  if {$group ne "top"} {
    set loads [get_pins -of_objects [get_nets $group/clk] -filter "direction == input"]
    set entry_time [format %.3f [tcl::mathfunc::min {*}[lmap pin $loads {
      expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }]]]
  }
  puts $out [format "group %s %d %.3f %.3f %.3f %s" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $entry_time]
}
set values [lmap entry $register_times { lindex $entry 1 }]
puts $out [format "group all %d %.3f %.3f %.3f -" [llength $values] [lindex $values 0] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
foreach entry [lsort -index 0 $sram_times] {
  puts $out [format "sram %s %.3f" {*}$entry]
}

# The widest pairs, each register in one of them only: the latest with the earliest, the second
# latest with the second earliest and so on.
set count [expr {[info exists ::env(FLAT_PAIRS)] ? $::env(FLAT_PAIRS) : 10}]
set count [expr {min($count, [llength $register_times] / 2)}]
for {set index 0} {$index < $count} {incr index} {
  set late [lindex $register_times end-$index]
  set early [lindex $register_times $index]
  puts $out [format "pair %.3f %s %.3f %s %.3f" [expr {[lindex $late 1] - [lindex $early 1]}] {*}$late {*}$early]
}

# clock paths to the two ends
foreach entry [list $latest $earliest] {
  set register [get_cells -of_objects [get_pins [lindex $entry 0]]]
  report_checks -to $register -path_delay max -format full_clock_expanded -digits 3 >> $report
}
finish $out $failed
