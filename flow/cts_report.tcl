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

# register tree's first buffer
# The tree builder gives the registers and the split clock gates a tree each
# below the root net, and starts the register tree with one more buffer that
# drives only the first level's buffer beside it. On the tree of run r12 that
# put the ungated flops' median 22 ps behind the gated ones' on clk_core and
# made the latest flop 367 ps. The buffer is taken out, and the first level
# buffer joins the net ahead of it.
set dbu [$block getDbUnitsPerMicron]
foreach root_name $::clock_root_nets {
  foreach entry [tree_nets [$block findNet $root_name]] {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_regs_* [[$driver getInst] getName]] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set twin [$driver getInst]
    if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      puts "cts: [$twin getName] kept, it drives [llength $loads] pins"
      continue
    }
    set load [lindex $loads 0]
    lassign [$twin getLocation] twin_x twin_y
    lassign [[$load getInst] getLocation] load_x load_y
    if { abs($twin_x - $load_x) + abs($twin_y - $load_y) > 10 * $dbu } {
      puts "cts: [$twin getName] kept, its load is over 10 um away"
      continue
    }
    set input_net [[$twin findITerm A] getNet]
    $load disconnect
    [$twin findITerm A] disconnect
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $net
    $load connect $input_net
    puts "cts: [[$load getInst] getName] driven from [$input_net getName], its twin buffer removed"
    break
  }
}

# crowded branch nets
# At global route of trial t1 the latest flops of clk_core sat under seven
# leaf buffers of one branch net, which reached them 44 ps after its driver.
# A branch buffer that drives four or more leaf buffers, one of whose flops
# comes later than the insertion limit less 20 ps, is cloned. Its loads are
# split in two by location, and each half gets its own copy at its centre.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set late_goal [expr { $::env(INSERTION_LIMIT_PS) - 20.0 }]
set clones 0
foreach root_name $::clock_root_nets {
  foreach entry [tree_nets [$block findNet $root_name]] {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set loads {}
    set latest 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        set loads {}
        break
      }
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      set arrivals [flop_arrivals $output]
      if { [llength $arrivals] } {
        set latest [expr { max($latest, [tcl::mathfunc::max {*}$arrivals]) }]
      }
    }
    if { [llength $loads] < 4 || $latest <= $late_goal } {
      continue
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
    set half [expr { [llength $sorted] / 2 }]
    set driver_inst [$driver getInst]
    set clone [odb::dbInst_create $block [$driver_inst getMaster] clock_branch_clone_$clones]
    set clone_net [odb::dbNet_create $block clock_branch_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach {part target_inst} [list [lrange $sorted 0 [expr { $half - 1 }]] $driver_inst [lrange $sorted $half end] $clone] {
      set x_sum 0
      set y_sum 0
      foreach load $part {
        set x_sum [expr { $x_sum + [lindex $load 1] }]
        set y_sum [expr { $y_sum + [lindex $load 2] }]
      }
      $target_inst setLocation [expr { $x_sum / [llength $part] }] [expr { $y_sum / [llength $part] }]
      $target_inst setPlacementStatus PLACED
    }
    foreach load [lrange $sorted $half end] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "cts: %s cloned, %d of its %d leaf buffers moved, flops to %.1f ps" \
      [$driver_inst getName] [expr { [llength $sorted] - $half }] [llength $sorted] $latest]
    incr clones
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
puts "cts: $clones branch buffers cloned"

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
set hung_groups {}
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
  lappend hung_groups [list $buffer $target $net_name]
  incr index
}
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
global_connect
puts "cts: $hung macro clock pins on $index buffers from the register tree"

# measured correction
# The fixed estimate misses where the source net is long and loaded: in run
# r12 one buffer of four macros took 73 ps behind a net at 128 ps of slew,
# and its macros were the latest sinks of clk_pkt by 19 ps. Each group is
# measured, and a group more than 8 ps off its target moves to the tree net
# whose arrival, with the wire delay per um measured on its present source,
# best meets the arrival that its buffer input needs. Two rounds are run.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set correction_reach [expr { 100 * $dbu }]
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  foreach entry $hung_groups {
    lassign $entry buffer target net_name
    set input [$buffer findITerm A]
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set arrival [pin_arrival $iterm]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
    }
    set input_arrival [pin_arrival $input]
    set present_driver [[$input getNet] getFirstOutput]
    if { [llength $arrivals] == 0 || $input_arrival == "" || $present_driver == "NULL" } {
      continue
    }
    set total 0.0
    foreach arrival $arrivals {
      set total [expr { $total + $arrival }]
    }
    set mean [expr { $total / [llength $arrivals] }]
    set error [expr { $mean - $target }]
    if { abs($error) <= 8.0 } {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [[$present_driver getInst] getLocation] x y
    set present_distance [expr { max(5.0 * $dbu, abs($x - $buffer_x) + abs($y - $buffer_y)) }]
    set wire_rate [expr { min(1.0, max(0.1, ($input_arrival - [pin_arrival $present_driver]) * $dbu / $present_distance)) }]
    set needed [expr { $input_arrival - $error }]
    set best_net ""
    set best 1e18
    foreach tree_entry $tree_cache($net_name) {
      set net [lindex $tree_entry 0]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]
      set arrival [pin_arrival $driver]
      if { $distance > $correction_reach || $arrival == "" } {
        continue
      }
      set cost [expr { abs($arrival + $wire_rate * $distance / $dbu - $needed) }]
      if { $cost < $best } {
        set best $cost
        set best_net $net
      }
    }
    if { $best_net == "" || $best_net == [$input getNet] } {
      continue
    }
    $input disconnect
    $input connect $best_net
    incr moved
    puts [format "cts: round %d, %s %.1f ps off its target of %.1f ps, moved to %s" \
      $round [$buffer getName] $error $target [$best_net getName]]
  }
  if { $moved == 0 } {
    break
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

# early split clock gates and flops
# TritonCTS balances the split gates' clock pins as sinks of a tree of their
# own, and the flops behind the nearest gates came up to 50 ps ahead of the
# ungated flops. It also hangs a few flops on nets above the leaves (a reset
# synchronizer of clk_pkt 39 ps ahead of the leaves' first percent in run
# r12). A gate whose flops, or a flop that, come earlier than the latest flop
# of its clock less the skew limit, with 10 ps to spare, gets a delay buffer
# on its clock pin for each 18 ps that it is early.
proc delay_clock_pin { iterm early } {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set buffers 0
  while { $early > 0 } {
    set source_net [$iterm getNet]
    set buffer [odb::dbInst_create $block $::delay_master clock_delay_buffer_$::delayed]
    set net [odb::dbNet_create $block clock_delay_$::delayed]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set early [expr { $early - 18.0 }]
    incr ::delayed
    incr buffers
  }
  return $buffers
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::delayed 0
foreach root_name $::clock_root_nets {
  set root [$block findNet $root_name]
  set latest 0.0
  set gates {}
  set flops {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if { [string match ICG* $master_name] } {
        lappend gates $iterm
      } elseif { [regexp {^(DFF|SDF)} $master_name] } {
        set arrival [pin_arrival $iterm]
        if { $arrival != "" } {
          lappend flops [list $iterm $arrival]
          set latest [expr { max($latest, $arrival) }]
        }
      }
    }
  }
  # The latest flop is often a gated one, which sits a clock gate's delay
  # below the leaves: in run r14 clk_pkt's latest gated flop came 32 ps after
  # its latest ungated one.
  foreach iterm $gates {
    foreach arrival [flop_arrivals [[[$iterm getInst] findITerm GCLK] getNet]] {
      set latest [expr { max($latest, $arrival) }]
    }
  }
  set threshold [expr { $latest - $::env(SKEW_LIMIT_PS) + 10.0 }]
  set gate_buffers 0
  foreach iterm $gates {
    set gate [$iterm getInst]
    set arrivals [flop_arrivals [[$gate findITerm GCLK] getNet]]
    if { [llength $arrivals] } {
      incr gate_buffers [delay_clock_pin $iterm [expr { $threshold - [tcl::mathfunc::min {*}$arrivals] }]]
    }
  }
  set flop_buffers 0
  foreach entry $flops {
    lassign $entry iterm arrival
    incr flop_buffers [delay_clock_pin $iterm [expr { $threshold - $arrival }]]
  }
  puts [format "cts: %d delay buffers before the clock gates and %d before the flops of %s, for flops before %.1f ps" \
    $gate_buffers $flop_buffers $root_name $threshold]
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
