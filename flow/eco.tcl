source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database of the base run
read_db $::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Both corners read the extraction of the routed database, so that the
# repair starts from the slack that sign-off sees rather than from estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# The port delays are referenced to the mean clock arrival of the routed
# tree, as in sign-off, so the project's SDC is read here. The base run's
# written SDC holds the reference pins chosen before routing, and in run r13
# the ECO then read hold met at the ingress ports where sign-off read -19.2 ps.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# state before the repair
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName /]
  }
  dict set connections [$net getName] [lsort $pins]
}

# repair
remove_fillers
global_route -start_incremental

# Nets that the repair makes or changes have no extraction. Left alone they
# would be timed with no wire at all (EST-0027), and in run r13 a repeater
# was then placed 100 um from its driver, which sign-off read at 2.1 ns of
# slew. With placement as the source, the changed nets are estimated from
# their Steiner trees while every other net keeps the extraction. The
# placer's grid is built first with every cell locked, because inserting a
# buffer under an estimating source legalizes it at once.
est::set_parasitics_src placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing_helper -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS)
repair_timing_helper -hold -max_iterations $::env(REPAIR_MAX_ITERATIONS)

# hold endpoints that the repair leaves
# repair_timing gives up on some hold endpoints (RSZ-0064). In run r12 it
# left the first flop of scan chain 22 at -35.5 ps after two buffers, where
# the flop's clock comes 93 ps after the scan port's reference behind a long
# leaf wire. Each endpoint still inside the hold margin gets one delay cell at
# its pin a round, as long as its setup slack stays above 100 ps.
set hold_cell HB4xp67_ASAP7_75t_L
set hold_cells 0
for { set round 1 } { $round <= 8 } { incr round } {
  # path ends go stale once the netlist changes, so the pins are read first
  set pin_names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend pin_names [get_full_name [get_property $path_end endpoint]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach pin_name [lsort -unique $pin_names] {
    set pin [get_pins $pin_name]
    set setup_slack [get_property $pin slack_max]
    if { ![string is double -strict $setup_slack] || $setup_slack < 100.0 } {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin_name] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
    incr hold_cells
    incr inserted
  }
  puts "eco: round $round, $inserted delay cells at hold endpoints"
  if { $inserted == 0 } {
    break
  }
}
report_worst_slack -min

# legalize only what the repair added or resized
set new_cells 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr new_cells
  } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $new_cells cells added, $resized resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved are destroyed, so that the
# router lays them again from the new guides.

set rewired 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName /]
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![dict exists $locations $name] || [dict get $locations $name] != [$inst getLocation] } {
      set moved 1
    }
  }
  set name [$net getName]
  if { $moved || ![dict exists $connections $name] || [dict get $connections $name] != [lsort $pins] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "eco: $rewired nets to route again"

global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
