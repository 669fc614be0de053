name,figure,value
kelvin_aru,bench_beats_per_kilocycle,1000
kelvin_aru,bench_port_latency_cycles,5
kelvin_aru,bench_verdict_latency_cycles,17
kelvin_aru,cell_area_um2,10009.5
kelvin_aru,core_area_um2,30561.3
kelvin_aru,die_area_um2,32123.1
kelvin_aru,excepted_endpoints,314
kelvin_aru,exceptions,16
kelvin_aru,hold_slack_ns,0.008757
kelvin_aru,max_delays_ns,1
kelvin_aru,period_ns,1
kelvin_aru,power_mw,99.2435
kelvin_aru,setup_slack_ns,0.033406
kelvin_aru,synth_cells,59387
kelvin_aru,timed_endpoints,51032
kelvin_aru,wire_length_um,479656
kelvin_aru_block,bench_beats_per_kilocycle,1000
kelvin_aru_block,bench_port_latency_cycles,5
kelvin_aru_block,bench_verdict_latency_cycles,17
kelvin_aru_block,cell_area_um2,10018.1
kelvin_aru_block,core_area_um2,30561.3
kelvin_aru_block,die_area_um2,32123.1
kelvin_aru_block,excepted_endpoints,314
kelvin_aru_block,exceptions,16
kelvin_aru_block,hold_slack_ns,0.009744
kelvin_aru_block,max_delays_ns,1
kelvin_aru_block,period_ns,1
kelvin_aru_block,power_mw,97.0887
kelvin_aru_block,setup_slack_ns,0.036624
kelvin_aru_block,synth_cells,59845
kelvin_aru_block,timed_endpoints,51032
kelvin_aru_block,wire_length_um,475352
kelvin_aru_compact,bench_beats_per_kilocycle,1000
kelvin_aru_compact,bench_port_latency_cycles,5
kelvin_aru_compact,bench_verdict_latency_cycles,17
kelvin_aru_compact,cell_area_um2,10148.3
kelvin_aru_compact,core_area_um2,26325.6
kelvin_aru_compact,die_area_um2,27776.6
kelvin_aru_compact,excepted_endpoints,314
kelvin_aru_compact,exceptions,16
kelvin_aru_compact,hold_slack_ns,0.010111
kelvin_aru_compact,max_delays_ns,1
kelvin_aru_compact,period_ns,1
kelvin_aru_compact,power_mw,99.4943
kelvin_aru_compact,setup_slack_ns,0.027734
kelvin_aru_compact,synth_cells,59436
kelvin_aru_compact,timed_endpoints,51248
kelvin_aru_compact,wire_length_um,509587
kelvin_aru_compact_eco,bench_beats_per_kilocycle,1000
kelvin_aru_compact_eco,bench_port_latency_cycles,5
kelvin_aru_compact_eco,bench_verdict_latency_cycles,17
kelvin_aru_compact_eco,cell_area_um2,10026
kelvin_aru_compact_eco,core_area_um2,26325.6
kelvin_aru_compact_eco,die_area_um2,27776.6
kelvin_aru_compact_eco,excepted_endpoints,314
kelvin_aru_compact_eco,exceptions,16
kelvin_aru_compact_eco,hold_slack_ns,0.010033
kelvin_aru_compact_eco,max_delays_ns,1
kelvin_aru_compact_eco,period_ns,1
kelvin_aru_compact_eco,power_mw,99.5728
kelvin_aru_compact_eco,setup_slack_ns,0.034088
kelvin_aru_compact_eco,synth_cells,59562
kelvin_aru_compact_eco,timed_endpoints,51244
kelvin_aru_compact_eco,wire_length_um,502722
kelvin_aru_eco1,bench_beats_per_kilocycle,1000
kelvin_aru_eco1,bench_port_latency_cycles,5
kelvin_aru_eco1,bench_verdict_latency_cycles,17
kelvin_aru_eco1,cell_area_um2,10011.6
kelvin_aru_eco1,core_area_um2,30561.3
kelvin_aru_eco1,die_area_um2,32123.1
kelvin_aru_eco1,excepted_endpoints,314
kelvin_aru_eco1,exceptions,16
kelvin_aru_eco1,hold_slack_ns,0.008757
kelvin_aru_eco1,max_delays_ns,1
kelvin_aru_eco1,period_ns,1
kelvin_aru_eco1,power_mw,99.244
kelvin_aru_eco1,setup_slack_ns,0.033406
kelvin_aru_eco1,synth_cells,59352
kelvin_aru_eco1,timed_endpoints,51032
kelvin_aru_eco1,wire_length_um,479851
kelvin_aru_eco2,bench_beats_per_kilocycle,1000
kelvin_aru_eco2,bench_port_latency_cycles,5
kelvin_aru_eco2,bench_verdict_latency_cycles,17
kelvin_aru_eco2,cell_area_um2,10011.6
kelvin_aru_eco2,core_area_um2,30561.3
kelvin_aru_eco2,die_area_um2,32123.1
kelvin_aru_eco2,excepted_endpoints,314
kelvin_aru_eco2,exceptions,16
kelvin_aru_eco2,hold_slack_ns,0.009042
kelvin_aru_eco2,max_delays_ns,1
kelvin_aru_eco2,period_ns,1
kelvin_aru_eco2,power_mw,97.5202
kelvin_aru_eco2,setup_slack_ns,0.035599
kelvin_aru_eco2,synth_cells,59352
kelvin_aru_eco2,timed_endpoints,51032
kelvin_aru_eco2,wire_length_um,479851
kelvin_aru_eco3,bench_beats_per_kilocycle,1000
kelvin_aru_eco3,bench_port_latency_cycles,5
kelvin_aru_eco3,bench_verdict_latency_cycles,17
kelvin_aru_eco3,cell_area_um2,10040.5
kelvin_aru_eco3,core_area_um2,30561.3
kelvin_aru_eco3,die_area_um2,32123.1
kelvin_aru_eco3,excepted_endpoints,314
kelvin_aru_eco3,exceptions,16
kelvin_aru_eco3,hold_slack_ns,0.009042
kelvin_aru_eco3,max_delays_ns,1
kelvin_aru_eco3,period_ns,1
kelvin_aru_eco3,power_mw,97.5434
kelvin_aru_eco3,setup_slack_ns,0.002893
kelvin_aru_eco3,synth_cells,59736
kelvin_aru_eco3,timed_endpoints,51032
kelvin_aru_eco3,wire_length_um,481629
kelvin_aru_fast,bench_beats_per_kilocycle,1000
kelvin_aru_fast,bench_port_latency_cycles,5
kelvin_aru_fast,bench_verdict_latency_cycles,17
kelvin_aru_fast,cell_area_um2,10142.2
kelvin_aru_fast,core_area_um2,30561.3
kelvin_aru_fast,die_area_um2,32123.1
kelvin_aru_fast,excepted_endpoints,314
kelvin_aru_fast,exceptions,16
kelvin_aru_fast,hold_slack_ns,0.00994
kelvin_aru_fast,max_delays_ns,0.909
kelvin_aru_fast,period_ns,0.909
kelvin_aru_fast,power_mw,104.855
kelvin_aru_fast,setup_slack_ns,0.019949
kelvin_aru_fast,synth_cells,61650
kelvin_aru_fast,timed_endpoints,51032
kelvin_aru_fast,wire_length_um,470113
