set block [ord::get_db_block]

# sequencer cells, by their module's name
set members {}
foreach inst [$block getInsts] {
  if {[string match "u_sequencer.*" [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  error "no cell of u_sequencer in the netlist"
}

# The sequencer reads all four partitions' summaries, so it is held at the die's centre, below the
# gap between the vector SRAMs. Left free, the placer drew it 700 um west, towards the registers.
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set half_width [ord::microns_to_dbu $::env(SEQUENCER_REGION_HALF_WIDTH)]
set y1 [ord::microns_to_dbu $::env(SEQUENCER_REGION_Y1)]
set y2 [ord::microns_to_dbu $::env(SEQUENCER_REGION_Y2)]
set region [odb::dbRegion_create $block sequencer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_width}] $y1 [expr {$centre_x + $half_width}] $y2
set group [odb::dbGroup_create $region sequencer]
foreach inst $members {
  $group addInst $inst
}
puts "sequencer region: [llength $members] cells in x [ord::dbu_to_microns [expr {$centre_x - $half_width}]] to\
  [ord::dbu_to_microns [expr {$centre_x + $half_width}]] um, y $::env(SEQUENCER_REGION_Y1) to $::env(SEQUENCER_REGION_Y2) um"
