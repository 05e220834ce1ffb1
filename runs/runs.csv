run,level,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,record
synth_first,mle_slice,synthesis,-0.037,-0.816,,,,1530.5,synth_first.rst
synth_first,chiffonier_mle,synthesis,-0.030,-0.291,,,,2024.3,synth_first.rst
synth_first,mle_slice,placement,0.016,0.000,,0.0988,,,synth_first.rst
