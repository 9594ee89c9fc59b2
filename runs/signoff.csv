name,figure,value
channelizer,bench_cycles,8837
channelizer,bench_forward_points_per_512_cycles,512
channelizer,bench_inverse_points_per_512_cycles,200
channelizer,cell_area_um2,1.13738e+06
channelizer,core_area_um2,2.82889e+06
channelizer,die_area_um2,2.93437e+06
channelizer,excepted_endpoints,24288
channelizer,exceptions,17
channelizer,hold_slack_ns,0.070705
channelizer,max_delays_ns,73.85
channelizer,period_ns,8.85
channelizer,power_mw,98.243
channelizer,setup_slack_ns,0.382193
channelizer,synth_cells,57539
channelizer,timed_endpoints,59147
channelizer,wire_length_um,2.80691e+06
channelizer-reva1,bench_cycles,8859
channelizer-reva1,bench_forward_points_per_512_cycles,512
channelizer-reva1,bench_inverse_points_per_512_cycles,200
channelizer-reva1,cell_area_um2,1.14025e+06
channelizer-reva1,core_area_um2,2.82889e+06
channelizer-reva1,die_area_um2,2.93437e+06
channelizer-reva1,eco_touched_pct,0.422637
channelizer-reva1,excepted_endpoints,24416
channelizer-reva1,exceptions,17
channelizer-reva1,hold_slack_ns,0.070705
channelizer-reva1,max_delays_ns,73.85
channelizer-reva1,period_ns,8.85
channelizer-reva1,power_mw,98.3109
channelizer-reva1,setup_slack_ns,0.382192
channelizer-reva1,synth_cells,57695
channelizer-reva1,timed_endpoints,59279
channelizer-reva1,wire_length_um,2.83034e+06
channelizer-revb,bench_cycles,8837
channelizer-revb,bench_forward_points_per_512_cycles,512
channelizer-revb,bench_inverse_points_per_512_cycles,200
channelizer-revb,cell_area_um2,1.13738e+06
channelizer-revb,core_area_um2,2.82889e+06
channelizer-revb,die_area_um2,2.93437e+06
channelizer-revb,eco_touched_pct,0.00300589
channelizer-revb,excepted_endpoints,24288
channelizer-revb,exceptions,17
channelizer-revb,hold_slack_ns,0.070705
channelizer-revb,max_delays_ns,73.51
channelizer-revb,period_ns,8.51
channelizer-revb,power_mw,102.121
channelizer-revb,setup_slack_ns,0.042193
channelizer-revb,synth_cells,57539
channelizer-revb,timed_endpoints,59147
channelizer-revb,wire_length_um,2.80693e+06
channelizer-revb1,bench_cycles,8859
channelizer-revb1,bench_forward_points_per_512_cycles,512
channelizer-revb1,bench_inverse_points_per_512_cycles,200
channelizer-revb1,cell_area_um2,1.14025e+06
channelizer-revb1,core_area_um2,2.82889e+06
channelizer-revb1,die_area_um2,2.93437e+06
channelizer-revb1,eco_touched_pct,0.422637
channelizer-revb1,excepted_endpoints,24416
channelizer-revb1,exceptions,17
channelizer-revb1,hold_slack_ns,0.070705
channelizer-revb1,max_delays_ns,73.51
channelizer-revb1,period_ns,8.51
channelizer-revb1,power_mw,102.209
channelizer-revb1,setup_slack_ns,0.042193
channelizer-revb1,synth_cells,57695
channelizer-revb1,timed_endpoints,59279
channelizer-revb1,wire_length_um,2.83122e+06
channelizer-revb2,bench_cycles,8859
channelizer-revb2,bench_forward_points_per_512_cycles,512
channelizer-revb2,bench_inverse_points_per_512_cycles,200
channelizer-revb2,cell_area_um2,1.16162e+06
channelizer-revb2,core_area_um2,2.82889e+06
channelizer-revb2,die_area_um2,2.93437e+06
channelizer-revb2,eco_touched_pct,3.23104
channelizer-revb2,excepted_endpoints,24416
channelizer-revb2,exceptions,17
channelizer-revb2,hold_slack_ns,0.070716
channelizer-revb2,max_delays_ns,73.51
channelizer-revb2,period_ns,8.51
channelizer-revb2,power_mw,102.221
channelizer-revb2,setup_slack_ns,0.03692
channelizer-revb2,synth_cells,57695
channelizer-revb2,timed_endpoints,59279
channelizer-revb2,wire_length_um,2.85097e+06
channelizer-revb3,bench_cycles,8859
channelizer-revb3,bench_forward_points_per_512_cycles,512
channelizer-revb3,bench_inverse_points_per_512_cycles,200
channelizer-revb3,cell_area_um2,1.16162e+06
channelizer-revb3,core_area_um2,2.82889e+06
channelizer-revb3,die_area_um2,2.93437e+06
channelizer-revb3,excepted_endpoints,24416
channelizer-revb3,exceptions,17
channelizer-revb3,hold_slack_ns,0.070716
channelizer-revb3,max_delays_ns,73.51
channelizer-revb3,period_ns,8.51
channelizer-revb3,power_mw,102.226
channelizer-revb3,setup_slack_ns,0.03692
channelizer-revb3,synth_cells,57733
channelizer-revb3,timed_endpoints,59279
channelizer-revb3,wire_length_um,2.86325e+06
channelizer-revc,bench_cycles,8859
channelizer-revc,bench_forward_points_per_512_cycles,512
channelizer-revc,bench_inverse_points_per_512_cycles,200
channelizer-revc,cell_area_um2,1.14722e+06
channelizer-revc,core_area_um2,2.58584e+06
channelizer-revc,die_area_um2,2.68673e+06
channelizer-revc,excepted_endpoints,24416
channelizer-revc,exceptions,17
channelizer-revc,hold_slack_ns,0.039888
channelizer-revc,max_delays_ns,73.51
channelizer-revc,period_ns,8.51
channelizer-revc,power_mw,101.76
channelizer-revc,setup_slack_ns,0.31047
channelizer-revc,synth_cells,56440
channelizer-revc,timed_endpoints,59279
channelizer-revc,wire_length_um,2.74972e+06
channelizer-revd,bench_cycles,8859
channelizer-revd,bench_forward_points_per_512_cycles,512
channelizer-revd,bench_inverse_points_per_512_cycles,200
channelizer-revd,cell_area_um2,1.15297e+06
channelizer-revd,core_area_um2,2.58584e+06
channelizer-revd,die_area_um2,2.68673e+06
channelizer-revd,excepted_endpoints,24416
channelizer-revd,exceptions,17
channelizer-revd,hold_slack_ns,0.074418
channelizer-revd,max_delays_ns,73
channelizer-revd,period_ns,8
channelizer-revd,power_mw,109.131
channelizer-revd,setup_slack_ns,0.470986
channelizer-revd,synth_cells,56440
channelizer-revd,timed_endpoints,59279
channelizer-revd,wire_length_um,2.87205e+06
channelizer-reve,bench_cycles,8859
channelizer-reve,bench_forward_points_per_512_cycles,512
channelizer-reve,bench_inverse_points_per_512_cycles,200
channelizer-reve,cell_area_um2,1.13964e+06
channelizer-reve,core_area_um2,2.58584e+06
channelizer-reve,die_area_um2,2.68673e+06
channelizer-reve,excepted_endpoints,24120
channelizer-reve,exceptions,17
channelizer-reve,hold_slack_ns,0.070002
channelizer-reve,max_delays_ns,73
channelizer-reve,period_ns,8
channelizer-reve,power_mw,91.3737
channelizer-reve,setup_slack_ns,0.05267
channelizer-reve,synth_cells,53434
channelizer-reve,timed_endpoints,59508
channelizer-reve,wire_length_um,2.82066e+06
channelizer-reve1,bench_cycles,8859
channelizer-reve1,bench_forward_points_per_512_cycles,512
channelizer-reve1,bench_inverse_points_per_512_cycles,200
channelizer-reve1,cell_area_um2,1.13982e+06
channelizer-reve1,core_area_um2,2.58584e+06
channelizer-reve1,die_area_um2,2.68673e+06
channelizer-reve1,eco_touched_pct,0.635675
channelizer-reve1,excepted_endpoints,24120
channelizer-reve1,exceptions,17
channelizer-reve1,hold_slack_ns,0.070002
channelizer-reve1,max_delays_ns,73
channelizer-reve1,period_ns,8
channelizer-reve1,power_mw,91.3747
channelizer-reve1,setup_slack_ns,0.05267
channelizer-reve1,synth_cells,53434
channelizer-reve1,timed_endpoints,59508
channelizer-reve1,wire_length_um,2.82024e+06
