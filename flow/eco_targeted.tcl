source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database of the second ECO round
read_db $::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: before the targeted edits"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set prefix $::env(FLOW_VARIANT)
set dbu [$block getDbUnitsPerMicron]

# state before the edits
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

# Changed nets are estimated from their Steiner trees, every other net keeps
# the extraction, as in the earlier rounds.
remove_fillers
global_route -start_incremental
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

# earlier rounds' clock buffers behind late sinks
# In run r18 the first round's clock-slew step placed a BUFx8 before one
# alignment read flop, whose clock then read 353.9 ps against 350. On that
# net a BUFx6f gives the same slew 9 ps sooner, so each such buffer with a
# sink over ECO_INSERTION_PS takes the size with the earliest sink that keeps
# the slew target.
set clock_buffer_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set late_buffers [dict create]
set late_elsewhere [dict create]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 || $arrival <= $::env(ECO_INSERTION_PS) } {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if { $driver == "" } {
    continue
  }
  set driver_name [get_full_name [get_cells -of_objects $driver]]
  if { [string match eco*_clock_* $driver_name] } {
    dict lappend late_buffers $driver_name [get_full_name $pin]
  } else {
    dict incr late_elsewhere $driver_name
  }
}
dict for {driver_name count} $late_elsewhere {
  puts "eco: $count sinks over $::env(ECO_INSERTION_PS) ps behind $driver_name, which is left"
}
dict for {cell_name pin_names} $late_buffers {
  set best ""
  foreach master $clock_buffer_sizes {
    replace_cell [get_cells $cell_name] $master
    set latest 0
    set slew 0
    foreach pin_name $pin_names {
      set latest [expr { max($latest, [get_property [get_pins $pin_name] arrival_max_rise]) }]
      set slew [expr { max($slew, [get_property [get_pins $pin_name] slew_max]) }]
    }
    puts "eco: $cell_name as $master, latest sink [format %.1f $latest] ps, slew [format %.1f $slew] ps"
    if { $slew <= $::env(ECO_CLOCK_SLEW_PS) && ($best == "" || $latest < [lindex $best 1]) } {
      set best [list $master $latest]
    }
  }
  if { $best == "" } {
    set best [list [dict get $masters $cell_name] {}]
  }
  replace_cell [get_cells $cell_name] [lindex $best 0]
  puts "eco: $cell_name stays [lindex $best 0]"
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# early sinks of the fast clocks
# In run r23 the first round sized up a split clock gate of the ingress for
# the slew at two of its sinks (157.6 ps at TT against 60), and they then
# arrived 10 ps before the rest of the clk_pkt tree, which took its skew
# from 73.3 to 83.9 ps. Where a fast clock's skew in functional mode is over
# SKEW_LIMIT_PS, each net with a sink that arrives more than 1 ps less than
# the limit before its latest sink gets one buffer before all its sinks,
# placed at their centre and of its driver's size where that is a buffer,
# which delays them by that buffer and keeps their slew. Every sink of the net
# moves, because a buffer before only the early ones unloads the net: in
# r23's third round 41 clk_core sinks went from 271 to 295 ps, and others on
# their leaf nets then came at 266.7 ps (skew 83.3 ps from 80.4). The window
# is kept that narrow, and a clock within its limit is left alone, so that as
# few sinks as possible move. The arrivals are read again after each buffered
# pass, up to three.
set early_window_ps [expr { $::env(SKEW_LIMIT_PS) - 1.0 }]
set early_buffers 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_SCRIPTS)/clock_trace.tcl
foreach clock {clk_core clk_pkt} {
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set arrivals [dict create]
    set latest -1e9
    set earliest 1e9
    foreach iterm $sinks {
      if { [$iterm getNet] == "NULL" } {
        continue
      }
      lassign [trace_clock [$iterm getNet]] ports behind
      if { [lsearch $ports $clock] < 0 || !$behind } {
        continue
      }
      set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        continue
      }
      dict set arrivals [$iterm getName /] $arrival
      set latest [expr { max($latest, $arrival) }]
      set earliest [expr { min($earliest, $arrival) }]
    }
    puts [format "eco: %s pass %d, skew %.1f ps" $clock $pass [expr { $latest - $earliest }]]
    if { $latest - $earliest <= $::env(SKEW_LIMIT_PS) || $pass > 3 } {
      break
    }
    set early [dict create]
    dict for {pin_name arrival} $arrivals {
      if { $arrival < $latest - $early_window_ps } {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin_name]]] $pin_name
      }
    }
    if { [dict size $early] == 0 } {
      break
    }
    dict for {net_name early_pins} $early {
      set net [get_nets -of_objects [get_pins [lindex $early_pins 0]]]
      set pin_names {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend pin_names [get_full_name $pin]
      }
      set buffer_cell $::env(ECO_CLOCK_BUFFER)
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if { $driver != "" && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
        set buffer_cell [get_property [get_cells -of_objects $driver] ref_name]
      }
      set x_sum 0
      set y_sum 0
      foreach pin_name $pin_names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] x y
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
      }
      set count [llength $pin_names]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin_names \
        -location [list [expr { double($x_sum) / $count / $dbu }] [expr { double($y_sum) / $count / $dbu }]] \
        -buffer_name ${prefix}_early_$early_buffers -net_name ${prefix}_early_net_$early_buffers
      set sink [get_pins [lindex $pin_names 0]]
      set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
      [[$sink_inst findITerm [get_property $sink lib_pin_name]] getNet] setSigType CLOCK
      foreach pin_name $early_pins {
        puts [format "eco: %s clock from %.1f to %.1f ps, latest %s sink %.1f ps" $pin_name \
          [dict get $arrivals $pin_name] [get_property [get_pins $pin_name] arrival_max_rise] $clock $latest]
      }
      puts "eco: $net_name, [llength $early_pins] early of $count sinks, behind $buffer_cell"
      incr early_buffers
    }
  }
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "eco: $early_buffers buffers before early clock sinks"

# delay at the clock pins of the worst setup endpoints
# In run r18 the last setup misses (-3.1 ps) were the loop filter's delay
# integrators of channel 0, launched from leaves behind the clock balance's
# delay buffers and captured on an early leaf. Their own outgoing paths had
# over 70 ps to spare. A flop whose capture clock can move later takes one
# BUFx2 at its clock pin, about 20 ps at the slow corner and 10 at the fast
# one, if its other setup paths and the hold at its data pin allow it and its
# clock stays within ECO_INSERTION_PS. Hold at the scan input is mended by the
# delay cells further on, since that path has a whole shift period of setup.
set skew_buffer BUFx2_ASAP7_75t_SL
set skew_slack_ps 5.0
set skew_slow_ps 25.0
set skew_outgoing_ps 40.0
set skew_hold_ps 20.0
set endpoint_names {}
foreach path_end [find_timing_paths -path_delay max -slack_max $skew_slack_ps -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoint_names [get_full_name [get_property $path_end endpoint]]
}
set clock_arrivals [dict create]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach endpoint_name [lsort -unique $endpoint_names] {
  set clock_pin [get_pins -quiet [file dirname $endpoint_name]/CLK]
  if { $clock_pin != "" } {
    dict set clock_arrivals $endpoint_name [get_property $clock_pin arrival_max_rise]
  }
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set skew_buffers 0
foreach endpoint_name [lsort -unique $endpoint_names] {
  set endpoint [get_pins -quiet $endpoint_name]
  if { $endpoint == "" || [get_property $endpoint lib_pin_name] != "D" || ![dict exists $clock_arrivals $endpoint_name] } {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set slack [get_property $endpoint slack_max]
  set arrival [dict get $clock_arrivals $endpoint_name]
  set outgoing 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if { [string is double -strict $pin_slack] } {
      set outgoing [expr { min($outgoing, $pin_slack) }]
    }
  }
  set hold [get_property $endpoint slack_min]
  set reason ""
  if { $arrival + $skew_slow_ps > $::env(ECO_INSERTION_PS) } {
    set reason "clock at [format %.1f $arrival] ps"
  } elseif { $outgoing < $skew_outgoing_ps } {
    set reason "outgoing setup slack [format %.1f $outgoing] ps"
  } elseif { ![string is double -strict $hold] || $hold < $skew_hold_ps } {
    set reason "hold slack $hold ps at D"
  }
  if { $reason != "" } {
    puts "eco: $endpoint_name at [format %.1f $slack] ps is left, $reason"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $skew_buffer -load_pins [list [get_full_name $clock_pin]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name ${prefix}_skew_$skew_buffers -net_name ${prefix}_skew_net_$skew_buffers
  set sink_inst [sta::sta_to_db_inst $cell]
  [[$sink_inst findITerm CLK] getNet] setSigType CLOCK
  puts "eco: $endpoint_name at [format %.1f $slack] ps, clock [format %.1f $arrival] ps, gets a delay buffer"
  incr skew_buffers
}
puts "eco: [llength [lsort -unique $endpoint_names]] setup endpoints under $skew_slack_ps ps, $skew_buffers delay buffers"
report_worst_slack -max
report_tns

# wire-dominated slew
# In run r18 two scan enables of split clock gates read 320.5 ps at the fast
# corner against 320, at the far end of a 100 um net from a BUFx24 whose own
# output slew is small. On every signal net whose loads read more than
# wire_slew_fraction of the cells' limit, and at least wire_slew_ps more than
# the driver's own output, the loads above half the limit get a repeater at
# their centre. Macro pins are left to the earlier rounds' repair, which
# holds them to their own limit.
# Where the driver's own output is slow, a repeater among the loads would
# leave it as slow, so a net over the limit gets one beside its driver that
# takes every load. In run r23 a scan flop (SDFHx1) drove 45 um to two loads
# and read 431 ps there at sign-off. The earlier rounds' repair_design times
# changed nets on their Steiner estimate and had left it.
set wire_slew_fraction 0.75
set cell_slew_limit 320.0
set wire_slew_ps 100.0
set repeaters 0
set driver_repeaters 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] < 2 } {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net == "" } {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
  if { $driver == "" } {
    continue
  }
  set far {}
  set loads {}
  set worst 0
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      continue
    }
    lappend loads [get_full_name $pin]
    set worst [expr { max($worst, $slew) }]
    if { $slew > 0.5 * $cell_slew_limit } {
      lappend far [get_full_name $pin]
    }
  }
  if { $worst <= $wire_slew_fraction * $cell_slew_limit || [llength $far] == 0 } {
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if { ![string is double -strict $driver_slew] } {
    continue
  }
  if { $worst - $driver_slew < $wire_slew_ps } {
    if { $worst <= $cell_slew_limit || [llength $loads] != [llength [get_pins -of_objects $sta_net -filter "direction == input"]] } {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    puts "eco: [$net getName] reads [format %.1f $worst] ps behind [get_full_name $driver] at [format %.1f $driver_slew] ps, a repeater beside the driver"
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name ${prefix}_driver_$driver_repeaters -net_name ${prefix}_driver_net_$driver_repeaters
    incr driver_repeaters
    continue
  }
  if { [llength [$net getITerms]] < 3 } {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach pin_name $far {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  set count [llength $far]
  puts "eco: [$net getName] reads [format %.1f $worst] ps behind [get_full_name $driver], $count loads get a repeater"
  insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $far \
    -location [list [expr { double($x_sum) / $count / $dbu }] [expr { double($y_sum) / $count / $dbu }]] \
    -buffer_name ${prefix}_slew_$repeaters -net_name ${prefix}_slew_net_$repeaters
  incr repeaters
}
puts "eco: $repeaters repeaters on wire-dominated nets, $driver_repeaters beside weak drivers"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# hold endpoints inside the margin
# Each gets one delay cell at its pin a round, as long as its setup slack
# stays above 100 ps, as in the earlier rounds.
set hold_cell HB4xp67_ASAP7_75t_L
set hold_cells 0
for { set round 1 } { $round <= 8 } { incr round } {
  set pin_names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend pin_names [get_full_name [get_property $path_end endpoint]]
  }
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
      -buffer_name ${prefix}_hold_$hold_cells -net_name ${prefix}_hold_net_$hold_cells
    incr hold_cells
    incr inserted
  }
  puts "eco: round $round, $inserted delay cells at hold endpoints"
  if { $inserted == 0 } {
    break
  }
}
puts "eco: after the targeted edits"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# legalize only what was added or resized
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

# wires of nets whose pins changed or moved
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
