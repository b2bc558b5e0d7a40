source [file join [file dirname [info script]] clocks.tcl]

# Both test inputs are low in functional mode, which stops clk_shift at each OCC and at the ring test mux.
set_case_analysis 0 [get_ports test_mode]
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

# ring
set_input_delay {*}[at_mean_arrival clk_ring] -max 4500 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 4500 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_outputs

# scan
# Scan ports carry no data while scan_en is low and are bounded here like asynchronous ports.
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs

source [file join [file dirname [info script]] crossings.tcl]
