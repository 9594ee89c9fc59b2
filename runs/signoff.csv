name,figure,value
channelizer,bench_cycles,8837
channelizer,bench_forward_points_per_512_cycles,512
channelizer,bench_inverse_points_per_512_cycles,200
channelizer,cell_area_um2,1.13754e+06
channelizer,core_area_um2,2.82889e+06
channelizer,die_area_um2,2.93437e+06
channelizer,excepted_endpoints,24288
channelizer,exceptions,17
channelizer,hold_slack_ns,0.070705
channelizer,max_delays_ns,73.85
channelizer,period_ns,8.85
channelizer,power_mw,98.2463
channelizer,setup_slack_ns,0.382193
channelizer,synth_cells,57469
channelizer,timed_endpoints,59151
channelizer,wire_length_um,2.80636e+06
channelizer-reva1,bench_cycles,8859
channelizer-reva1,bench_forward_points_per_512_cycles,512
channelizer-reva1,bench_inverse_points_per_512_cycles,200
channelizer-reva1,cell_area_um2,1.14034e+06
channelizer-reva1,core_area_um2,2.82889e+06
channelizer-reva1,die_area_um2,2.93437e+06
channelizer-reva1,eco_touched_pct,0.404682
channelizer-reva1,excepted_endpoints,24416
channelizer-reva1,exceptions,17
channelizer-reva1,hold_slack_ns,0.070705
channelizer-reva1,max_delays_ns,73.85
channelizer-reva1,period_ns,8.85
channelizer-reva1,power_mw,98.3126
channelizer-reva1,setup_slack_ns,0.382193
channelizer-reva1,synth_cells,57650
channelizer-reva1,timed_endpoints,59283
channelizer-reva1,wire_length_um,2.82923e+06
channelizer-revb,bench_cycles,8837
channelizer-revb,bench_forward_points_per_512_cycles,512
channelizer-revb,bench_inverse_points_per_512_cycles,200
channelizer-revb,cell_area_um2,1.13754e+06
channelizer-revb,core_area_um2,2.82889e+06
channelizer-revb,die_area_um2,2.93437e+06
channelizer-revb,eco_touched_pct,0.00300558
channelizer-revb,excepted_endpoints,24288
channelizer-revb,exceptions,17
channelizer-revb,hold_slack_ns,0.070705
channelizer-revb,max_delays_ns,73.51
channelizer-revb,period_ns,8.51
channelizer-revb,power_mw,102.124
channelizer-revb,setup_slack_ns,0.042193
channelizer-revb,synth_cells,57469
channelizer-revb,timed_endpoints,59151
channelizer-revb,wire_length_um,2.80637e+06
channelizer-revb1,bench_cycles,8859
channelizer-revb1,bench_forward_points_per_512_cycles,512
channelizer-revb1,bench_inverse_points_per_512_cycles,200
channelizer-revb1,cell_area_um2,1.14035e+06
channelizer-revb1,core_area_um2,2.82889e+06
channelizer-revb1,die_area_um2,2.93437e+06
channelizer-revb1,eco_touched_pct,0.404682
channelizer-revb1,excepted_endpoints,24416
channelizer-revb1,exceptions,17
channelizer-revb1,hold_slack_ns,0.070705
channelizer-revb1,max_delays_ns,73.51
channelizer-revb1,period_ns,8.51
channelizer-revb1,power_mw,102.207
channelizer-revb1,setup_slack_ns,0.042193
channelizer-revb1,synth_cells,57650
channelizer-revb1,timed_endpoints,59283
channelizer-revb1,wire_length_um,2.82931e+06
channelizer-revb2,bench_cycles,8859
channelizer-revb2,bench_forward_points_per_512_cycles,512
channelizer-revb2,bench_inverse_points_per_512_cycles,200
channelizer-revb2,cell_area_um2,1.16155e+06
channelizer-revb2,core_area_um2,2.82889e+06
channelizer-revb2,die_area_um2,2.93437e+06
channelizer-revb2,eco_touched_pct,3.20609
channelizer-revb2,excepted_endpoints,24416
channelizer-revb2,exceptions,17
channelizer-revb2,hold_slack_ns,0.070717
channelizer-revb2,max_delays_ns,73.51
channelizer-revb2,period_ns,8.51
channelizer-revb2,power_mw,102.219
channelizer-revb2,setup_slack_ns,0.036931
channelizer-revb2,synth_cells,57650
channelizer-revb2,timed_endpoints,59283
channelizer-revb2,wire_length_um,2.84908e+06
channelizer-revb3,bench_cycles,8859
channelizer-revb3,bench_forward_points_per_512_cycles,512
channelizer-revb3,bench_inverse_points_per_512_cycles,200
channelizer-revb3,cell_area_um2,1.16155e+06
channelizer-revb3,core_area_um2,2.82889e+06
channelizer-revb3,die_area_um2,2.93437e+06
channelizer-revb3,excepted_endpoints,24416
channelizer-revb3,exceptions,17
channelizer-revb3,hold_slack_ns,0.070717
channelizer-revb3,max_delays_ns,73.51
channelizer-revb3,period_ns,8.51
channelizer-revb3,power_mw,102.223
channelizer-revb3,setup_slack_ns,0.036931
channelizer-revb3,synth_cells,57645
channelizer-revb3,timed_endpoints,59283
channelizer-revb3,wire_length_um,2.86354e+06
channelizer-revc,bench_cycles,8859
channelizer-revc,bench_forward_points_per_512_cycles,512
channelizer-revc,bench_inverse_points_per_512_cycles,200
channelizer-revc,cell_area_um2,1.14734e+06
channelizer-revc,core_area_um2,2.58584e+06
channelizer-revc,die_area_um2,2.68673e+06
channelizer-revc,excepted_endpoints,24416
channelizer-revc,exceptions,17
channelizer-revc,hold_slack_ns,0.039888
channelizer-revc,max_delays_ns,73.51
channelizer-revc,period_ns,8.51
channelizer-revc,power_mw,101.763
channelizer-revc,setup_slack_ns,0.31047
channelizer-revc,synth_cells,56375
channelizer-revc,timed_endpoints,59283
channelizer-revc,wire_length_um,2.74992e+06
channelizer-revd,bench_cycles,8859
channelizer-revd,bench_forward_points_per_512_cycles,512
channelizer-revd,bench_inverse_points_per_512_cycles,200
channelizer-revd,cell_area_um2,1.15316e+06
channelizer-revd,core_area_um2,2.58584e+06
channelizer-revd,die_area_um2,2.68673e+06
channelizer-revd,excepted_endpoints,24416
channelizer-revd,exceptions,17
channelizer-revd,hold_slack_ns,0.07444
channelizer-revd,max_delays_ns,73
channelizer-revd,period_ns,8
channelizer-revd,power_mw,109.132
channelizer-revd,setup_slack_ns,0.470949
channelizer-revd,synth_cells,56375
channelizer-revd,timed_endpoints,59283
channelizer-revd,wire_length_um,2.87319e+06
channelizer-reve,bench_cycles,8859
channelizer-reve,bench_forward_points_per_512_cycles,512
channelizer-reve,bench_inverse_points_per_512_cycles,200
channelizer-reve,cell_area_um2,1.1398e+06
channelizer-reve,core_area_um2,2.58584e+06
channelizer-reve,die_area_um2,2.68673e+06
channelizer-reve,excepted_endpoints,24120
channelizer-reve,exceptions,17
channelizer-reve,hold_slack_ns,0.070002
channelizer-reve,max_delays_ns,73
channelizer-reve,period_ns,8
channelizer-reve,power_mw,91.3782
channelizer-reve,setup_slack_ns,0.05267
channelizer-reve,synth_cells,53400
channelizer-reve,timed_endpoints,59512
channelizer-reve,wire_length_um,2.82155e+06
channelizer-reve1,bench_cycles,8859
channelizer-reve1,bench_forward_points_per_512_cycles,512
channelizer-reve1,bench_inverse_points_per_512_cycles,200
channelizer-reve1,cell_area_um2,1.14003e+06
channelizer-reve1,core_area_um2,2.58584e+06
channelizer-reve1,die_area_um2,2.68673e+06
channelizer-reve1,eco_touched_pct,0.664816
channelizer-reve1,excepted_endpoints,24120
channelizer-reve1,exceptions,17
channelizer-reve1,hold_slack_ns,0.070002
channelizer-reve1,max_delays_ns,73
channelizer-reve1,period_ns,8
channelizer-reve1,power_mw,91.3778
channelizer-reve1,setup_slack_ns,0.05267
channelizer-reve1,synth_cells,53400
channelizer-reve1,timed_endpoints,59512
channelizer-reve1,wire_length_um,2.82182e+06
