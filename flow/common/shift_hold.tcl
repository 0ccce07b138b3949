# Hold on the scan shift paths, at a margin of their own.
#
# The stitching joins each scan flop's Q to its neighbour's SCD pin, and the
# flow leaves scan_en free so that these paths are repaired before routing
# too. At HOLD_SLACK_MARGIN, which allows for the wire estimates of the
# functional paths, the repair padded most shift paths whose two flops sit
# behind different clock gates, whose trees reach them up to 0.19 ns apart,
# although nearly all of them, by an estimate on the routed extraction, met
# hold without the buffers. How many such neighbours a chain has follows the
# placement, so the count of these buffers moved with the placement. Each repair before routing
# therefore runs in two passes: every other end at HOLD_SLACK_MARGIN with the
# SCD ends left out, then the SCD ends at SHIFT_HOLD_MARGIN. The routed
# layout's hold ECO then repairs every end that misses on the extraction.
#
# The first pass leaves the SCD ends out by a false path on their hold side,
# which the second pass takes back. It is no timing exception of the design:
# every shift path is repaired in the second pass and by the ECO, and timed
# by sign-off, and the constraints that each stage writes are without it.

proc shift_hold_ends {} {
  set ends [get_pins -quiet -hierarchical */SCD]
  if {[llength $ends] == 0} {
    error "shift hold: no SCD pin is found"
  }
  return $ends
}

proc shift_hold_hide {} {
  set ends [shift_hold_ends]
  set_false_path -hold -to $ends
  puts "shift hold: [llength $ends] SCD ends left out of the repair at HOLD_SLACK_MARGIN $::env(HOLD_SLACK_MARGIN) ns"
}

proc shift_hold_repair {} {
  set ends [shift_hold_ends]
  unset_path_exceptions -hold -to $ends
  puts "shift hold: [llength $ends] SCD ends repaired at SHIFT_HOLD_MARGIN $::env(SHIFT_HOLD_MARGIN) ns"
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -setup_margin 0 -verbose
}
