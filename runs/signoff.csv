name,figure,value
gien_prs,bench_calendar_slots_per_idle,125.7
gien_prs,bench_latency_cycles,13
gien_prs,bench_packets_per_cycle,1
gien_prs,bench_sustained_from_ns,2977.8
gien_prs,bench_sustained_to_ns,5479.8
gien_prs,cell_area_um2,9019
gien_prs,core_area_um2,39272.3
gien_prs,die_area_um2,40186.1
gien_prs,die_aspect,2
gien_prs,excepted_endpoints,10848
gien_prs,exceptions,27
gien_prs,hold_slack_ns,0.004527
gien_prs,max_delays_ns,35.2333
gien_prs,period_ns,0.8333
gien_prs,power_mw,80.6826
gien_prs,setup_slack_ns,0.039019
gien_prs,synth_cells,48062
gien_prs,timed_endpoints,112887
gien_prs,wire_length_um,655052
gien_prs_eco1,bench_calendar_slots_per_idle,125.7
gien_prs_eco1,bench_latency_cycles,13
gien_prs_eco1,bench_packets_per_cycle,1
gien_prs_eco1,bench_sustained_from_ns,2977.8
gien_prs_eco1,bench_sustained_to_ns,5479.8
gien_prs_eco1,cell_area_um2,9055.3
gien_prs_eco1,core_area_um2,39272.3
gien_prs_eco1,die_area_um2,40186.1
gien_prs_eco1,die_aspect,2
gien_prs_eco1,excepted_endpoints,10848
gien_prs_eco1,exceptions,27
gien_prs_eco1,hold_slack_ns,0.005102
gien_prs_eco1,max_delays_ns,35.2333
gien_prs_eco1,period_ns,0.8333
gien_prs_eco1,power_mw,80.6781
gien_prs_eco1,setup_slack_ns,0.039066
gien_prs_eco1,synth_cells,47964
gien_prs_eco1,timed_endpoints,112887
gien_prs_eco1,wire_length_um,657760
gien_prs_s6,bench_calendar_slots_per_idle,125.9
gien_prs_s6,bench_latency_cycles,15
gien_prs_s6,bench_packets_per_cycle,1
gien_prs_s6,bench_sustained_from_ns,3889.4
gien_prs_s6,bench_sustained_to_ns,6391.4
gien_prs_s6,cell_area_um2,10774.7
gien_prs_s6,core_area_um2,47536.2
gien_prs_s6,die_area_um2,48541
gien_prs_s6,die_aspect,2
gien_prs_s6,excepted_endpoints,12812
gien_prs_s6,exceptions,27
gien_prs_s6,hold_slack_ns,0.007601
gien_prs_s6,max_delays_ns,35.2333
gien_prs_s6,period_ns,0.8333
gien_prs_s6,power_mw,95.1274
gien_prs_s6,setup_slack_ns,0.031709
gien_prs_s6,synth_cells,59017
gien_prs_s6,timed_endpoints,137880
gien_prs_s6,wire_length_um,707362
gien_prs_s6_fast,bench_calendar_slots_per_idle,125.9
gien_prs_s6_fast,bench_latency_cycles,15
gien_prs_s6_fast,bench_packets_per_cycle,1
gien_prs_s6_fast,bench_sustained_from_ns,3871.3
gien_prs_s6_fast,bench_sustained_to_ns,6181.3
gien_prs_s6_fast,cell_area_um2,10697.1
gien_prs_s6_fast,core_area_um2,47536.2
gien_prs_s6_fast,die_area_um2,48541
gien_prs_s6_fast,die_aspect,2
gien_prs_s6_fast,excepted_endpoints,12770
gien_prs_s6_fast,exceptions,27
gien_prs_s6_fast,hold_slack_ns,0.005188
gien_prs_s6_fast,max_delays_ns,35.1692
gien_prs_s6_fast,period_ns,0.7692
gien_prs_s6_fast,power_mw,102.63
gien_prs_s6_fast,setup_slack_ns,0.04721
gien_prs_s6_fast,synth_cells,59733
gien_prs_s6_fast,timed_endpoints,137852
gien_prs_s6_fast,wire_length_um,708402
gien_prs_s6_fast_eco1,bench_calendar_slots_per_idle,125.9
gien_prs_s6_fast_eco1,bench_latency_cycles,15
gien_prs_s6_fast_eco1,bench_packets_per_cycle,1
gien_prs_s6_fast_eco1,bench_sustained_from_ns,3871.3
gien_prs_s6_fast_eco1,bench_sustained_to_ns,6181.3
gien_prs_s6_fast_eco1,cell_area_um2,10697.1
gien_prs_s6_fast_eco1,core_area_um2,47536.2
gien_prs_s6_fast_eco1,die_area_um2,48541
gien_prs_s6_fast_eco1,die_aspect,2
gien_prs_s6_fast_eco1,excepted_endpoints,12770
gien_prs_s6_fast_eco1,exceptions,27
gien_prs_s6_fast_eco1,hold_slack_ns,0.005189
gien_prs_s6_fast_eco1,max_delays_ns,35.1692
gien_prs_s6_fast_eco1,period_ns,0.7692
gien_prs_s6_fast_eco1,power_mw,102.641
gien_prs_s6_fast_eco1,setup_slack_ns,0.046914
gien_prs_s6_fast_eco1,synth_cells,59945
gien_prs_s6_fast_eco1,timed_endpoints,137852
gien_prs_s6_fast_eco1,wire_length_um,710272
