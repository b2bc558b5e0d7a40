set ingress_inputs [get_ports {ing_tdata* ing_tkeep* ing_tuser* ing_tlast ing_tvalid}]
set ingress_outputs [get_ports ing_tready]
set egress_inputs [get_ports egr_tready]
set egress_outputs [get_ports {egr_tdata* egr_tuser* egr_tlast egr_tvalid}]
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set ring_outputs [get_ports ring_out_*]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
