name,figure,value
channelizer,bench_cycles,8803
channelizer,bench_forward_points_per_512_cycles,512
channelizer,bench_inverse_points_per_512_cycles,200
channelizer,cell_area_um2,1.14077e+06
channelizer,core_area_um2,2.82889e+06
channelizer,die_area_um2,2.93437e+06
channelizer,excepted_endpoints,24168
channelizer,exceptions,17
channelizer,hold_slack_ns,0.047311
channelizer,max_delays_ns,73.85
channelizer,period_ns,8.85
channelizer,power_mw,98.0702
channelizer,setup_slack_ns,1.07655
channelizer,synth_cells,57333
channelizer,timed_endpoints,59141
channelizer,wire_length_um,2.83208e+06
channelizer-revb,bench_cycles,8803
channelizer-revb,bench_forward_points_per_512_cycles,512
channelizer-revb,bench_inverse_points_per_512_cycles,200
channelizer-revb,cell_area_um2,1.14077e+06
channelizer-revb,core_area_um2,2.82889e+06
channelizer-revb,die_area_um2,2.93437e+06
channelizer-revb,excepted_endpoints,24168
channelizer-revb,exceptions,17
channelizer-revb,hold_slack_ns,0.047311
channelizer-revb,max_delays_ns,73.51
channelizer-revb,period_ns,8.51
channelizer-revb,setup_slack_ns,0.736552
channelizer-revb,synth_cells,57333
channelizer-revb,timed_endpoints,59141
channelizer-revb,wire_length_um,2.83208e+06
