name,figure,value
daetra_slb,bench_cycles,72039
daetra_slb,bench_decisions_judged_for_latency,11265
daetra_slb,bench_descriptors_per_kcycle,1000
daetra_slb,bench_filler_descriptors,13824
daetra_slb,bench_ingress_cycles_lost,270
daetra_slb,bench_latency_max_cycles,8
daetra_slb,bench_mark1_ns,55795
daetra_slb,bench_mark2_ns,65277
daetra_slb,bench_parked_descriptors,794
daetra_slb,bench_release_delay_max_cycles,20
daetra_slb,bench_releases_judged,722
daetra_slb,bench_table_writes,368
daetra_slb,cell_area_um2,12745.4
daetra_slb,core_area_um2,74692.9
daetra_slb,die_area_um2,77265
daetra_slb,excepted_endpoints,1704
daetra_slb,exceptions,14
daetra_slb,hold_slack_ns,0.013724
daetra_slb,max_delays_ns,10.9259
daetra_slb,period_ns,0.9259
daetra_slb,power_mw,95.8647
daetra_slb,setup_slack_ns,0.028001
daetra_slb,synth_cells,54587
daetra_slb,timed_endpoints,67752
daetra_slb,wire_length_um,1.6184e+06
daetra_slb_b,bench_cycles,72039
daetra_slb_b,bench_decisions_judged_for_latency,11265
daetra_slb_b,bench_descriptors_per_kcycle,1000
daetra_slb_b,bench_filler_descriptors,13824
daetra_slb_b,bench_ingress_cycles_lost,270
daetra_slb_b,bench_latency_max_cycles,8
daetra_slb_b,bench_mark1_ns,55795
daetra_slb_b,bench_mark2_ns,65277
daetra_slb_b,bench_parked_descriptors,794
daetra_slb_b,bench_release_delay_max_cycles,20
daetra_slb_b,bench_releases_judged,722
daetra_slb_b,bench_table_writes,368
daetra_slb_b,cell_area_um2,12749.1
daetra_slb_b,core_area_um2,74692.9
daetra_slb_b,die_area_um2,77265
daetra_slb_b,excepted_endpoints,1704
daetra_slb_b,exceptions,14
daetra_slb_b,hold_slack_ns,0.013724
daetra_slb_b,max_delays_ns,10.8888
daetra_slb_b,period_ns,0.8888
daetra_slb_b,power_mw,98.1903
daetra_slb_b,setup_slack_ns,0.016213
daetra_slb_b,synth_cells,54587
daetra_slb_b,timed_endpoints,67752
daetra_slb_b,wire_length_um,1.61845e+06
