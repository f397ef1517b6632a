name,figure,value
pbch_decoder,bench_decode_cycles,5730
pbch_decoder,bench_idle_end_ns,21065
pbch_decoder,bench_idle_start_ns,1066
pbch_decoder,cell_area_um2,7530.25
pbch_decoder,core_area_um2,25139.1
pbch_decoder,die_area_um2,25834.7
pbch_decoder,excepted_endpoints,152
pbch_decoder,exceptions,14
pbch_decoder,hold_slack_ns,0.01357
pbch_decoder,max_delays_ns,1.25
pbch_decoder,period_ns,1.25
pbch_decoder,power_mw,39.3496
pbch_decoder,setup_slack_ns,0.124647
pbch_decoder,synth_cells,39471
pbch_decoder,timed_endpoints,42637
pbch_decoder,wire_length_um,378633
pbch_decoder_900,bench_decode_cycles,5730
pbch_decoder_900,bench_idle_end_ns,18857
pbch_decoder_900,bench_idle_start_ns,1066
pbch_decoder_900,cell_area_um2,7632.32
pbch_decoder_900,core_area_um2,25139.1
pbch_decoder_900,die_area_um2,25834.7
pbch_decoder_900,excepted_endpoints,152
pbch_decoder_900,exceptions,14
pbch_decoder_900,hold_slack_ns,0.01248
pbch_decoder_900,max_delays_ns,1.111
pbch_decoder_900,period_ns,1.111
pbch_decoder_900,power_mw,44.3161
pbch_decoder_900,setup_slack_ns,0.050385
pbch_decoder_900,synth_cells,39308
pbch_decoder_900,timed_endpoints,42661
pbch_decoder_900,wire_length_um,401725
pbch_decoder_900_a1,bench_decode_cycles,5730
pbch_decoder_900_a1,bench_idle_end_ns,18857
pbch_decoder_900_a1,bench_idle_start_ns,1066
pbch_decoder_900_a1,cell_area_um2,7632.32
pbch_decoder_900_a1,core_area_um2,25139.1
pbch_decoder_900_a1,die_area_um2,25834.7
pbch_decoder_900_a1,excepted_endpoints,152
pbch_decoder_900_a1,exceptions,14
pbch_decoder_900_a1,hold_slack_ns,0.012497
pbch_decoder_900_a1,max_delays_ns,1.111
pbch_decoder_900_a1,period_ns,1.111
pbch_decoder_900_a1,power_mw,44.3146
pbch_decoder_900_a1,setup_slack_ns,0.047244
pbch_decoder_900_a1,synth_cells,39631
pbch_decoder_900_a1,timed_endpoints,42669
pbch_decoder_900_a1,wire_length_um,402380
pbch_decoder_a1,bench_decode_cycles,5730
pbch_decoder_a1,bench_idle_end_ns,21065
pbch_decoder_a1,bench_idle_start_ns,1066
pbch_decoder_a1,cell_area_um2,7530.25
pbch_decoder_a1,core_area_um2,25139.1
pbch_decoder_a1,die_area_um2,25834.7
pbch_decoder_a1,excepted_endpoints,152
pbch_decoder_a1,exceptions,14
pbch_decoder_a1,hold_slack_ns,0.01357
pbch_decoder_a1,max_delays_ns,1.25
pbch_decoder_a1,period_ns,1.25
pbch_decoder_a1,power_mw,39.348
pbch_decoder_a1,setup_slack_ns,0.124583
pbch_decoder_a1,synth_cells,39537
pbch_decoder_a1,timed_endpoints,42645
pbch_decoder_a1,wire_length_um,379858
pbch_decoder_compact,bench_decode_cycles,5730
pbch_decoder_compact,bench_idle_end_ns,21065
pbch_decoder_compact,bench_idle_start_ns,1066
pbch_decoder_compact,cell_area_um2,7509.92
pbch_decoder_compact,core_area_um2,20073.5
pbch_decoder_compact,die_area_um2,20695.5
pbch_decoder_compact,excepted_endpoints,152
pbch_decoder_compact,exceptions,14
pbch_decoder_compact,hold_slack_ns,0.013748
pbch_decoder_compact,max_delays_ns,1.25
pbch_decoder_compact,period_ns,1.25
pbch_decoder_compact,power_mw,39.3437
pbch_decoder_compact,setup_slack_ns,0.069931
pbch_decoder_compact,synth_cells,39471
pbch_decoder_compact,timed_endpoints,42665
pbch_decoder_compact,wire_length_um,384842
pbch_decoder_compact_a1,bench_decode_cycles,5730
pbch_decoder_compact_a1,bench_idle_end_ns,21065
pbch_decoder_compact_a1,bench_idle_start_ns,1066
pbch_decoder_compact_a1,cell_area_um2,7509.92
pbch_decoder_compact_a1,core_area_um2,20073.5
pbch_decoder_compact_a1,die_area_um2,20695.5
pbch_decoder_compact_a1,excepted_endpoints,152
pbch_decoder_compact_a1,exceptions,14
pbch_decoder_compact_a1,hold_slack_ns,0.013748
pbch_decoder_compact_a1,max_delays_ns,1.25
pbch_decoder_compact_a1,period_ns,1.25
pbch_decoder_compact_a1,power_mw,39.3427
pbch_decoder_compact_a1,setup_slack_ns,0.069851
pbch_decoder_compact_a1,synth_cells,39537
pbch_decoder_compact_a1,timed_endpoints,42673
pbch_decoder_compact_a1,wire_length_um,385726
