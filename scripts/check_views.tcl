# sign-off's session of one mode and corner, then the worst path from every
# input and to every output

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}

set out [open $::env(VIEWS_REPORT) w]
puts $out "worst [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable report [list report_checks $side $port -path_delay max -fields {slew} -digits 6 \
    -format full_clock_expanded]
  puts $out "port $name $direction"
  puts $out $report
}
close $out
