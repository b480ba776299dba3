name,figure,value
diuca_ntb,bench_completions_per_cycle,1
diuca_ntb,bench_np_reads_per_cycle,1
diuca_ntb,bench_requests_per_cycle,4
diuca_ntb,cell_area_um2,14093.4
diuca_ntb,core_area_um2,27057.4
diuca_ntb,die_area_um2,27787.7
diuca_ntb,excepted_endpoints,164
diuca_ntb,exceptions,15
diuca_ntb,hold_slack_ns,0.00374
diuca_ntb,max_delays_ns,0.889
diuca_ntb,period_ns,0.889
diuca_ntb,power_mw,90.666
diuca_ntb,setup_slack_ns,0.028673
diuca_ntb,synth_cells,64698
diuca_ntb,timed_endpoints,86992
diuca_ntb,wire_length_um,763454
diuca_ntb-eco1,bench_completions_per_cycle,1
diuca_ntb-eco1,bench_np_reads_per_cycle,1
diuca_ntb-eco1,bench_requests_per_cycle,4
diuca_ntb-eco1,cell_area_um2,14113.7
diuca_ntb-eco1,core_area_um2,27057.4
diuca_ntb-eco1,die_area_um2,27787.7
diuca_ntb-eco1,excepted_endpoints,164
diuca_ntb-eco1,exceptions,15
diuca_ntb-eco1,hold_slack_ns,0.003378
diuca_ntb-eco1,max_delays_ns,0.889
diuca_ntb-eco1,period_ns,0.889
diuca_ntb-eco1,power_mw,90.7615
diuca_ntb-eco1,setup_slack_ns,0.027445
diuca_ntb-eco1,synth_cells,64621
diuca_ntb-eco1,timed_endpoints,87106
diuca_ntb-eco1,wire_length_um,768998
diuca_ntb_1200,bench_completions_per_cycle,1
diuca_ntb_1200,bench_np_reads_per_cycle,1
diuca_ntb_1200,bench_requests_per_cycle,4
diuca_ntb_1200,cell_area_um2,13904.4
diuca_ntb_1200,core_area_um2,27057.4
diuca_ntb_1200,die_area_um2,27787.7
diuca_ntb_1200,excepted_endpoints,164
diuca_ntb_1200,exceptions,15
diuca_ntb_1200,hold_slack_ns,0.00145
diuca_ntb_1200,max_delays_ns,0.833
diuca_ntb_1200,period_ns,0.833
diuca_ntb_1200,power_mw,95.9491
diuca_ntb_1200,setup_slack_ns,0.037959
diuca_ntb_1200,synth_cells,64987
diuca_ntb_1200,timed_endpoints,87106
diuca_ntb_1200,wire_length_um,759525
diuca_ntb_1200_spare,bench_completions_per_cycle,1
diuca_ntb_1200_spare,bench_np_reads_per_cycle,1
diuca_ntb_1200_spare,bench_requests_per_cycle,4
diuca_ntb_1200_spare,cell_area_um2,14547.7
diuca_ntb_1200_spare,core_area_um2,27057.4
diuca_ntb_1200_spare,die_area_um2,27787.7
diuca_ntb_1200_spare,excepted_endpoints,21132
diuca_ntb_1200_spare,exceptions,16
diuca_ntb_1200_spare,hold_slack_ns,0.003361
diuca_ntb_1200_spare,max_delays_ns,0.833
diuca_ntb_1200_spare,period_ns,0.833
diuca_ntb_1200_spare,power_mw,98.0812
diuca_ntb_1200_spare,setup_slack_ns,0.015402
diuca_ntb_1200_spare,synth_cells,65151
diuca_ntb_1200_spare,timed_endpoints,66138
diuca_ntb_1200_spare,wire_length_um,826198
