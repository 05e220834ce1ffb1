name,figure,value
chiffonier_mle,bench_build_cycles,614
chiffonier_mle,bench_stream_cycles,8212
chiffonier_mle,bench_tail_cycles,21
chiffonier_mle,cell_area_um2,2808.22
chiffonier_mle,core_area_um2,67529.4
chiffonier_mle,die_area_um2,68673
chiffonier_mle,excepted_endpoints,2594
chiffonier_mle,exceptions,10
chiffonier_mle,hold_slack_ns,0.00939
chiffonier_mle,max_delays_ns,0.943
chiffonier_mle,period_ns,0.943
chiffonier_mle,power_mw,159.192
chiffonier_mle,setup_slack_ns,0.070849
chiffonier_mle,synth_cells,14653
chiffonier_mle,timed_endpoints,15010
chiffonier_mle,wire_length_um,182386
mle_slice,bench_build_cycles,614
mle_slice,bench_stream_cycles,8212
mle_slice,bench_tail_cycles,21
mle_slice,cell_area_um2,1838.26
mle_slice,core_area_um2,8288.9
mle_slice,die_area_um2,8689.21
mle_slice,excepted_endpoints,0
mle_slice,exceptions,2
mle_slice,hold_slack_ns,0.010696
mle_slice,period_ns,0.943
mle_slice,power_mw,34.8411
mle_slice,setup_slack_ns,0.029332
mle_slice,synth_cells,11845
mle_slice,timed_endpoints,7548
mle_slice,wire_length_um,73592.1
