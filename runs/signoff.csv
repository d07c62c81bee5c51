name,figure,value
enping_group-base,bench_egress_gbps,1145.2
enping_group-base,bench_latency_cycles,12
enping_group-base,cell_area_um2,8037.49
enping_group-base,core_area_um2,37638.8
enping_group-base,die_area_um2,38668.2
enping_group-base,excepted_endpoints,338
enping_group-base,exceptions,16
enping_group-base,hold_slack_ns,0.004428
enping_group-base,max_delays_ns,0.889
enping_group-base,multicycles,3
enping_group-base,period_ns,0.889
enping_group-base,power_mw,144.374
enping_group-base,setup_slack_ns,0.006607
enping_group-base,synth_cells,52247
enping_group-base,timed_endpoints,33390
enping_group-base,wire_length_um,597947
enping_packer-base,bench_egress_gbps,1145.2
enping_packer-base,bench_latency_cycles,12
enping_packer-base,cell_area_um2,7276.32
enping_packer-base,core_area_um2,12008.1
enping_packer-base,die_area_um2,12889.4
enping_packer-base,excepted_endpoints,320
enping_packer-base,exceptions,14
enping_packer-base,hold_slack_ns,-0.034398
enping_packer-base,max_delays_ns,0.889
enping_packer-base,period_ns,0.889
enping_packer-base,power_mw,27.6377
enping_packer-base,setup_slack_ns,-0.001345
enping_packer-base,synth_cells,25617
enping_packer-base,timed_endpoints,48658
enping_packer-base,wire_length_um,449957
enping_top-base,bench_egress_gbps,1145.2
enping_top-base,bench_latency_cycles,12
enping_top-base,cell_area_um2,2489.3
enping_top-base,core_area_um2,200490
enping_top-base,die_area_um2,202446
enping_top-base,excepted_endpoints,496
enping_top-base,exceptions,17
enping_top-base,hold_slack_ns,0.005235
enping_top-base,max_delays_ns,0.889
enping_top-base,multicycles,3
enping_top-base,period_ns,0.889
enping_top-base,power_mw,622.584
enping_top-base,setup_slack_ns,0.021371
enping_top-base,synth_cells,5890
enping_top-base,timed_endpoints,19338
enping_top-base,wire_length_um,408884
