name,figure,value
caprera_lro,bench_cycles,4427
caprera_lro,bench_descriptor_latency_max_cycles,12
caprera_lro,bench_descriptors_per_kcycle,1000
caprera_lro,bench_frame_starts_per_kcycle,500
caprera_lro,bench_payload_beats_per_kcycle,1000
caprera_lro,bench_payload_latency_cycles,16
caprera_lro,cell_area_um2,13165.6
caprera_lro,core_area_um2,46294.4
caprera_lro,die_area_um2,48212
caprera_lro,excepted_endpoints,2094
caprera_lro,exceptions,16
caprera_lro,hold_slack_ns,0.011085
caprera_lro,max_delays_ns,0.711
caprera_lro,period_ns,0.711
caprera_lro,power_mw,193.14
caprera_lro,setup_slack_ns,0.012854
caprera_lro,synth_cells,58946
caprera_lro,timed_endpoints,77188
caprera_lro,wire_length_um,629254
caprera_lro_eco,bench_cycles,4427
caprera_lro_eco,bench_descriptor_latency_max_cycles,12
caprera_lro_eco,bench_descriptors_per_kcycle,1000
caprera_lro_eco,bench_frame_starts_per_kcycle,500
caprera_lro_eco,bench_payload_beats_per_kcycle,1000
caprera_lro_eco,bench_payload_latency_cycles,16
caprera_lro_eco,cell_area_um2,13158.6
caprera_lro_eco,core_area_um2,46294.4
caprera_lro_eco,die_area_um2,48212
caprera_lro_eco,excepted_endpoints,2094
caprera_lro_eco,exceptions,16
caprera_lro_eco,hold_slack_ns,0.004214
caprera_lro_eco,max_delays_ns,0.711
caprera_lro_eco,period_ns,0.711
caprera_lro_eco,power_mw,193.523
caprera_lro_eco,setup_slack_ns,0.010115
caprera_lro_eco,synth_cells,58946
caprera_lro_eco,timed_endpoints,77188
caprera_lro_eco,wire_length_um,629525
caprera_lro_fast,bench_cycles,4532
caprera_lro_fast,bench_descriptor_latency_max_cycles,12
caprera_lro_fast,bench_descriptors_per_kcycle,1000
caprera_lro_fast,bench_frame_starts_per_kcycle,500
caprera_lro_fast,bench_payload_beats_per_kcycle,1000
caprera_lro_fast,bench_payload_latency_cycles,16
caprera_lro_fast,cell_area_um2,13241.7
caprera_lro_fast,core_area_um2,46294.4
caprera_lro_fast,die_area_um2,48212
caprera_lro_fast,excepted_endpoints,2094
caprera_lro_fast,exceptions,16
caprera_lro_fast,hold_slack_ns,0.010491
caprera_lro_fast,max_delays_ns,0.64
caprera_lro_fast,period_ns,0.64
caprera_lro_fast,power_mw,134.78
caprera_lro_fast,setup_slack_ns,0.014399
caprera_lro_fast,synth_cells,58079
caprera_lro_fast,timed_endpoints,77360
caprera_lro_fast,wire_length_um,663677
caprera_lro_nvme,bench_cycles,4427
caprera_lro_nvme,bench_descriptor_latency_max_cycles,12
caprera_lro_nvme,bench_descriptors_per_kcycle,1000
caprera_lro_nvme,bench_frame_starts_per_kcycle,500
caprera_lro_nvme,bench_payload_beats_per_kcycle,1000
caprera_lro_nvme,bench_payload_latency_cycles,16
caprera_lro_nvme,cell_area_um2,13158.6
caprera_lro_nvme,core_area_um2,46294.4
caprera_lro_nvme,die_area_um2,48212
caprera_lro_nvme,excepted_endpoints,2094
caprera_lro_nvme,exceptions,16
caprera_lro_nvme,hold_slack_ns,0.004214
caprera_lro_nvme,max_delays_ns,0.711
caprera_lro_nvme,period_ns,0.711
caprera_lro_nvme,power_mw,193.523
caprera_lro_nvme,setup_slack_ns,0.010115
caprera_lro_nvme,synth_cells,58690
caprera_lro_nvme,timed_endpoints,77188
caprera_lro_nvme,wire_length_um,629541
caprera_lro_rect,bench_cycles,4532
caprera_lro_rect,bench_descriptor_latency_max_cycles,12
caprera_lro_rect,bench_descriptors_per_kcycle,1000
caprera_lro_rect,bench_frame_starts_per_kcycle,500
caprera_lro_rect,bench_payload_beats_per_kcycle,1000
caprera_lro_rect,bench_payload_latency_cycles,16
caprera_lro_rect,cell_area_um2,13275.5
caprera_lro_rect,core_area_um2,34506.5
caprera_lro_rect,die_area_um2,36231.6
caprera_lro_rect,excepted_endpoints,2194
caprera_lro_rect,exceptions,16
caprera_lro_rect,hold_slack_ns,0.010115
caprera_lro_rect,max_delays_ns,0.64
caprera_lro_rect,period_ns,0.64
caprera_lro_rect,power_mw,136.825
caprera_lro_rect,setup_slack_ns,0.016342
caprera_lro_rect,synth_cells,60121
caprera_lro_rect,timed_endpoints,78334
caprera_lro_rect,wire_length_um,716981
caprera_lro_respin,bench_cycles,4427
caprera_lro_respin,bench_descriptor_latency_max_cycles,12
caprera_lro_respin,bench_descriptors_per_kcycle,1000
caprera_lro_respin,bench_frame_starts_per_kcycle,500
caprera_lro_respin,bench_payload_beats_per_kcycle,1000
caprera_lro_respin,bench_payload_latency_cycles,16
caprera_lro_respin,cell_area_um2,13435.5
caprera_lro_respin,core_area_um2,46294.4
caprera_lro_respin,die_area_um2,48212
caprera_lro_respin,excepted_endpoints,2094
caprera_lro_respin,exceptions,16
caprera_lro_respin,hold_slack_ns,0.014897
caprera_lro_respin,max_delays_ns,0.711
caprera_lro_respin,period_ns,0.711
caprera_lro_respin,power_mw,122.2
caprera_lro_respin,setup_slack_ns,0.009524
caprera_lro_respin,synth_cells,58005
caprera_lro_respin,timed_endpoints,77360
caprera_lro_respin,wire_length_um,669051
