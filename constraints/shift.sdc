source [file join [file dirname [info script]] clocks.tcl]

# Both test inputs are high in shift mode, which stops the functional clocks at each OCC and at the ring test
# mux and puts every flop on clk_shift. The fast clocks still reach each OCC's own flops ahead of its mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl

# tester ports
set shift_inputs [concat $ingress_inputs $egress_inputs $ring_inputs $test_inputs $scan_inputs]
set shift_outputs [concat $ingress_outputs $egress_outputs $ring_outputs $scan_outputs]
set_input_delay {*}[at_mean_arrival clk_shift] -max 4000 $shift_inputs
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival clk_shift] -max 4000 $shift_outputs
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 $shift_outputs

source [file join [file dirname [info script]] crossings.tcl]
