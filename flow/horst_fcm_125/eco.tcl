source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# routed parasitics at each corner's capacitance
set nominal_spef $::env(ECO_SPEF)
source [file join $::env(RELEASE_LEVEL_DIR) .. common corner_parasitics.tcl]
set_propagated_clock [all_clocks]

# The partitions' timing views time each input against one clock arrival for
# all the registers behind it, while flat timing sees each register's own, up
# to 0.06 ns later. Hold into the partitions is repaired against a larger
# uncertainty at their clk pins, which also holds the flow's margin, and the
# top's own paths, which the flow has repaired, are left as they are.
set partition_clocks [get_pins -of_objects [get_cells * -filter "ref_name == fcm_partition"] -filter "name == clk"]
if {[llength $partition_clocks] != 4} {
  error "eco: expected the clk pins of four partitions, found [llength $partition_clocks]"
}
set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) $partition_clocks

puts [format "eco before: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# each net's pins, their cells and places, to find the wires that the edit breaks
proc eco_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set before [eco_pins]
global_route -start_incremental

# The clock tree stage balanced the partitions' clk pins on estimated wires.
# Here they are balanced again on the routed layout's extraction, before any
# repair, and after the wires are noted, so that a resized cell that detailed
# placement then moves has its nets routed again (one that stays keeps its
# wires, below): the cell that drives each pin, and the one ahead of it where
# that drives nothing else, take the pair of buffer sizes whose larger error
# of the two corners is smallest (clock_balance.tcl). Only sizes change, so
# each choice is timed on the routed nets' extraction.
source [file join $::env(RELEASE_LEVEL_DIR) clock_balance.tcl]
set latencies [balance_read_latencies $::env(PARTITION_CLOCK_REPORT)]
set means [balance_top_means]
puts [format "eco balance: top registers late mean %.3f ns at slow, early mean %.3f ns at fast" {*}$means]
# Each cell keeps its function: the tree builder may drive a partition's pin from an inverter,
# which no buffer size can replace.
set sizes [dict create \
  buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
foreach name [balance_partitions] {
  lassign [balance_driver [get_pins $name/clk]] last only
  set cells {}
  if {$only} {
    lappend cells $last
    lassign [balance_driver [get_pins [get_full_name $last]/A]] ahead alone
    if {$alone} {
      set cells [linsert $cells 0 $ahead]
    }
  }
  set masters [lmap cell $cells { get_property $cell ref_name }]
  set start [balance_errors $latencies $means $name]
  set best [list $masters $start]
  set choices {{}}
  foreach cell $cells {
    set longer {}
    set family [expr {[string match sg13g2_inv_* [get_property $cell ref_name]] ? "inv" : "buf"}]
    foreach choice $choices {
      foreach size [dict get $sizes $family] {
        lappend longer [concat $choice [list $size]]
      }
    }
    set choices $longer
  }
  foreach choice $choices {
    foreach cell $cells size $choice {
      replace_cell $cell $size
    }
    set errors [balance_errors $latencies $means $name]
    if {[balance_worst $errors] < [balance_worst [lindex $best 1]] - 0.001} {
      set best [list $choice $errors]
    }
  }
  foreach cell $cells size [lindex $best 0] {
    replace_cell $cell $size
  }
  puts [format "eco balance: %s cells %s from %s to %s, %s before, %s after" $name \
    [join [lmap cell $cells { get_full_name $cell }] " "] [join $masters " "] [join [lindex $best 0] " "] \
    [balance_format $start] [balance_format [balance_errors $latencies $means $name]]]
}

# The top's own gated branches against the grade's skew target at the fast corner (0.20 ns in
# flat timing). The tree builder balances the branches behind the clock gates only coarsely, and
# the branch that arrives earliest sets the spread of the top's registers. The first cell after
# that branch's gate is sized down within its function, one size at a time, while the spread of
# the top's registers at the fast corner shrinks by more than 0.002 ns and the spread at the slow
# corner stays within ECO_SLOW_SPREAD. Each choice is timed on the routed nets' extraction, as the
# balance above. Registers not behind a gate, or a branch whose first cell has no smaller size,
# end the step. The partitions' registers lie inside the top's spread, as flat timing shows.
proc branch_spread {} {
  set block [ord::get_db_block]
  set fast {}
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [get_full_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    lappend fast [list [get_property $pin arrival_min_rise] $pin]
    lappend slow [get_property $pin arrival_max_rise]
  }
  set fast [lsort -real -index 0 $fast]
  set slow [lsort -real $slow]
  return [list [expr {[lindex $fast end 0] - [lindex $fast 0 0]}] [expr {[lindex $slow end] - [lindex $slow 0]}] \
    [lindex $fast 0 1]]
}

# the first cell after the clock gate on the way to a register's clock pin, or "" if none
proc branch_root {pin} {
  set cell ""
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [balance_driver $pin] driver only
    set ref [get_property $driver ref_name]
    if {[string match sg13g2_*lgcp* $ref]} {
      return $cell
    }
    if {![string match sg13g2_buf_* $ref] && ![string match sg13g2_inv_* $ref]} {
      return ""
    }
    set cell $driver
    set pin [get_pins [get_full_name $driver]/A]
  }
  return ""
}

lassign [branch_spread] fast_spread slow_spread earliest
puts [format "eco branches: top registers spread %.3f ns at fast, %.3f ns at slow" $fast_spread $slow_spread]
for {set round 0} {$round < 8} {incr round} {
  set root [branch_root $earliest]
  if {$root eq ""} {
    puts "eco branches: [get_full_name $earliest] is behind no clock gate's buffer; the step ends"
    break
  }
  set master [get_property $root ref_name]
  # the balance's sizes above, smallest first
  set family [dict get $sizes [expr {[string match sg13g2_inv_* $master] ? "inv" : "buf"}]]
  set index [lsearch $family $master]
  if {$index <= 0} {
    puts "eco branches: [get_full_name $root] has no smaller size; the step ends"
    break
  }
  set smaller [lindex $family [expr {$index - 1}]]
  replace_cell $root $smaller
  lassign [branch_spread] fast slow next
  if {$fast > $fast_spread - 0.002 || $slow > $::env(ECO_SLOW_SPREAD)} {
    replace_cell $root $master
    puts [format "eco branches: %s to %s gives %.3f ns at fast and %.3f ns at slow; kept %s and the step ends" \
      [get_full_name $root] $smaller $fast $slow $master]
    break
  }
  puts [format "eco branches: %s from %s to %s for %s, spread %.3f ns at fast and %.3f ns at slow" \
    [get_full_name $root] $master $smaller [get_full_name $earliest] $fast $slow]
  set fast_spread $fast
  set slow_spread $slow
  set earliest $next
}

# setup first, to a margin that the flow's nominal view did not hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# Hold is repaired at the ends that fail, to a margin just under zero: at a
# margin of 0 the repair also padded ends that already met, and route-5's
# first ECO added 241 buffers for 26 failing ends.
repair_timing -hold -hold_margin -0.001 -setup_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# A net whose cells were only resized where they stand keeps its wires, and
# detailed routing joins them to the new pins: routed afresh, the wire from
# u_part0's leaf buffer to its clk pin came out at 890 ohm where the balance
# had timed 492, and the partition's registers 0.07 ns later than foretold.
proc eco_places {pins} {
  return [lmap pin $pins { lreplace $pin 1 1 }]
}
set after [eco_pins]
set rewired 0
set kept 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[dict exists $before $name] && [eco_places [dict get $before $name]] eq [eco_places [dict get $after $name]]} {
    incr kept
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $rewired nets lose their wires, $kept with resized cells keep them"
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
