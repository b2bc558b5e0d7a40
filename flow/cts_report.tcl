set block [ord::get_db_block]

# macros onto the register tree
# Every net of the tree below its root, with a flag for leaves, the nets that
# drive flops or clock gates.
proc tree_nets { root } {
  set found {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|CLKBUF|HB)} $master_name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [regexp {^(DFF|SDF|ICG)} $master_name] } {
        set drives_flops 1
      }
    }
    if { $net != $root } {
      lappend found [list $net $drives_flops]
    }
  }
  return $found
}

proc flop_arrivals { net } {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      set arrival [pin_arrival $iterm]
      if { $arrival != "" } {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

proc pin_arrival { iterm } {
  set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

# Macro clock pins that face each other across an array channel share one
# buffer placed between them. No leaf of the tree lies inside the array, so
# the buffer is driven from the tree net near it whose arrival, with the
# buffer and its wire, comes closest to 10 ps ahead of the mean of the flops
# on the nearest leaf, but not ahead of the earliest flop of the tree's
# leaves. The macros then clock no later than the registers that launch
# their inputs, which leaves room for their 50 ps hold, and stay within the
# flops' skew. The buffer
# with four macro clock pins took 40 to 50 ps more than a bare buffer in the
# first trial, so its estimate carries 62 ps.
set dbu [$block getDbUnitsPerMicron]
set group_reach [expr { 16 * $dbu }]
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set joined 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex $groups $index] group_net group_x group_y members
    if { $group_net == $net_name && abs($group_x - $pin_x) + abs($group_y - $pin_y) <= $group_reach } {
      lappend members [list $iterm $pin_x $pin_y]
      lset groups $index [list $group_net $group_x $group_y $members]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend groups [list $net_name $pin_x $pin_y [list [list $iterm $pin_x $pin_y]]]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set search_reach [expr { 60 * $dbu }]
set hung 0
set index 0
foreach group $groups {
  lassign $group net_name group_x group_y members
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    error "cts: net $net_name of the macro clock pins is gone after the tree"
  }
  if { ![info exists tree_cache($net_name)] } {
    set tree_cache($net_name) [tree_nets $root]
  }
  set x_sum 0
  set y_sum 0
  foreach member $members {
    set x_sum [expr { $x_sum + [lindex $member 1] }]
    set y_sum [expr { $y_sum + [lindex $member 2] }]
  }
  set center_x [expr { $x_sum / [llength $members] }]
  set center_y [expr { $y_sum / [llength $members] }]

  # the flops' arrival on the nearest leaf
  set nearest_leaf ""
  set best 1e18
  foreach entry $tree_cache($net_name) {
    lassign $entry net is_leaf
    set driver [$net getFirstOutput]
    if { !$is_leaf || $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest_leaf $net
    }
  }
  if { $nearest_leaf == "" } {
    error "cts: no leaf of $net_name near its macro clock pins"
  }
  if { ![info exists floor_cache($net_name)] } {
    set floor 1e9
    foreach entry $tree_cache($net_name) {
      lassign $entry net is_leaf
      if { !$is_leaf } {
        continue
      }
      foreach arrival [flop_arrivals $net] {
        set floor [expr { min($floor, $arrival) }]
      }
    }
    set floor_cache($net_name) $floor
  }
  set arrivals [flop_arrivals $nearest_leaf]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr { $total + $arrival }]
  }
  set mean [expr { $total / max(1, [llength $arrivals]) }]
  set target [expr { max($floor_cache($net_name), $mean - 10.0) }]

  # the source net
  set source_net ""
  set best 1e18
  foreach entry $tree_cache($net_name) {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
    set arrival [pin_arrival $driver]
    if { $distance > $search_reach || $arrival == "" } {
      continue
    }
    set estimate [expr { $arrival + 62.0 + 0.4 * $distance / $dbu }]
    set cost [expr { abs($estimate - $target) }]
    if { $cost < $best } {
      set best $cost
      set source_net $net
      set source_estimate $estimate
    }
  }
  if { $source_net == "" } {
    set source_net [[[[$nearest_leaf getFirstOutput] getInst] findITerm A] getNet]
    set source_estimate 0
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED
  foreach member $members {
    [lindex $member 0] connect $net
    incr hung
  }
  puts [format "cts: %d pins of %s on macro_clock_buffer_%d from %s, %.1f ps estimated for %.1f ps" \
    [llength $members] $net_name $index [$source_net getName] $source_estimate $target]
  incr index
}
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
global_connect
puts "cts: $hung macro clock pins on $index buffers from the register tree"

# early split clock gates
# TritonCTS balances the split gates' clock pins as sinks of a tree of their
# own, and the flops behind the nearest gates came up to 50 ps ahead of the
# ungated flops. A gate whose flops come earlier than the latest flop of its
# clock less the skew limit, with 10 ps to spare, gets a delay buffer on its
# clock pin for each 18 ps that it is early.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delayed 0
foreach root_name $::clock_root_nets {
  set root [$block findNet $root_name]
  set latest 0.0
  set gates {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    set arrivals [flop_arrivals $net]
    if { [llength $arrivals] } {
      set latest [expr { max($latest, [tcl::mathfunc::max {*}$arrivals]) }]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $iterm
      }
    }
  }
  set threshold [expr { $latest - $::env(SKEW_LIMIT_PS) + 10.0 }]
  set buffers 0
  foreach iterm $gates {
    set gate [$iterm getInst]
    set arrivals [flop_arrivals [[$gate findITerm GCLK] getNet]]
    if { [llength $arrivals] == 0 } {
      continue
    }
    set early [expr { $threshold - [tcl::mathfunc::min {*}$arrivals] }]
    lassign [$gate getLocation] x y
    while { $early > 0 } {
      set source_net [$iterm getNet]
      set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$delayed]
      set net [odb::dbNet_create $block clock_delay_$delayed]
      $net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set early [expr { $early - 18.0 }]
      incr delayed
      incr buffers
    }
  }
  puts [format "cts: %d delay buffers before the clock gates of %s, for flops before %.1f ps" $buffers $root_name $threshold]
}
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
global_connect

# functional mode
# With test_mode and scan_en low each OCC mux passes its fast clock alone.
# Capture mode takes the same gate, mux and tree, so one measurement serves
# both.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

source $::env(FLOW_SCRIPTS)/clock_trace.tcl

set summary [open $::env(FLOW_BUILD)/cts_summary.txt w]
puts $summary [format "%-9s %6s %10s %10s %10s %10s  %s" clock sinks "latest ps" "earliest ps" "skew ps" "OCC ps" "latest pin"]
foreach clock {clk_core clk_pkt} {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set count 0
  set occ_latest 0.0
  set untimed 0
  foreach iterm $sinks {
    if { [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [trace_clock [$iterm getNet]] ports behind
    if { [lsearch $ports $clock] < 0 } {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      incr untimed
      continue
    }
    if { !$behind } {
      set occ_latest [expr { max($occ_latest, $arrival) }]
      continue
    }
    incr count
    set earliest [expr { min($earliest, $arrival) }]
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [$iterm getName /]
    }
  }
  puts $summary [format "%-9s %6d %10.1f %10.1f %10.1f %10.1f  %s" $clock $count $latest $earliest \
    [expr { $latest - $earliest }] $occ_latest $latest_pin]
  if { $untimed } {
    puts $summary "$clock: $untimed sinks with no rising clock arrival left out"
  }
}
puts $summary "limits: insertion $::env(INSERTION_LIMIT_PS) ps, skew $::env(SKEW_LIMIT_PS) ps"

# path skew as the timer sees it
sta::redirect_string_begin
report_clock_skew -setup
puts $summary [sta::redirect_string_end]
close $summary
puts [exec cat $::env(FLOW_BUILD)/cts_summary.txt]

# The flow SDC leaves both test inputs free, and so must the database.
unset_case_analysis [get_ports {test_mode scan_en}]
