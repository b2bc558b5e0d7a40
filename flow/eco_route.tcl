source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set block [ord::get_db_block]

# nets of pins that an earlier attempt could not reach
# The router can stop with DRT-1231 on a pin whose net the ECO did not
# touch (run r12). Each attempt runs in a process of its own, because the
# router keeps its state after the error, and the nets of the pins named so
# far lose their wires and are laid again from their guides.
set cleared 0
set pins_file $::env(ECO_CLEAR_PINS_FILE)
if { [file exists $pins_file] } {
  set channel [open $pins_file]
  set pin_names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin_name $pin_names {
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $separator - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      error "eco route: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $separator + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "eco route: no net on $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco route: $cleared nets cleared for pins named by earlier attempts"

# The last attempt lays every signal net again from its guides, since in run
# r13 each attempt met DRT-1231 on one or two further pins that it had ripped
# up, while the nets cleared before it routed.
if { $::env(ECO_CLEAR_ALL) } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco route: every signal net cleared ($cleared)"
}

# The first passes reroute incrementally, as the router's own schedule does
# on a routed database.
source $::env(FLOW_SCRIPTS)/route_steps.tcl
route_in_steps $::env(REPORTS_DIR)/eco_route_drc.rpt 3
if { ![design_is_routed] } {
  error "eco route: design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
