define_corners slow fast
foreach lib $::env(RC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RC_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
source $::env(RC_FILE)

# the clock tree stage's database is estimated from the placement, global
# routing's from its routes
if {$::env(RC_PARASITICS) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(RC_SPEF)
} elseif {$::env(RC_PARASITICS) eq "global"} {
  estimate_parasitics -global_routing -spef_file $::env(RC_SPEF)
} else {
  error "rc_correlation: RC_PARASITICS is '$::env(RC_PARASITICS)', not placement or global"
}
