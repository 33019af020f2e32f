name,figure,value
bsd,bench_signal_cycles,12229
bsd,bench_signal_port_cycles,12241
bsd,bench_sync_cycles,17344
bsd,cell_area_um2,706593
bsd,core_area_um2,6.29641e+06
bsd,die_area_um2,6.43148e+06
bsd,excepted_endpoints,880
bsd,exceptions,24
bsd,hold_slack_ns,0.075944
bsd,max_delays_ns,12.5
bsd,period_ns,12.5
bsd,power_mw,140.433
bsd,setup_slack_ns,0.081089
bsd,synth_cells,57361
bsd,timed_endpoints,35756
bsd,wire_length_um,5.35145e+06
