name,figure,value
galliwasp,bench_ack_ns,31.5
galliwasp,bench_packet_cycles,459.89
galliwasp,cell_area_um2,6661.86
galliwasp,core_area_um2,16239.3
galliwasp,die_area_um2,16846.9
galliwasp,excepted_endpoints,3512
galliwasp,exceptions,24
galliwasp,hold_slack_ns,0.006028
galliwasp,max_delays_ns,1
galliwasp,period_ns,1
galliwasp,power_mw,103.337
galliwasp,setup_slack_ns,0.020776
galliwasp,synth_cells,38760
galliwasp,timed_endpoints,34668
galliwasp,wire_length_um,234268
