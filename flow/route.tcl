# The flow's own detailed route is skipped, so this hook routes, checks and
# leaves the database for the flow to write.
source $::env(FLOW_SCRIPTS)/route_steps.tcl
route_in_steps $::env(REPORTS_DIR)/5_route_drc.rpt 1

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "route: design has unrouted nets"
}
