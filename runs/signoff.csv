name,figure,value
recombiner,bench_channel_samples_per_kcycle,1000
recombiner,bench_output_samples_per_kcycle,500
recombiner,bench_workload_end_ns,7446
recombiner,bench_workload_start_ns,3349
recombiner,cell_area_um2,20241.4
recombiner,core_area_um2,45323.2
recombiner,die_area_um2,47219.1
recombiner,excepted_endpoints,35658
recombiner,exceptions,33
recombiner,hold_slack_ns,0.003907
recombiner,max_delays_ns,12.4689
recombiner,period_ns,0.8889
recombiner,power_mw,207.239
recombiner,setup_slack_ns,0.003803
recombiner,synth_cells,122904
recombiner,timed_endpoints,158783
recombiner,wire_length_um,817470
