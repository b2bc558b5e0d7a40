source $::env(FLOW_SCRIPTS)/views_load.tcl

set corner $::env(VIEWS_CORNERS)
if { [llength $corner] != 1 } {
  error "the block is timed with one corner loaded, not $corner"
}
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# The port delays of the mode are left out, since the model sets them aside
# and each compared port gets its own below. They are referenced to register
# clock pins, and unsetting such a delay left OpenSTA with a stale reference
# (signal 11 in its seeding of reference-pin delays, in every mode).
set channel [open $::env(VIEWS_SDC)]
set lines {}
set dropped 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^set_(input|output)_delay } $line] } {
    incr dropped
    continue
  }
  if { [string match "*-reference_pin*" $line] } {
    error "a reference pin outside the port delays: $line"
  }
  lappend lines $line
}
close $channel
if { $dropped == 0 } {
  error "no port delays in $::env(VIEWS_SDC)"
}
set constraints $::env(VIEWS_OUTPUT).sdc
set channel [open $constraints w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $constraints
source $::env(FLOW_SCRIPTS)/shift_view_case.tcl

# ports compared, with the clock that each mode times them against
# The scan ports are compared in shift only. func and capture bound them by a
# maximum delay without a clock, which the model still writes as a setup arc on
# the clock of the capturing register, with no hold arc. test_mode and scan_en
# have no arc in any mode, because every mode holds them constant. Chain 0
# starts and ends behind functional clock gates, chains 6 and 5 do not.
set items [dict create \
  func {
    ing_tvalid clk_pkt
    ing_tdata[0] clk_pkt
    egr_tready clk_core
    egr_tvalid clk_core
    ing_tready clk_pkt
    ring_out_valid clk_ring
  } \
  shift {
    scan_in[0] clk_shift
    scan_out[0] clk_shift
    scan_in[6] clk_shift
    scan_out[5] clk_shift
  } \
  capture {
    ing_tvalid clk_pkt
    egr_tvalid clk_core
  }]
set mode $::env(VIEWS_MODE)
if { ![dict exists $items $mode] } {
  error "no ports are listed for mode $mode"
}

# conditions of write_timing_model
# The model sets the port delays, external loads and derates aside, and its
# check values hold no clock uncertainty. The driving cell is already left out
# of these constraints, so every input and clock port switches with zero slew.
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set_load 0 [all_outputs]

proc clear_port_delays { port } {
  foreach clock [all_clocks] {
    foreach edge {{} -clock_fall} {
      unset_input_delay -clock $clock {*}$edge $port
      unset_output_delay -clock $clock {*}$edge $port
    }
  }
}

# The worst path of one port and one transition, as a timing check against the
# named clock at the port. A leftover port delay would start the path late.
proc worst_path { port clock direction transition limit } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -${transition}_from $port -path_delay $limit \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -${transition}_to $port -path_delay $limit \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  }
  foreach end $ends {
    if { $direction eq "input" } {
      if { ![$end is_check] || [get_name [$end target_clk]] ne $clock } {
        continue
      }
      set start [lindex [get_property $end points] 0]
      if { abs([get_property $start arrival]) > 0.001 } {
        error "[get_full_name $port] starts at [get_property $start arrival] ps, not at its clock edge"
      }
    } else {
      if { ![$end is_output_delay] || [get_name [get_property $end startpoint_clock]] ne $clock } {
        continue
      }
      if { abs([sta::time_sta_ui [$end margin]]) > 0.001 } {
        error "[get_full_name $port] keeps an output delay of [sta::time_sta_ui [$end margin]] ps"
      }
    }
    return $end
  }
  error "[get_full_name $port] has no $limit path of a $transition transition against $clock"
}

# own figures
# With zero port delay, no uncertainty and a capture edge one period after the
# launch edge, the setup value of an input is the period less its setup slack,
# and its hold value is the negative hold slack. The clock-to-output of an
# output is the period less its setup slack, once with no load at the port, as
# the model was measured, and once with a load equal to an index point of the
# model's load table (5.76 fF, next above the 5 fF of the constraints).
proc own_value { port clock direction transition limit } {
  set end [worst_path $port $clock $direction $transition $limit]
  set slack [sta::time_sta_ui [$end slack]]
  if { $limit eq "max" } {
    set value [expr { [get_property [get_clocks $clock] period] - $slack }]
  } else {
    set value [expr { -$slack }]
  }
  puts "[get_full_name $port] $clock $transition $limit [format %.2f $value] ps\
    endpoint [get_full_name [get_property $end endpoint]] slack [format %.2f $slack]"
  return $value
}

set table_load 5.76
set output [open $::env(VIEWS_OUTPUT) w]
puts $output "mode,port,clock,clock_pin,check,transition,load_ff,own_ps"
set loaded {}
foreach {name clock} [dict get $items $mode] {
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    error "mode $mode: no port $name"
  }
  set clock_object [get_clocks -quiet $clock]
  if { [llength $clock_object] != 1 } {
    error "mode $mode: no clock $clock"
  }
  set clock_pins [get_property $clock_object sources]
  if { [llength $clock_pins] != 1 } {
    error "mode $mode: clock $clock has [llength $clock_pins] source pins"
  }
  set clock_pin [get_full_name $clock_pins]
  set direction [get_property $port direction]

  clear_port_delays $port
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $port
    set checks {setup max hold min}
  } elseif { $direction eq "output" } {
    set_output_delay 0 -clock $clock $port
    set checks {clock_to_output max}
    lappend loaded $port $clock $clock_pin
  } else {
    error "mode $mode: port $name is $direction"
  }

  foreach {check limit} $checks {
    foreach transition {rise fall} {
      set value [own_value $port $clock $direction $transition $limit]
      puts $output [join [list $mode $name $clock $clock_pin $check $transition {} [format %.2f $value]] ,]
      dict set unloaded $name $transition $value
    }
  }
}

# OpenSTA keeps the reduced parasitics of a driver once it has timed it, and a
# later set_load did not reach them, so the parasitics are read again after the
# load is set, and every output must come out slower than without it.
set_load $table_load [all_outputs]
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
foreach {port clock clock_pin} $loaded {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set value [own_value $port $clock output $transition max]
    if { $value <= [dict get $unloaded $name $transition] } {
      error "$name $transition: [format %.2f $value] ps with $table_load fF is not above\
        [format %.2f [dict get $unloaded $name $transition]] ps without it"
    }
    puts $output [join [list $mode $name $clock $clock_pin clock_to_output $transition $table_load \
      [format %.2f $value]] ,]
  }
}
close $output
