source [file join [file dirname [info script]] clocks.tcl]

# The flow times every mode at once, so test_mode and scan_en are left free and clk_shift reaches every flop
# beside its functional clock. clk_ring and clk_shift meet only at the ring test mux, which passes one of them
# at a time, so no path runs between them. clk_shift and the fast clocks stay bounded as crossings.
set_clock_groups -logically_exclusive -group clk_shift -group clk_ring

source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl

# ingress
set_input_delay {*}[at_mean_arrival clk_pkt] -max 560 $ingress_inputs
set_input_delay {*}[at_mean_arrival clk_pkt] -min 0 $ingress_inputs
set_output_delay {*}[at_mean_arrival clk_pkt] -max 560 $ingress_outputs
set_output_delay {*}[at_mean_arrival clk_pkt] -min 0 $ingress_outputs

# egress
set_input_delay {*}[at_mean_arrival clk_core] -max 360 $egress_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $egress_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 360 $egress_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $egress_outputs

# ring
set_input_delay {*}[at_mean_arrival clk_ring] -max 4500 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 4500 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_outputs
# In capture mode clk_shift clocks the ring domain through the test mux and the ring ports are timed against it.
# The merged view would place clk_shift's mean arrival among all flops, so the ring registers' reference pin is
# taken instead, which lets hold repair see the capture mode's port paths.
set ring_arrival [at_mean_arrival clk_ring]
set ring_reference [lrange $ring_arrival 2 end]
foreach limit {max min} delay {4500 0} {
  set_input_delay -clock clk_shift {*}$ring_reference -$limit $delay -add_delay $ring_inputs
  set_output_delay -clock clk_shift {*}$ring_reference -$limit $delay -add_delay $ring_outputs
}

# test and scan
set_input_delay {*}[at_mean_arrival clk_shift] -max 4000 [concat $test_inputs $scan_inputs]
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 [concat $test_inputs $scan_inputs]
set_output_delay {*}[at_mean_arrival clk_shift] -max 4000 $scan_outputs
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 $scan_outputs
# test_mode and scan_en also reach each OCC's synchronizer and the scan enables of the fast-clock flops. They
# change only between patterns, so those paths are bounded by one clk_shift period, input delay included.
set_max_delay 10000 -ignore_clock_latency -from $test_inputs -to [get_clocks {clk_core clk_pkt}]
# scan_in reaches the scan inputs of fast-clock flops only through shift, where clk_shift clocks them, so the
# merged view bounds it like the test inputs rather than by one fast period after 4 ns of input delay.
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to [get_clocks {clk_core clk_pkt}]

source [file join [file dirname [info script]] crossings.tcl]

# test_mode and scan_en at the OCC mode synchronizers
# The tester's waits leave 1.5 fast periods (1.33 ns of clk_core) between the last capture pulse and the switch of
# a mux whose select comes straight from the ports, and the pulse count must not move under the load. The wire to
# each OCC's first synchronizer flop is therefore held to 1 ns after the 4 ns input delay. The modes hold both
# ports constant, so only this view times the path.
set occ_mode_pins [get_pins {u_occ_core.mode_sync.stage[0]*/D u_occ_packet.mode_sync.stage[0]*/D}]
if { [llength $occ_mode_pins] != 4 } {
  error "OCC mode synchronizers: [llength $occ_mode_pins] data pins found, not 4"
}
set_max_delay 5000 -ignore_clock_latency -from $test_inputs -to $occ_mode_pins

# scan_en at the scan enables of the fast domains
# In capture the launch pulse comes three fast periods after scan_en falls at the OCC's synchronizer (2.67 ns of
# clk_core, 3.84 ns of clk_pkt), and every scan flop and clock gate of that domain must have left shift by then. The
# wire from the port to each scan enable is held to 2.4 ns in the core domain and 3.5 ns in the packet domain after
# the 4 ns input delay. The modes hold scan_en constant, so only this view times the path.
proc scan_enable_pins { clock } {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -cells -clock $clock]] {
    if { [get_property $pin lib_pin_name] == "SE" } {
      lappend pins $pin
    }
  }
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  foreach pin [get_pins -quiet -of_objects $gates] {
    if { [get_property $pin lib_pin_name] != "CLK" } {
      continue
    }
    foreach reaching [get_property $pin clocks] {
      if { [get_name $reaching] == $clock } {
        lappend pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SE"]
      }
    }
  }
  return $pins
}

foreach {clock wire} {clk_core 2400 clk_pkt 3500} {
  set enable_pins [scan_enable_pins $clock]
  if { [llength $enable_pins] == 0 } {
    error "no scan enable pins found on $clock"
  }
  # bound below three periods of the domain's clock, as above
  set_max_delay [expr { 4000 + $wire }] -ignore_clock_latency -from [get_ports scan_en] -to $enable_pins
}

# shift paths on functional inputs
# clk_shift reaches the flops behind each OCC mux only with scan_en high, and scan_en drives the scan enable of
# every one of those flops, so under clk_shift they load their scan inputs and never their D pins. The merged view
# would otherwise repair hold on every crossing into the fast domains as if clk_shift captured it. The OCC
# simulation shows that the mux passes no clk_shift edge in capture, and the flow's placement check fails on any
# scan enable that is not driven from scan_en through buffers. The shift mode's constraints drop the same checks.
set fast_data_pins {}
foreach pin [get_pins -of_objects [all_registers -cells -clock {clk_core clk_pkt}]] {
  if { [get_property $pin lib_pin_name] == "D" } {
    lappend fast_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks clk_shift] -to $fast_data_pins
