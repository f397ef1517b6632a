name,figure,value
pbch_decoder,bench_decode_cycles,5730
pbch_decoder,bench_idle_end_ns,21065
pbch_decoder,bench_idle_start_ns,1066
pbch_decoder,cell_area_um2,7564.12
pbch_decoder,core_area_um2,25139.1
pbch_decoder,die_area_um2,25834.7
pbch_decoder,excepted_endpoints,152
pbch_decoder,exceptions,14
pbch_decoder,hold_slack_ns,0.013996
pbch_decoder,max_delays_ns,1.25
pbch_decoder,period_ns,1.25
pbch_decoder,power_mw,39.4466
pbch_decoder,setup_slack_ns,0.094978
pbch_decoder,synth_cells,39312
pbch_decoder,timed_endpoints,42641
pbch_decoder,wire_length_um,391013
pbch_decoder_900,bench_decode_cycles,5730
pbch_decoder_900,bench_idle_end_ns,18857
pbch_decoder_900,bench_idle_start_ns,1066
pbch_decoder_900,cell_area_um2,7540.44
pbch_decoder_900,core_area_um2,25139.1
pbch_decoder_900,die_area_um2,25834.7
pbch_decoder_900,excepted_endpoints,152
pbch_decoder_900,exceptions,14
pbch_decoder_900,hold_slack_ns,0.013064
pbch_decoder_900,max_delays_ns,1.111
pbch_decoder_900,period_ns,1.111
pbch_decoder_900,power_mw,43.8676
pbch_decoder_900,setup_slack_ns,0.034933
pbch_decoder_900,synth_cells,39200
pbch_decoder_900,timed_endpoints,42665
pbch_decoder_900,wire_length_um,387652
pbch_decoder_900_a1,bench_decode_cycles,5730
pbch_decoder_900_a1,bench_idle_end_ns,18857
pbch_decoder_900_a1,bench_idle_start_ns,1066
pbch_decoder_900_a1,cell_area_um2,7540.44
pbch_decoder_900_a1,core_area_um2,25139.1
pbch_decoder_900_a1,die_area_um2,25834.7
pbch_decoder_900_a1,excepted_endpoints,152
pbch_decoder_900_a1,exceptions,14
pbch_decoder_900_a1,hold_slack_ns,0.013064
pbch_decoder_900_a1,max_delays_ns,1.111
pbch_decoder_900_a1,period_ns,1.111
pbch_decoder_900_a1,power_mw,43.8662
pbch_decoder_900_a1,setup_slack_ns,0.035743
pbch_decoder_900_a1,synth_cells,39473
pbch_decoder_900_a1,timed_endpoints,42673
pbch_decoder_900_a1,wire_length_um,389068
pbch_decoder_a1,bench_decode_cycles,5730
pbch_decoder_a1,bench_idle_end_ns,21065
pbch_decoder_a1,bench_idle_start_ns,1066
pbch_decoder_a1,cell_area_um2,7564.12
pbch_decoder_a1,core_area_um2,25139.1
pbch_decoder_a1,die_area_um2,25834.7
pbch_decoder_a1,excepted_endpoints,152
pbch_decoder_a1,exceptions,14
pbch_decoder_a1,hold_slack_ns,0.013995
pbch_decoder_a1,max_delays_ns,1.25
pbch_decoder_a1,period_ns,1.25
pbch_decoder_a1,power_mw,39.4456
pbch_decoder_a1,setup_slack_ns,0.095038
pbch_decoder_a1,synth_cells,39524
pbch_decoder_a1,timed_endpoints,42649
pbch_decoder_a1,wire_length_um,392395
pbch_decoder_compact,bench_decode_cycles,5730
pbch_decoder_compact,bench_idle_end_ns,21065
pbch_decoder_compact,bench_idle_start_ns,1066
pbch_decoder_compact,cell_area_um2,7528.22
pbch_decoder_compact,core_area_um2,20073.5
pbch_decoder_compact,die_area_um2,20695.5
pbch_decoder_compact,excepted_endpoints,152
pbch_decoder_compact,exceptions,14
pbch_decoder_compact,hold_slack_ns,0.013771
pbch_decoder_compact,max_delays_ns,1.25
pbch_decoder_compact,period_ns,1.25
pbch_decoder_compact,power_mw,39.3662
pbch_decoder_compact,setup_slack_ns,0.110826
pbch_decoder_compact,synth_cells,39312
pbch_decoder_compact,timed_endpoints,42669
pbch_decoder_compact,wire_length_um,384040
pbch_decoder_compact_a1,bench_decode_cycles,5730
pbch_decoder_compact_a1,bench_idle_end_ns,21065
pbch_decoder_compact_a1,bench_idle_start_ns,1066
pbch_decoder_compact_a1,cell_area_um2,7528.22
pbch_decoder_compact_a1,core_area_um2,20073.5
pbch_decoder_compact_a1,die_area_um2,20695.5
pbch_decoder_compact_a1,excepted_endpoints,152
pbch_decoder_compact_a1,exceptions,14
pbch_decoder_compact_a1,hold_slack_ns,0.013771
pbch_decoder_compact_a1,max_delays_ns,1.25
pbch_decoder_compact_a1,period_ns,1.25
pbch_decoder_compact_a1,power_mw,39.3653
pbch_decoder_compact_a1,setup_slack_ns,0.111178
pbch_decoder_compact_a1,synth_cells,39524
pbch_decoder_compact_a1,timed_endpoints,42677
pbch_decoder_compact_a1,wire_length_um,385083
