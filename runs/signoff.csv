name,figure,value
sheave_ren,bench_groups_per_cycle,1
sheave_ren,bench_latency_cycles,4
sheave_ren,bench_steady_from_ns,223
sheave_ren,bench_steady_to_ns,2926
sheave_ren,cell_area_um2,14543.2
sheave_ren,core_area_um2,29352.6
sheave_ren,die_area_um2,30112.6
sheave_ren,excepted_endpoints,338
sheave_ren,exceptions,12
sheave_ren,hold_slack_ns,0.012106
sheave_ren,max_delays_ns,0.9
sheave_ren,period_ns,0.9009
sheave_ren,power_mw,75.7338
sheave_ren,setup_slack_ns,0.005996
sheave_ren,synth_cells,81858
sheave_ren,timed_endpoints,49914
sheave_ren,wire_length_um,1.11085e+06
