name,figure,value
xbr_tile,bench_clkstop_latency_cycles,3
xbr_tile,bench_cycles,9940
xbr_tile,bench_first_flit_latency_cycles,11
xbr_tile,bench_min_port_throughput_pct,89
xbr_tile,cell_area_um2,443701
xbr_tile,core_area_um2,2.05753e+06
xbr_tile,die_area_um2,2.08221e+06
xbr_tile,excepted_endpoints,0
xbr_tile,exceptions,4
xbr_tile,hold_slack_ns,0.041819
xbr_tile,period_ns,8.51
xbr_tile,power_mw,49.7347
xbr_tile,setup_slack_ns,0.16591
xbr_tile,synth_cells,17836
xbr_tile,timed_endpoints,20778
xbr_tile,wire_length_um,1.50903e+06
xbr_top,bench_clkstop_latency_cycles,3
xbr_top,bench_cycles,9940
xbr_top,bench_first_flit_latency_cycles,11
xbr_top,bench_min_port_throughput_pct,89
xbr_top,cell_area_um2,205276
xbr_top,core_area_um2,1.00646e+07
xbr_top,die_area_um2,1.00964e+07
xbr_top,excepted_endpoints,1186
xbr_top,exceptions,20
xbr_top,hold_slack_ns,0.019551
xbr_top,max_delays_ns,28.51
xbr_top,period_ns,8.51
xbr_top,power_mw,214.207
xbr_top,setup_slack_ns,0.079717
xbr_top,synth_cells,8818
xbr_top,timed_endpoints,8464
xbr_top,wire_length_um,2.15925e+06
