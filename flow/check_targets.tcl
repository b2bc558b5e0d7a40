source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_DB)] [file rootname [file tail $::env(CHECK_DB)]].sdc

set failures {}
proc check { condition message } {
  global failures
  if { $condition } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

# parasitics
# A routed database is read with the SPEF that the flow extracted from it, a
# globally routed one with estimates from its routes, and anything earlier
# with placement estimates.
set spef [file rootname $::env(CHECK_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
  puts "INFO  parasitics from $spef"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  puts "INFO  parasitics estimated from global routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "INFO  parasitics estimated from placement, clock wires at M5's resistance"
}
set_propagated_clock [all_clocks]

# arrivals are read by get_property, which does not build the timing graph
# itself and crashes without one
report_worst_slack -max

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_trace.tcl

# insertion delay and skew
# Functional mode passes each fast clock through its OCC's open gate and the
# mux, and capture mode through the same cells with the gate pulsing, so
# both are timed with their own case analysis. The OCC's own flops sit on
# the clock port ahead of the mux and clock only the gate's enable, so the
# skew is taken over the sinks behind the mux. Skew is also held for the
# ring domain on clk_ring and for clk_shift in shift mode, where it reaches
# each domain's flops through that domain's mux and the clock-control chain
# directly. Insertion is limited on the fast clocks only.
proc clock_spread { mode domain insertion_limit } {
  global sinks
  set latest -1e9
  set earliest 1e9
  set count 0
  set untimed 0
  foreach iterm $sinks {
    if { [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [trace_clock [$iterm getNet]] ports behind
    if { $domain == "clk_shift" } {
      if { $ports != "clk_shift" } {
        continue
      }
      set behind 1
    } elseif { [lsearch $ports $domain] < 0 || ($mode == "shift" && !$behind) } {
      continue
    }
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      if { [incr untimed] <= 3 } {
        puts "INFO  no clock arrival at [$iterm getName /]"
      }
      continue
    }
    set latest [expr { max($latest, $arrival) }]
    if { $behind } {
      incr count
      set earliest [expr { min($earliest, $arrival) }]
    }
  }
  set label [expr { $mode == "shift" ? "shift clk_shift at the $domain flops" : "$mode $domain" }]
  check [expr { $count > 0 && $untimed == 0 }] "$label: $count sinks timed, $untimed without a clock arrival"
  if { $insertion_limit ne "" } {
    check [expr { $latest <= $insertion_limit }] \
      [format "%s insertion delay %.1f ps (limit %s)" $label $latest $insertion_limit]
  } else {
    puts [format "INFO  %s insertion delay %.1f ps" $label $latest]
  }
  check [expr { $latest - $earliest <= $::env(SKEW_LIMIT_PS) }] \
    [format "%s skew %.1f ps (limit %s)" $label [expr { $latest - $earliest }] $::env(SKEW_LIMIT_PS)]
}

foreach {mode test_mode scan_en} {func 0 0 capture 1 0} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en [get_ports scan_en]
  foreach clock {clk_core clk_pkt} {
    clock_spread $mode $clock $::env(INSERTION_LIMIT_PS)
  }
  if { $mode == "func" } {
    clock_spread $mode clk_ring ""
  }
}

# Shift mode holds scan_en at 1, but an ICG whose test enable is held at 1
# passes no rising edge in OpenSTA, which would leave every gated flop
# untimed. The OCC muxes are therefore set to clk_shift at their own select
# pins and scan_en is left free.
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
foreach mux {u_occ_core.output_mux.mux u_occ_packet.output_mux.mux} {
  set_case_analysis 1 [get_pins $mux/A2]
  set_case_analysis 0 [get_pins $mux/B2]
}
foreach domain {clk_core clk_pkt clk_ring clk_shift} {
  clock_spread shift $domain ""
}

# cells
# Instances are counted as the customer counts them, without taps, fill and
# decap.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]

# A cell whose orientation differs from its row's puts its VDD pin on the
# VSS rail. The placers never do it, but cells that the flow's own scripts
# place and fix can.
set row_flipped {}
foreach row [$block getRows] {
  dict set row_flipped [lindex [$row getOrigin] 1] [expr { [$row getOrient] in {MX R180} }]
}
set misoriented {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$inst isPlaced] } {
    set y [lindex [$inst getLocation] 1]
    if { ![dict exists $row_flipped $y] || [dict get $row_flipped $y] != ([$inst getOrient] in {MX R180}) } {
      lappend misoriented "[$inst getName] [$inst getOrient]"
    }
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match "*_SL" [$master getName]] } {
    incr slvt
  }
}
set message "[llength $misoriented] cells off their row's orientation or off every row"
if { [llength $misoriented] } {
  append message ": " [join [lrange $misoriented 0 4] ", "]
}
check [expr { [llength $misoriented] == 0 }] $message
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
check [expr { $slvt <= $::env(SLVT_LIMIT) * $cells }] \
  [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr { 100.0 * $slvt / $cells }] [expr { 100.0 * $::env(SLVT_LIMIT) }]]
puts [format "INFO  utilization %.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2; 53%% at the floorplan)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area]

# instances against the plan
# A placed database has no clock tree, hold buffers or ECO cells yet, so it
# is held to the placed figure and every later one to the routed figure.
if { [string match "3_*" [file tail $::env(CHECK_DB)]] } {
  set plan $::env(INSTANCE_PLAN_PLACED)
} else {
  set plan $::env(INSTANCE_PLAN)
}
check [expr { abs($cells - $plan) <= $::env(INSTANCE_TOLERANCE) * $plan }] \
  [format "%d instances (plan %d within %.0f%%)" $cells $plan [expr { 100.0 * $::env(INSTANCE_TOLERANCE) }]]
puts "INFO  customer's estimate $::env(INSTANCE_ESTIMATE) instances"

if { [llength $failures] } {
  puts "check_targets: [llength $failures] failed"
  exit 1
}
puts "check_targets: all passed"
