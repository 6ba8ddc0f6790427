name,figure,value
xbr_tile,bench_clkstop_latency_cycles,3
xbr_tile,bench_cycles,165026
xbr_tile,bench_first_flit_latency_cycles,11
xbr_tile,bench_min_port_throughput_pct,91.3
xbr_tile,cell_area_um2,458553
xbr_tile,core_area_um2,2.01398e+06
xbr_tile,die_area_um2,2.03837e+06
xbr_tile,excepted_endpoints,0
xbr_tile,exceptions,4
xbr_tile,hold_slack_ns,0.028596
xbr_tile,period_ns,8.51
xbr_tile,power_mw,54.796
xbr_tile,setup_slack_ns,0.222805
xbr_tile,synth_cells,17845
xbr_tile,timed_endpoints,20778
xbr_tile,wire_length_um,1.53143e+06
xbr_top,bench_clkstop_latency_cycles,3
xbr_top,bench_cycles,165026
xbr_top,bench_first_flit_latency_cycles,11
xbr_top,bench_min_port_throughput_pct,91.3
xbr_top,cell_area_um2,216619
xbr_top,core_area_um2,9.85549e+06
xbr_top,die_area_um2,9.88712e+06
xbr_top,excepted_endpoints,1182
xbr_top,exceptions,20
xbr_top,hold_slack_ns,0.10786
xbr_top,max_delays_ns,28.51
xbr_top,period_ns,8.51
xbr_top,power_mw,235.957
xbr_top,setup_slack_ns,0.117511
xbr_top,synth_cells,8818
xbr_top,timed_endpoints,8462
xbr_top,wire_length_um,2.23606e+06
xbr_top_eco1,bench_clkstop_latency_cycles,3
xbr_top_eco1,bench_cycles,165026
xbr_top_eco1,bench_first_flit_latency_cycles,11
xbr_top_eco1,bench_min_port_throughput_pct,91.3
xbr_top_eco1,cell_area_um2,217801
xbr_top_eco1,core_area_um2,9.85549e+06
xbr_top_eco1,die_area_um2,9.88712e+06
xbr_top_eco1,excepted_endpoints,1230
xbr_top_eco1,exceptions,20
xbr_top_eco1,hold_slack_ns,0.108513
xbr_top_eco1,max_delays_ns,28.51
xbr_top_eco1,period_ns,8.51
xbr_top_eco1,power_mw,236.016
xbr_top_eco1,setup_slack_ns,0.116943
xbr_top_eco1,synth_cells,8664
xbr_top_eco1,timed_endpoints,8510
xbr_top_eco1,wire_length_um,2.24563e+06
xbr_top_eco2,bench_clkstop_latency_cycles,3
xbr_top_eco2,bench_cycles,165026
xbr_top_eco2,bench_first_flit_latency_cycles,11
xbr_top_eco2,bench_min_port_throughput_pct,91.3
xbr_top_eco2,cell_area_um2,218020
xbr_top_eco2,core_area_um2,9.85549e+06
xbr_top_eco2,die_area_um2,9.88712e+06
xbr_top_eco2,excepted_endpoints,1226
xbr_top_eco2,exceptions,20
xbr_top_eco2,hold_slack_ns,0.108198
xbr_top_eco2,max_delays_ns,28.51
xbr_top_eco2,period_ns,8.51
xbr_top_eco2,power_mw,236.022
xbr_top_eco2,setup_slack_ns,0.088323
xbr_top_eco2,synth_cells,8702
xbr_top_eco2,timed_endpoints,8508
xbr_top_eco2,wire_length_um,2.25096e+06
