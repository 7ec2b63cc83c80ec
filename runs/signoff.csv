name,figure,value
wdd,bench_cycles,2779
wdd,bench_drain_milli,1000
wdd,bench_full_end_ns,1582
wdd,bench_full_start_ns,1081
wdd,bench_idle_end_ns,2779
wdd,bench_idle_start_ns,2479
wdd,bench_ingress_milli,1000
wdd,bench_isolation_empty_milli,990
wdd,bench_isolation_full_milli,1000
wdd,bench_isolation_milli,990
wdd,bench_random_drain_milli,970
wdd,bench_random_ingress_milli,710
wdd,bench_random_isolation_milli,1000
wdd,cell_area_um2,11350
wdd,core_area_um2,29243
wdd,die_area_um2,30769.2
wdd,excepted_endpoints,74079
wdd,exceptions,27
wdd,hold_slack_ns,0.003797
wdd,max_delays_ns,21.25
wdd,period_ns,1
wdd,power_mw,187.041
wdd,setup_slack_ns,0.048717
wdd,synth_cells,61243
wdd,timed_endpoints,126225
wdd,wire_length_um,636659
wdd_1_4,bench_cycles,6212
wdd_1_4,bench_drain_milli,1000
wdd_1_4,bench_full_end_ns,5027
wdd_1_4,bench_full_start_ns,4526
wdd_1_4,bench_idle_end_ns,6212
wdd_1_4,bench_idle_start_ns,5912
wdd_1_4,bench_ingress_milli,1000
wdd_1_4,bench_isolation_empty_milli,1000
wdd_1_4,bench_isolation_full_milli,1000
wdd_1_4,bench_isolation_milli,1000
wdd_1_4,bench_random_drain_milli,847
wdd_1_4,bench_random_ingress_milli,690
wdd_1_4,bench_random_isolation_milli,640
wdd_1_4,cell_area_um2,9579.32
wdd_1_4,core_area_um2,26183.3
wdd_1_4,die_area_um2,27629.7
wdd_1_4,excepted_endpoints,62050
wdd_1_4,exceptions,26
wdd_1_4,hold_slack_ns,0.004203
wdd_1_4,max_delays_ns,21.25
wdd_1_4,period_ns,1
wdd_1_4,power_mw,188.719
wdd_1_4,setup_slack_ns,0.046973
wdd_1_4,synth_cells,51805
wdd_1_4,timed_endpoints,107724
wdd_1_4,wire_length_um,555024
wdd_hs,bench_cycles,2779
wdd_hs,bench_drain_milli,1000
wdd_hs,bench_full_end_ns,1266
wdd_hs,bench_full_start_ns,865
wdd_hs,bench_idle_end_ns,2223
wdd_hs,bench_idle_start_ns,1983
wdd_hs,bench_ingress_milli,1000
wdd_hs,bench_isolation_empty_milli,990
wdd_hs,bench_isolation_full_milli,1000
wdd_hs,bench_isolation_milli,990
wdd_hs,bench_random_drain_milli,970
wdd_hs,bench_random_ingress_milli,710
wdd_hs,bench_random_isolation_milli,1000
wdd_hs,cell_area_um2,11590.9
wdd_hs,core_area_um2,29243
wdd_hs,die_area_um2,30769.2
wdd_hs,excepted_endpoints,74079
wdd_hs,exceptions,27
wdd_hs,hold_slack_ns,0.007669
wdd_hs,max_delays_ns,18.6
wdd_hs,period_ns,0.8
wdd_hs,power_mw,234.49
wdd_hs,setup_slack_ns,0.033311
wdd_hs,synth_cells,62007
wdd_hs,timed_endpoints,126225
wdd_hs,wire_length_um,660715
wdd_hs_2_1,bench_cycles,6662
wdd_hs_2_1,bench_drain_milli,1000
wdd_hs_2_1,bench_full_end_ns,4379
wdd_hs_2_1,bench_full_start_ns,3978
wdd_hs_2_1,bench_idle_end_ns,5330
wdd_hs_2_1,bench_idle_start_ns,5090
wdd_hs_2_1,bench_ingress_milli,1000
wdd_hs_2_1,bench_isolation_empty_milli,1000
wdd_hs_2_1,bench_isolation_full_milli,1000
wdd_hs_2_1,bench_isolation_milli,1000
wdd_hs_2_1,bench_random_drain_milli,847
wdd_hs_2_1,bench_random_ingress_milli,690
wdd_hs_2_1,bench_random_isolation_milli,640
wdd_hs_2_1,cell_area_um2,9707.76
wdd_hs_2_1,core_area_um2,26183.3
wdd_hs_2_1,die_area_um2,27629.7
wdd_hs_2_1,excepted_endpoints,62050
wdd_hs_2_1,exceptions,26
wdd_hs_2_1,hold_slack_ns,0.0026
wdd_hs_2_1,max_delays_ns,18.6
wdd_hs_2_1,period_ns,0.8
wdd_hs_2_1,power_mw,236.263
wdd_hs_2_1,setup_slack_ns,0.026831
wdd_hs_2_1,synth_cells,52236
wdd_hs_2_1,timed_endpoints,107724
wdd_hs_2_1,wire_length_um,566063
