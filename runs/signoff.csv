name,figure,value
pktbuf,bench_cycles,84891
pktbuf,bench_latency_min_ns,360
pktbuf,bench_latency_ns,600
pktbuf,bench_mbist_all_end_ns,122723
pktbuf,bench_mbist_all_start_ns,81872
pktbuf,bench_mbist_cycles,10426
pktbuf,bench_mbist_end_ns,168903
pktbuf,bench_mbist_start_ns,80170
pktbuf,bench_min_free_cells,0
pktbuf,bench_throughput_pct,100
pktbuf,bench_unicast_latency_ns,500
pktbuf,bench_unicast_pct,99.8
pktbuf,bench_window_end_ns,157351
pktbuf,bench_window_start_ns,29551
pktbuf,cell_area_um2,1.12842e+06
pktbuf,core_area_um2,5.29514e+06
pktbuf,die_area_um2,9.14458e+06
pktbuf,excepted_endpoints,26967
pktbuf,exceptions,24
pktbuf,hold_slack_ns,0.038536
pktbuf,max_delays_ns,58
pktbuf,multicycles,10
pktbuf,period_ns,8.5106
pktbuf,power_mw,157.002
pktbuf,setup_slack_ns,0.404019
pktbuf,synth_cells,43878
pktbuf,timed_endpoints,101134
pktbuf,wire_length_um,5.68439e+06
