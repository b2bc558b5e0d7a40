# The tree's nets above its leaves route on M6 and M7 from the floorplan's
# setting. Over the alignment array those layers carry most signals that
# cross it, since the macros close M1 to M4, and in trial r20t2 the clk_pkt
# root net took 372 um of guides around the array for 142 um of bounding
# box. M5 is allowed here as well, which removed that detour in trial r20t4.
set_routing_layers -clock M5-M7

# The repair after global routing takes no iteration cap of its own, and a
# path that sizing cannot mend keeps it busy for hours, so the stock helper
# is given the cap of the earlier repairs.
if { [info commands ::stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::stock_repair_timing_helper -max_iterations $::env(REPAIR_MAX_ITERATIONS) {*}$args
  }
}
