# The repair after global routing takes no iteration cap of its own, and a
# path that sizing cannot mend keeps it busy for hours, so the stock helper
# is given the cap of the earlier repairs.
if { [info commands ::stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::stock_repair_timing_helper -max_iterations $::env(REPAIR_MAX_ITERATIONS) {*}$args
  }
}
