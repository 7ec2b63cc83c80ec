name,figure,value
wdd,bench_cycles,3100
wdd,bench_drain_milli,1000
wdd,bench_full_end_ns,1897
wdd,bench_full_start_ns,1396
wdd,bench_idle_end_ns,3100
wdd,bench_idle_start_ns,2800
wdd,bench_ingress_milli,1000
wdd,bench_isolation_empty_milli,950
wdd,bench_isolation_full_milli,1000
wdd,bench_isolation_milli,950
wdd,bench_random_drain_milli,902
wdd,bench_random_ingress_milli,700
wdd,bench_random_isolation_milli,880
wdd,cell_area_um2,11315.1
wdd,core_area_um2,29356
wdd,die_area_um2,30884.4
wdd,excepted_endpoints,69898
wdd,exceptions,26
wdd,hold_slack_ns,0.00277
wdd,max_delays_ns,21.25
wdd,period_ns,1
wdd,power_mw,188.874
wdd,setup_slack_ns,0.03889
wdd,synth_cells,61460
wdd,timed_endpoints,127800
wdd,wire_length_um,648977
