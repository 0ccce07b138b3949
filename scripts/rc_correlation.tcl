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

estimate_parasitics -global_routing -spef_file $::env(RC_SPEF)
