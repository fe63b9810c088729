name,figure,value
analytics_engine,bench_idle_end_ns,8886.5
analytics_engine,bench_idle_start_ns,6686.5
analytics_engine,bench_load_end_ns,4180.5
analytics_engine,bench_load_start_ns,315.5
analytics_engine,bench_read_bytes_per_cycle,64
analytics_engine,cell_area_um2,9669.62
analytics_engine,core_area_um2,153584
analytics_engine,die_area_um2,157197
analytics_engine,excepted_endpoints,102
analytics_engine,exceptions,4
analytics_engine,hold_slack_ns,0.009169
analytics_engine,period_ns,1
analytics_engine,power_mw,166.138
analytics_engine,setup_slack_ns,0.041762
analytics_engine,synth_cells,34790
analytics_engine,timed_endpoints,74308
analytics_engine,wire_length_um,1.22015e+06
analytics_pe,bench_idle_end_ns,8886.5
analytics_pe,bench_idle_start_ns,6686.5
analytics_pe,bench_load_end_ns,4180.5
analytics_pe,bench_load_start_ns,315.5
analytics_pe,bench_read_bytes_per_cycle,64
analytics_pe,cell_area_um2,4992.57
analytics_pe,core_area_um2,15904.8
analytics_pe,die_area_um2,17013.1
analytics_pe,excepted_endpoints,0
analytics_pe,exceptions,2
analytics_pe,hold_slack_ns,0.005958
analytics_pe,period_ns,1
analytics_pe,power_mw,25.4851
analytics_pe,setup_slack_ns,0.037604
analytics_pe,synth_cells,24583
analytics_pe,timed_endpoints,33268
analytics_pe,wire_length_um,243703
