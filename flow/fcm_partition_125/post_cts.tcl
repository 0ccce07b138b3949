# The clock root is resized ahead of the repairs, so that the tree's latency follows the top's at
# both corners (PARTITION_CLOCK_ROOT).
set root ""
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]] != 1} {
  error "clock: clk has no root cell of its own"
}
puts "clock: root [$root getName] from [[$root getMaster] getName] to $::env(PARTITION_CLOCK_ROOT)"
replace_cell [get_cells [$root getName]] $::env(PARTITION_CLOCK_ROOT)

source [file join $::env(RELEASE_COMMON_DIR) post_cts.tcl]
