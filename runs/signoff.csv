name,figure,value
chiffonier_mle,bench_build_cycles,614
chiffonier_mle,bench_stream_cycles,8212
chiffonier_mle,bench_tail_cycles,21
chiffonier_mle,cell_area_um2,2779.23
chiffonier_mle,core_area_um2,67529.4
chiffonier_mle,die_area_um2,68673
chiffonier_mle,excepted_endpoints,2636
chiffonier_mle,exceptions,12
chiffonier_mle,hold_slack_ns,0.011345
chiffonier_mle,max_delays_ns,0.943
chiffonier_mle,period_ns,0.943
chiffonier_mle,power_mw,159.241
chiffonier_mle,setup_slack_ns,0.117582
chiffonier_mle,synth_cells,14234
chiffonier_mle,timed_endpoints,14974
chiffonier_mle,wire_length_um,188138
chiffonier_mle_1200,bench_build_cycles,614
chiffonier_mle_1200,bench_stream_cycles,8212
chiffonier_mle_1200,bench_tail_cycles,21
chiffonier_mle_1200,cell_area_um2,2791.68
chiffonier_mle_1200,core_area_um2,67529.4
chiffonier_mle_1200,die_area_um2,68673
chiffonier_mle_1200,excepted_endpoints,2686
chiffonier_mle_1200,exceptions,12
chiffonier_mle_1200,hold_slack_ns,0.009748
chiffonier_mle_1200,max_delays_ns,0.833
chiffonier_mle_1200,period_ns,0.833
chiffonier_mle_1200,power_mw,183.441
chiffonier_mle_1200,setup_slack_ns,0.059685
chiffonier_mle_1200,synth_cells,14987
chiffonier_mle_1200,timed_endpoints,15144
chiffonier_mle_1200,wire_length_um,194817
chiffonier_mle_1200_mask,bench_build_cycles,614
chiffonier_mle_1200_mask,bench_stream_cycles,8212
chiffonier_mle_1200_mask,bench_tail_cycles,21
chiffonier_mle_1200_mask,cell_area_um2,2791.68
chiffonier_mle_1200_mask,core_area_um2,67529.4
chiffonier_mle_1200_mask,die_area_um2,68673
chiffonier_mle_1200_mask,excepted_endpoints,2696
chiffonier_mle_1200_mask,exceptions,12
chiffonier_mle_1200_mask,hold_slack_ns,0.009748
chiffonier_mle_1200_mask,max_delays_ns,0.833
chiffonier_mle_1200_mask,period_ns,0.833
chiffonier_mle_1200_mask,power_mw,183.441
chiffonier_mle_1200_mask,setup_slack_ns,0.059685
chiffonier_mle_1200_mask,synth_cells,15303
chiffonier_mle_1200_mask,timed_endpoints,15150
chiffonier_mle_1200_mask,wire_length_um,194984
chiffonier_mle_1200_metal,bench_build_cycles,614
chiffonier_mle_1200_metal,bench_stream_cycles,8212
chiffonier_mle_1200_metal,bench_tail_cycles,21
chiffonier_mle_1200_metal,cell_area_um2,2791.68
chiffonier_mle_1200_metal,core_area_um2,67529.4
chiffonier_mle_1200_metal,die_area_um2,68673
chiffonier_mle_1200_metal,excepted_endpoints,2686
chiffonier_mle_1200_metal,exceptions,12
chiffonier_mle_1200_metal,hold_slack_ns,0.009728
chiffonier_mle_1200_metal,max_delays_ns,0.833
chiffonier_mle_1200_metal,period_ns,0.833
chiffonier_mle_1200_metal,power_mw,183.441
chiffonier_mle_1200_metal,setup_slack_ns,0.059685
chiffonier_mle_1200_metal,synth_cells,14987
chiffonier_mle_1200_metal,timed_endpoints,15144
chiffonier_mle_1200_metal,wire_length_um,194821
chiffonier_mle_1200_reset,bench_build_cycles,614
chiffonier_mle_1200_reset,bench_stream_cycles,8212
chiffonier_mle_1200_reset,bench_tail_cycles,21
chiffonier_mle_1200_reset,cell_area_um2,2791.68
chiffonier_mle_1200_reset,core_area_um2,67529.4
chiffonier_mle_1200_reset,die_area_um2,68673
chiffonier_mle_1200_reset,excepted_endpoints,2696
chiffonier_mle_1200_reset,exceptions,12
chiffonier_mle_1200_reset,hold_slack_ns,0.009748
chiffonier_mle_1200_reset,max_delays_ns,0.833
chiffonier_mle_1200_reset,period_ns,0.833
chiffonier_mle_1200_reset,power_mw,183.441
chiffonier_mle_1200_reset,setup_slack_ns,0.059685
chiffonier_mle_1200_reset,synth_cells,15300
chiffonier_mle_1200_reset,timed_endpoints,15150
chiffonier_mle_1200_reset,wire_length_um,194983
chiffonier_mle_compact,bench_build_cycles,614
chiffonier_mle_compact,bench_stream_cycles,8212
chiffonier_mle_compact,bench_tail_cycles,21
chiffonier_mle_compact,cell_area_um2,2763.41
chiffonier_mle_compact,core_area_um2,52530.5
chiffonier_mle_compact,die_area_um2,53539.6
chiffonier_mle_compact,excepted_endpoints,2686
chiffonier_mle_compact,exceptions,12
chiffonier_mle_compact,hold_slack_ns,0.00929
chiffonier_mle_compact,max_delays_ns,0.943
chiffonier_mle_compact,period_ns,0.943
chiffonier_mle_compact,power_mw,151.244
chiffonier_mle_compact,setup_slack_ns,0.069443
chiffonier_mle_compact,synth_cells,14093
chiffonier_mle_compact,timed_endpoints,15102
chiffonier_mle_compact,wire_length_um,183025
chiffonier_mle_compact_reset,bench_build_cycles,614
chiffonier_mle_compact_reset,bench_stream_cycles,8212
chiffonier_mle_compact_reset,bench_tail_cycles,21
chiffonier_mle_compact_reset,cell_area_um2,2763.41
chiffonier_mle_compact_reset,core_area_um2,52530.5
chiffonier_mle_compact_reset,die_area_um2,53539.6
chiffonier_mle_compact_reset,excepted_endpoints,2686
chiffonier_mle_compact_reset,exceptions,12
chiffonier_mle_compact_reset,hold_slack_ns,0.009292
chiffonier_mle_compact_reset,max_delays_ns,0.943
chiffonier_mle_compact_reset,period_ns,0.943
chiffonier_mle_compact_reset,power_mw,151.244
chiffonier_mle_compact_reset,setup_slack_ns,0.069417
chiffonier_mle_compact_reset,synth_cells,13578
chiffonier_mle_compact_reset,timed_endpoints,15102
chiffonier_mle_compact_reset,wire_length_um,183022
chiffonier_mle_eco,bench_build_cycles,614
chiffonier_mle_eco,bench_stream_cycles,8212
chiffonier_mle_eco,bench_tail_cycles,21
chiffonier_mle_eco,cell_area_um2,2798.4
chiffonier_mle_eco,core_area_um2,67529.4
chiffonier_mle_eco,die_area_um2,68673
chiffonier_mle_eco,excepted_endpoints,2686
chiffonier_mle_eco,exceptions,12
chiffonier_mle_eco,hold_slack_ns,0.011345
chiffonier_mle_eco,max_delays_ns,0.943
chiffonier_mle_eco,period_ns,0.943
chiffonier_mle_eco,power_mw,159.28
chiffonier_mle_eco,setup_slack_ns,0.117613
chiffonier_mle_eco,synth_cells,14577
chiffonier_mle_eco,timed_endpoints,15066
chiffonier_mle_eco,wire_length_um,189250
chiffonier_mle_eco_reset,bench_build_cycles,614
chiffonier_mle_eco_reset,bench_stream_cycles,8212
chiffonier_mle_eco_reset,bench_tail_cycles,21
chiffonier_mle_eco_reset,cell_area_um2,2798.4
chiffonier_mle_eco_reset,core_area_um2,67529.4
chiffonier_mle_eco_reset,die_area_um2,68673
chiffonier_mle_eco_reset,excepted_endpoints,2686
chiffonier_mle_eco_reset,exceptions,12
chiffonier_mle_eco_reset,hold_slack_ns,0.011345
chiffonier_mle_eco_reset,max_delays_ns,0.943
chiffonier_mle_eco_reset,period_ns,0.943
chiffonier_mle_eco_reset,power_mw,159.28
chiffonier_mle_eco_reset,setup_slack_ns,0.117613
chiffonier_mle_eco_reset,synth_cells,14703
chiffonier_mle_eco_reset,timed_endpoints,15066
chiffonier_mle_eco_reset,wire_length_um,189249
chiffonier_mle_lp,bench_build_cycles,614
chiffonier_mle_lp,bench_stream_cycles,8212
chiffonier_mle_lp,bench_tail_cycles,21
chiffonier_mle_lp,cell_area_um2,2700.93
chiffonier_mle_lp,core_area_um2,67529.4
chiffonier_mle_lp,die_area_um2,68673
chiffonier_mle_lp,excepted_endpoints,2686
chiffonier_mle_lp,exceptions,12
chiffonier_mle_lp,hold_slack_ns,0.003653
chiffonier_mle_lp,max_delays_ns,0.943
chiffonier_mle_lp,period_ns,0.943
chiffonier_mle_lp,power_mw,151.276
chiffonier_mle_lp,setup_slack_ns,0.062773
chiffonier_mle_lp,synth_cells,13975
chiffonier_mle_lp,timed_endpoints,15102
chiffonier_mle_lp,wire_length_um,193447
chiffonier_mle_lp_reset,bench_build_cycles,614
chiffonier_mle_lp_reset,bench_stream_cycles,8212
chiffonier_mle_lp_reset,bench_tail_cycles,21
chiffonier_mle_lp_reset,cell_area_um2,2693.63
chiffonier_mle_lp_reset,core_area_um2,67529.4
chiffonier_mle_lp_reset,die_area_um2,68673
chiffonier_mle_lp_reset,excepted_endpoints,2686
chiffonier_mle_lp_reset,exceptions,12
chiffonier_mle_lp_reset,hold_slack_ns,0.006008
chiffonier_mle_lp_reset,max_delays_ns,0.943
chiffonier_mle_lp_reset,period_ns,0.943
chiffonier_mle_lp_reset,power_mw,151.261
chiffonier_mle_lp_reset,setup_slack_ns,0.080688
chiffonier_mle_lp_reset,synth_cells,13795
chiffonier_mle_lp_reset,timed_endpoints,15102
chiffonier_mle_lp_reset,wire_length_um,193247
mle_slice,bench_build_cycles,614
mle_slice,bench_stream_cycles,8212
mle_slice,bench_tail_cycles,21
mle_slice,cell_area_um2,1851.46
mle_slice,core_area_um2,8288.9
mle_slice,die_area_um2,8689.21
mle_slice,excepted_endpoints,0
mle_slice,exceptions,2
mle_slice,hold_slack_ns,0.010424
mle_slice,period_ns,0.943
mle_slice,power_mw,34.8439
mle_slice,setup_slack_ns,0.026766
mle_slice,synth_cells,12040
mle_slice,timed_endpoints,7548
mle_slice,wire_length_um,73841.1
mle_slice_1200,bench_build_cycles,614
mle_slice_1200,bench_stream_cycles,8212
mle_slice_1200,bench_tail_cycles,21
mle_slice_1200,cell_area_um2,2031.74
mle_slice_1200,core_area_um2,8288.9
mle_slice_1200,die_area_um2,8689.21
mle_slice_1200,excepted_endpoints,0
mle_slice_1200,exceptions,2
mle_slice_1200,hold_slack_ns,0.010409
mle_slice_1200,period_ns,0.833
mle_slice_1200,power_mw,40.2525
mle_slice_1200,setup_slack_ns,0.033496
mle_slice_1200,synth_cells,12820
mle_slice_1200,timed_endpoints,7592
mle_slice_1200,wire_length_um,79912.8
mle_slice_1200_metal,bench_build_cycles,614
mle_slice_1200_metal,bench_stream_cycles,8212
mle_slice_1200_metal,bench_tail_cycles,21
mle_slice_1200_metal,cell_area_um2,2031.74
mle_slice_1200_metal,core_area_um2,8288.9
mle_slice_1200_metal,die_area_um2,8689.21
mle_slice_1200_metal,excepted_endpoints,0
mle_slice_1200_metal,exceptions,2
mle_slice_1200_metal,hold_slack_ns,0.010409
mle_slice_1200_metal,period_ns,0.833
mle_slice_1200_metal,power_mw,40.2528
mle_slice_1200_metal,setup_slack_ns,0.033498
mle_slice_1200_metal,synth_cells,12820
mle_slice_1200_metal,timed_endpoints,7592
mle_slice_1200_metal,wire_length_um,79913.5
mle_slice_compact,bench_build_cycles,614
mle_slice_compact,bench_stream_cycles,8212
mle_slice_compact,bench_tail_cycles,21
mle_slice_compact,cell_area_um2,1767.93
mle_slice_compact,core_area_um2,6312.56
mle_slice_compact,die_area_um2,6662.48
mle_slice_compact,excepted_endpoints,0
mle_slice_compact,exceptions,2
mle_slice_compact,hold_slack_ns,0.009984
mle_slice_compact,period_ns,0.943
mle_slice_compact,power_mw,33.7662
mle_slice_compact,setup_slack_ns,0.03448
mle_slice_compact,synth_cells,11105
mle_slice_compact,timed_endpoints,7584
mle_slice_compact,wire_length_um,77914.7
mle_slice_lp,bench_build_cycles,614
mle_slice_lp,bench_stream_cycles,8212
mle_slice_lp,bench_tail_cycles,21
mle_slice_lp,cell_area_um2,1786.84
mle_slice_lp,core_area_um2,8288.9
mle_slice_lp,die_area_um2,8689.21
mle_slice_lp,excepted_endpoints,0
mle_slice_lp,exceptions,2
mle_slice_lp,hold_slack_ns,0.00864
mle_slice_lp,period_ns,0.943
mle_slice_lp,power_mw,33.8079
mle_slice_lp,setup_slack_ns,0.17124
mle_slice_lp,synth_cells,11163
mle_slice_lp,timed_endpoints,7584
mle_slice_lp,wire_length_um,72913.2
