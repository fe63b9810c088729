name,figure,value
analytics_engine,bench_idle_end_ns,8886.5
analytics_engine,bench_idle_start_ns,6686.5
analytics_engine,bench_load_end_ns,4180.5
analytics_engine,bench_load_start_ns,315.5
analytics_engine,bench_read_bytes_per_cycle,64
analytics_engine,cell_area_um2,9397.03
analytics_engine,core_area_um2,153024
analytics_engine,die_area_um2,156618
analytics_engine,excepted_endpoints,102
analytics_engine,exceptions,4
analytics_engine,hold_slack_ns,0.002691
analytics_engine,period_ns,1
analytics_engine,power_mw,164.115
analytics_engine,setup_slack_ns,0.04978
analytics_engine,synth_cells,34645
analytics_engine,timed_endpoints,74022
analytics_engine,wire_length_um,1.24518e+06
analytics_pe,bench_idle_end_ns,8886.5
analytics_pe,bench_idle_start_ns,6686.5
analytics_pe,bench_load_end_ns,4180.5
analytics_pe,bench_load_start_ns,315.5
analytics_pe,bench_read_bytes_per_cycle,64
analytics_pe,cell_area_um2,5143.04
analytics_pe,core_area_um2,15979.4
analytics_pe,die_area_um2,17090.3
analytics_pe,excepted_endpoints,0
analytics_pe,exceptions,2
analytics_pe,hold_slack_ns,0.004995
analytics_pe,period_ns,1
analytics_pe,power_mw,25.0772
analytics_pe,setup_slack_ns,0.034728
analytics_pe,synth_cells,26463
analytics_pe,timed_endpoints,31836
analytics_pe,wire_length_um,272751
