source [file join [file dirname [info script]] clocks.tcl]

# test_mode is high and scan_en low in capture mode. Each OCC then passes its gated fast clock, and the ring
# test mux passes clk_shift to the ring domain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ring, on clk_shift
set_input_delay {*}[at_mean_arrival clk_shift] -max 4500 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_shift] -max 4500 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 $ring_outputs

# test and scan
set_input_delay {*}[at_mean_arrival clk_shift] -max 4000 $test_inputs
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 $test_inputs
# Scan ports carry no data while scan_en is low and are bounded here like asynchronous ports.
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs

source [file join [file dirname [info script]] crossings.tcl]
