name,figure,value
baitfish_rx,bench_overruns,0
baitfish_rx,bench_read_latency,4
baitfish_rx,bench_slot_cycles,1287
baitfish_rx,bench_window_cycles,43200
baitfish_rx,bench_window_slot_cycles,1287
baitfish_rx,bench_window_symbols,24
baitfish_rx,cell_area_um2,982053
baitfish_rx,core_area_um2,3.62948e+06
baitfish_rx,die_area_um2,6.93269e+06
baitfish_rx,excepted_endpoints,13991
baitfish_rx,exceptions,20
baitfish_rx,hold_slack_ns,0.030648
baitfish_rx,max_delays_ns,36.666
baitfish_rx,period_ns,8.333
baitfish_rx,power_mw,29.5027
baitfish_rx,setup_slack_ns,0.086395
baitfish_rx,synth_cells,97781
baitfish_rx,timed_endpoints,42033
baitfish_rx,wire_length_um,3.76062e+06
viterbi_acs,bench_overruns,0
viterbi_acs,bench_read_latency,4
viterbi_acs,bench_slot_cycles,1287
viterbi_acs,bench_window_cycles,43200
viterbi_acs,bench_window_slot_cycles,1287
viterbi_acs,bench_window_symbols,24
viterbi_acs,cell_area_um2,146716
viterbi_acs,core_area_um2,225212
viterbi_acs,die_area_um2,235220
viterbi_acs,excepted_endpoints,0
viterbi_acs,exceptions,4
viterbi_acs,hold_slack_ns,0.138457
viterbi_acs,period_ns,8.333
viterbi_acs,power_mw,0.733559
viterbi_acs,setup_slack_ns,0.837239
viterbi_acs,synth_cells,9430
viterbi_acs,timed_endpoints,5712
viterbi_acs,wire_length_um,441181
