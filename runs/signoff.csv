name,figure,value
lifou_sg,bench_alternating_learn_interval_cycles,31.8
lifou_sg,bench_cycles,60094
lifou_sg,bench_heavy_flow_learn_interval_cycles,19
lifou_sg,bench_latency_cycles,7
lifou_sg,bench_learn_interval_cycles,25.1
lifou_sg,bench_rotating_learn_interval_cycles,53.8
lifou_sg,cell_area_um2,12187.7
lifou_sg,core_area_um2,56771
lifou_sg,die_area_um2,58973.2
lifou_sg,excepted_endpoints,340
lifou_sg,exceptions,18
lifou_sg,hold_slack_ns,0.003893
lifou_sg,max_delays_ns,0.889
lifou_sg,period_ns,0.889
lifou_sg,power_mw,134.3
lifou_sg,setup_slack_ns,-0.175011
lifou_sg,synth_cells,60411
lifou_sg,timed_endpoints,53886
lifou_sg,wire_length_um,912989
lifou_sg_b0,bench_alternating_learn_interval_cycles,31.8
lifou_sg_b0,bench_cycles,59357
lifou_sg_b0,bench_heavy_flow_learn_interval_cycles,19.4
lifou_sg_b0,bench_latency_cycles,7
lifou_sg_b0,bench_learn_interval_cycles,21.5
lifou_sg_b0,bench_rotating_learn_interval_cycles,59.3
lifou_sg_b0,cell_area_um2,12319.4
lifou_sg_b0,core_area_um2,56771
lifou_sg_b0,die_area_um2,58973.2
lifou_sg_b0,excepted_endpoints,340
lifou_sg_b0,exceptions,18
lifou_sg_b0,hold_slack_ns,0.001279
lifou_sg_b0,max_delays_ns,0.889
lifou_sg_b0,period_ns,0.889
lifou_sg_b0,power_mw,133.634
lifou_sg_b0,setup_slack_ns,-0.116747
lifou_sg_b0,synth_cells,85970
lifou_sg_b0,timed_endpoints,53858
lifou_sg_b0,wire_length_um,892744
