# Timing-driven placement can leave the reset's own inversion (the clock gates' enable while rst_n
# is low) in an inverter named rebuffer*, which the release's reset tree takes for half of a
# buffer pair. Such an inverter, behind the port or behind the synchronizer's test-mode bypass, is
# renamed first, so that the tree keeps it as logic.
set block [ord::get_db_block]
set visited {}
set queue [list [[$block findBTerm rst_n] getNet]]
set renamed 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master]} {
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master] && [string match rebuffer* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set logic 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && ![string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]
            && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set logic 1
        }
      }
      if {$logic} {
        $inst rename reset_inverter_$renamed
        incr renamed
      } else {
        lappend queue $output
      }
    }
  }
}
puts "reset: $renamed inverters of the reset's own logic kept"

source [file join $::env(RELEASE_LEVEL_DIR) reset_tree.tcl]
source [file join $::env(RELEASE_LEVEL_DIR) port_buffers.tcl]

# Hold repair put delay cells between three APB pins and their port buffers, so the nets between
# every port and its buffer are kept as they are.
set port_nets {}
foreach name $port_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      lappend port_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets $port_nets]
puts "port buffers: [llength $port_nets] port nets kept"
