name,figure,value
kalemie_sce,bench_backpressure_cycles,0
kalemie_sce,bench_candidates_per_kcycle,250
kalemie_sce,bench_idle_latency_cycles,17
kalemie_sce,bench_payload_gbps,100.6
kalemie_sce,bench_peak_end_ns,19462
kalemie_sce,bench_peak_start_ns,17150.9
kalemie_sce,cell_area_um2,6629.76
kalemie_sce,core_area_um2,19847.1
kalemie_sce,die_area_um2,21118.9
kalemie_sce,excepted_endpoints,1060
kalemie_sce,exceptions,11
kalemie_sce,hold_slack_ns,0.007951
kalemie_sce,max_delays_ns,0.8889
kalemie_sce,period_ns,0.8889
kalemie_sce,power_mw,38.5068
kalemie_sce,setup_slack_ns,0.032013
kalemie_sce,synth_cells,34586
kalemie_sce,timed_endpoints,38458
kalemie_sce,wire_length_um,294738
kalemie_sce_1200,bench_backpressure_cycles,0
kalemie_sce_1200,bench_candidates_per_kcycle,250
kalemie_sce_1200,bench_idle_latency_cycles,17
kalemie_sce_1200,bench_payload_gbps,100.6
kalemie_sce_1200,bench_peak_end_ns,18822.2
kalemie_sce_1200,bench_peak_start_ns,16655.6
kalemie_sce_1200,cell_area_um2,6680.26
kalemie_sce_1200,core_area_um2,19847.1
kalemie_sce_1200,die_area_um2,21118.9
kalemie_sce_1200,excepted_endpoints,1060
kalemie_sce_1200,exceptions,11
kalemie_sce_1200,hold_slack_ns,0.008691
kalemie_sce_1200,max_delays_ns,0.8333
kalemie_sce_1200,period_ns,0.8333
kalemie_sce_1200,power_mw,39.7598
kalemie_sce_1200,setup_slack_ns,0.031146
kalemie_sce_1200,synth_cells,35141
kalemie_sce_1200,timed_endpoints,38458
kalemie_sce_1200,wire_length_um,298047
kalemie_sce_1200_a1,bench_backpressure_cycles,0
kalemie_sce_1200_a1,bench_candidates_per_kcycle,250
kalemie_sce_1200_a1,bench_idle_latency_cycles,17
kalemie_sce_1200_a1,bench_payload_gbps,100.6
kalemie_sce_1200_a1,bench_peak_end_ns,18822.2
kalemie_sce_1200_a1,bench_peak_start_ns,16655.6
kalemie_sce_1200_a1,cell_area_um2,6680.26
kalemie_sce_1200_a1,core_area_um2,19847.1
kalemie_sce_1200_a1,die_area_um2,21118.9
kalemie_sce_1200_a1,excepted_endpoints,1060
kalemie_sce_1200_a1,exceptions,11
kalemie_sce_1200_a1,hold_slack_ns,0.008691
kalemie_sce_1200_a1,max_delays_ns,0.8333
kalemie_sce_1200_a1,period_ns,0.8333
kalemie_sce_1200_a1,power_mw,39.7598
kalemie_sce_1200_a1,setup_slack_ns,0.031146
kalemie_sce_1200_a1,synth_cells,34754
kalemie_sce_1200_a1,timed_endpoints,38458
kalemie_sce_1200_a1,wire_length_um,298064
kalemie_sce_r12,bench_backpressure_cycles,0
kalemie_sce_r12,bench_candidates_per_kcycle,250
kalemie_sce_r12,bench_idle_latency_cycles,17
kalemie_sce_r12,bench_payload_gbps,100.6
kalemie_sce_r12,bench_peak_end_ns,19462
kalemie_sce_r12,bench_peak_start_ns,17150.9
kalemie_sce_r12,cell_area_um2,6322.63
kalemie_sce_r12,core_area_um2,19847.1
kalemie_sce_r12,die_area_um2,21118.9
kalemie_sce_r12,excepted_endpoints,1060
kalemie_sce_r12,exceptions,11
kalemie_sce_r12,hold_slack_ns,0.009055
kalemie_sce_r12,max_delays_ns,0.8889
kalemie_sce_r12,period_ns,0.8889
kalemie_sce_r12,power_mw,33.7307
kalemie_sce_r12,setup_slack_ns,0.039535
kalemie_sce_r12,synth_cells,30756
kalemie_sce_r12,timed_endpoints,38558
kalemie_sce_r12,wire_length_um,279394
kalemie_sce_r20,bench_backpressure_cycles,0
kalemie_sce_r20,bench_candidates_per_kcycle,250
kalemie_sce_r20,bench_idle_latency_cycles,17
kalemie_sce_r20,bench_payload_gbps,100.6
kalemie_sce_r20,bench_peak_end_ns,19462
kalemie_sce_r20,bench_peak_start_ns,17150.9
kalemie_sce_r20,cell_area_um2,6285.04
kalemie_sce_r20,core_area_um2,16531.9
kalemie_sce_r20,die_area_um2,17694.3
kalemie_sce_r20,excepted_endpoints,1060
kalemie_sce_r20,exceptions,11
kalemie_sce_r20,hold_slack_ns,0.00912
kalemie_sce_r20,max_delays_ns,0.8889
kalemie_sce_r20,period_ns,0.8889
kalemie_sce_r20,power_mw,33.6127
kalemie_sce_r20,setup_slack_ns,0.042729
kalemie_sce_r20,synth_cells,30435
kalemie_sce_r20,timed_endpoints,38558
kalemie_sce_r20,wire_length_um,297964
kalemie_sce_r30,bench_backpressure_cycles,0
kalemie_sce_r30,bench_burst_candidates,93
kalemie_sce_r30,bench_burst_drain_cycles,3.32
kalemie_sce_r30,bench_burst_latency_cycles,273
kalemie_sce_r30,bench_candidates_per_kcycle,250
kalemie_sce_r30,bench_idle_latency_cycles,17
kalemie_sce_r30,bench_payload_gbps,100.6
kalemie_sce_r30,bench_peak_end_ns,19462
kalemie_sce_r30,bench_peak_start_ns,17150.9
kalemie_sce_r30,bench_stall_candidates,86
kalemie_sce_r30,cell_area_um2,6308.88
kalemie_sce_r30,core_area_um2,16756.7
kalemie_sce_r30,die_area_um2,17926.8
kalemie_sce_r30,excepted_endpoints,1060
kalemie_sce_r30,exceptions,11
kalemie_sce_r30,hold_slack_ns,0.008626
kalemie_sce_r30,max_delays_ns,0.8889
kalemie_sce_r30,period_ns,0.8889
kalemie_sce_r30,power_mw,35.7513
kalemie_sce_r30,setup_slack_ns,0.044891
kalemie_sce_r30,synth_cells,30546
kalemie_sce_r30,timed_endpoints,38578
kalemie_sce_r30,wire_length_um,305750
kalemie_sce_r31,bench_backpressure_cycles,0
kalemie_sce_r31,bench_burst_candidates,93
kalemie_sce_r31,bench_burst_drain_cycles,3.32
kalemie_sce_r31,bench_burst_latency_cycles,273
kalemie_sce_r31,bench_candidates_per_kcycle,250
kalemie_sce_r31,bench_idle_latency_cycles,17
kalemie_sce_r31,bench_payload_gbps,100.6
kalemie_sce_r31,bench_peak_end_ns,19462
kalemie_sce_r31,bench_peak_start_ns,17150.9
kalemie_sce_r31,bench_stall_candidates,86
kalemie_sce_r31,bench_table_lost_candidates,0
kalemie_sce_r31,bench_table_lost_candidates_64b,0
kalemie_sce_r31,bench_table_lost_candidates_80b,0
kalemie_sce_r31,bench_table_lost_candidates_94b,0
kalemie_sce_r31,cell_area_um2,8466.02
kalemie_sce_r31,core_area_um2,19543.9
kalemie_sce_r31,die_area_um2,20806.2
kalemie_sce_r31,excepted_endpoints,1188
kalemie_sce_r31,exceptions,11
kalemie_sce_r31,hold_slack_ns,0.008821
kalemie_sce_r31,max_delays_ns,0.8889
kalemie_sce_r31,period_ns,0.8889
kalemie_sce_r31,power_mw,36.2014
kalemie_sce_r31,setup_slack_ns,0.027759
kalemie_sce_r31,synth_cells,40190
kalemie_sce_r31,timed_endpoints,51952
kalemie_sce_r31,wire_length_um,396718
