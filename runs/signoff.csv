name,figure,value
galliwasp,bench_ack_ns,31.5
galliwasp,bench_packet_cycles,459.89
galliwasp,cell_area_um2,6330.61
galliwasp,core_area_um2,16239.3
galliwasp,die_area_um2,16846.9
galliwasp,excepted_endpoints,3608
galliwasp,exceptions,24
galliwasp,hold_slack_ns,0.009204
galliwasp,max_delays_ns,1
galliwasp,period_ns,1
galliwasp,power_mw,103.451
galliwasp,setup_slack_ns,0.019513
galliwasp,synth_cells,38749
galliwasp,timed_endpoints,34272
galliwasp,wire_length_um,233645
galliwasp-framing,bench_ack_ns,31.5
galliwasp-framing,bench_packet_cycles,459.89
galliwasp-framing,cell_area_um2,6407.57
galliwasp-framing,core_area_um2,16239.3
galliwasp-framing,die_area_um2,16846.9
galliwasp-framing,excepted_endpoints,3514
galliwasp-framing,exceptions,24
galliwasp-framing,hold_slack_ns,0.013611
galliwasp-framing,max_delays_ns,1
galliwasp-framing,period_ns,1
galliwasp-framing,power_mw,103.254
galliwasp-framing,setup_slack_ns,0.02233
galliwasp-framing,synth_cells,38524
galliwasp-framing,timed_endpoints,34672
galliwasp-framing,wire_length_um,237987
