run,commit_or_state,stage_reached,wns_8p85_ns,tns_8p85_ns,wns_8p51_ns,hold_wns_ns,endpoints_under_0p34,cells_on_their_paths,endpoints_under_0p08_at_8p51,cells_on_those_paths,gr_overflow,drc_count,std_cell_area_um2,utilization_pct,wns_8p00_ns,notes
p1 place,"672b00e, first full RTL (variant base)",place,0.581,0.000,0.241,,0,,,,,,,58.6,,first placement of the full RTL; ideal clocks; worst path OVB read into ob_data
p12 place,f40e0a0 (variant base),place,0.689,0.000,0.349,,0,,,,,,,58.7,,placement of the R12 netlist with the column-edge strips; ideal clocks
r1 cts,"672b00e + hooks: chain per SRAM, buf_4 tap (variant base)",cts,0.548,0.000,0.208,0.096,0,,,,,,1145755,60.0,,one chain per SRAM from a buf_4 tap; leads 0.43 to 0.62 ns and 0.30 behind the gate
r1 grt,"672b00e + hooks: chain per SRAM, buf_4 tap (variant base)",grt,0.781,0.000,0.441,0.099,0,,,,0,,1148165,60.2,,
r1 route,"672b00e + hooks: chain per SRAM, buf_4 tap (variant base)",final,0.781,0.000,0.441,0.047,0,,,,0,0,1148198,60.2,,IW0 clock pin slew 0.144 ns at typical against the 0.15 limit
r2 cts,672b00e + hooks: buf_16 tap (variant tap16),cts,0.431,0.000,0.091,0.048,0,,,,,,1159764,60.8,,buf_16 taps load the tree; FD0 lead 0.32 ns and pin slew 0.44 ns at typical; 2 slew violations
r2 grt,672b00e + hooks: buf_16 tap (variant tap16),grt,0.619,0.000,0.279,0.059,0,,,,1,,1160684,60.8,,stopped at global route
r3 cts,"672b00e + hooks: buf_8 tap, rounds (variant tap8)",cts,0.579,0.000,0.239,0.098,0,,,,,,1154118,60.5,,buf_8 taps and rounds; leads 0.53 to 0.69 ns; OVB pin slew 0.30 ns at typical over a 600 um span
r4 cts,672b00e + hooks: 400 um spans (variant chain400),cts,0.626,0.000,0.286,0.097,0,,,,,,1159269,60.8,,spans of 400 um; IW1 pin slew 0.25 ns at typical and lead 0.16 ns
r5 cts,672b00e + hooks: buffer at the pins (variant chain2),cts,0.461,0.000,0.121,0.100,0,,,,,,1151837,60.4,,last buffer at the pins; slews 0.065 ns at typical; IW1 lead 0.065 ns
r6 final,672b00e + hooks: channel groups (variant base),final,,,,,,,,,,,,,,chains shared by facing SRAMs; IW leads 0.065 ns from a foretold choice; rebuilt before its reports
r7 cts,RTL of 23:31 after 84d646b + hooks: measured trials (variant base),cts,0.647,0.000,0.307,0.086,0,,,,,,1160229,60.8,,measured trials; leads 0.59 to 0.67 ns and 0.25 behind the gate; clock report passes
r7 grt,RTL of 23:31 after 84d646b + hooks: measured trials (variant base),grt,0.763,0.000,0.423,0.099,0,,,,0,,1158868,60.7,,one slew violation on FD0 A_DIN[3] by the routing estimate
r7 route,RTL of 23:31 after 84d646b + hooks: measured trials (variant base),final,0.770,0.000,0.430,0.042,0,,,,0,0,1158906,60.7,,no antenna violation after repair; leads 0.58 to 0.66 ns and 0.22 behind the gate
r8 cts,731b831 + hooks (variant base),cts,0.766,0.000,0.426,0.100,0,,,,,,1147120,60.1,,leads 0.55 to 0.63 ns and 0.32 behind the gate; clock report passes
r8 grt1,731b831 + hooks (variant base),grt,,,0.383,,,,,,19,,,,,Metal2 at 0.65; overflow in the margin east of IW1; the route gate stopped detailed routing
r8 grt2,731b831 + hooks (variant base),grt,,,,,,,,,19,,,,,Metal2 at 0.5: capacity and use there both rose by 3
r8 grt3,731b831 + hooks (variant base),grt,,,,,,,,,2,,,,,"margins closed by region adjustment: east cleared, west still over"
r8 grt4,731b831 + hooks (variant base),grt,,,,,,,,,78,,,,,region per flush macro: only the last region of a layer holds
r8 grt,731b831 + hooks (variant base),grt,0.976,0.000,0.636,0.100,0,,,,0,,1151799,60.4,,obstructions in the margin beside flush macros
r8 route,731b831 + hooks (variant base),final,1.036,0.000,0.696,0.077,0,,,,0,0,1151816,60.4,,sign-off failed one capacitance item: 302.8 fF against 300 on u_overlap_buffer.sample_q[4]
r9 grt,"731b831 + hooks, 15 % cap and slew margins (variant base)",grt,0.976,0.000,0.636,0.099,0,,,,0,,1151797,60.4,,repair from global routing on with the margins
r9 route,"731b831 + hooks, 15 % cap and slew margins (variant base)",final,1.049,0.000,0.709,0.072,0,,,,0,0,1151814,60.4,,leads 0.50 to 0.61 ns and 0.27 behind the gate; the hand-on layout
r10 route,94d1213 + flow holds scan_mode at 0 (variant base),grt,0.966,0.000,0.626,0.099,0,,,,4,,1141000,59.8,,global route overflowed by 4 tracks along the west column's inner edge; the route gate stopped it
r10 route,94d1213 + half-density strip on the column edges (variant base),grt,,,,,0,,,,1,,,,,one track of overflow left at the south-west corner of the east column
r10 final,c5de0e5 + strips reaching one width below the columns (variant base),final,1.153,0.000,0.813,-0.039,0,,,,0,0,1140760,59.8,,sign-off: setup +1.077; one hold miss of 15 ps at IW0 B_DIN[30]; IR drop 0.095 %; 98 mW
r11 final,r10 with HOLD_SLACK_MARGIN 0.2 (variant base),final,1.134,0.000,,-0.019,0,,,,0,0,1199507,62.9,,7074 hold buffers and the IW0 input still at 0 ns; margin taken back
r12 final,f40e0a0 = r10 layout (variant base),final,1.153,0.000,0.813,-0.039,0,,,,0,0,1140760,59.8,,r10 rebuilt from global routing after r11; same figures
r12 eco,f40e0a0 hold ECO on r12 (variant base_eco),final,1.153,0.000,0.813,0.047,0,,,,0,0,1140775,59.8,,one delay cell at IW0 B_DIN[30]; sign-off slack 39 of 39 (hold +0.047 fast)
revb final,4ff338c Rev B round on the r12 ECO layout (variant base_revb),final,,,0.813,0.047,0,,,,0,0,1140775,59.8,,no cell changed; sign-off at 8.51: setup +0.737 hold +0.047; frozen refused an unchanged start
r13 place,"d2458be, RTL with the second review's fixes (variant base)",place,0.662,0.000,0.322,,0,,,,,,,,,worst path OVB read data into ob_data; region densities 61-70%
r13 cts,d2458be (variant base),cts,0.700,0.000,,0.100,0,,,,,,1139236,59.7,,
r13 grt,d2458be (variant base),grt,1.130,0.000,,0.098,0,,,,0,,1141601,59.8,,
r13 final,d2458be (variant base),final,1.019,0.000,0.679,0.072,0,,,,0,0,1141617,59.8,,hold +0.176 slow and +0.072 fast; the hold ECO found no endpoint under 0.03 ns and changed nothing
r13 revb,857ca24 Rev B round on the r13 layout (variant base_revb),final,,,0.679,0.072,0,,,,0,0,1141617,59.8,,no cell changed (0 of 66697); the frozen check again has no change to judge
r14 trial none,"caba823 working tree, no recovery (variant trial_none)",final,1.050,0.000,0.710,0.071,0,0,0,0,0,0,1143702,59.9,,Rev A repaired against 8.85 ns with 0.1 ns in hand; workload power 98.496 mW
r14 trial 0.25,"caba823 working tree, recovery to 0.25 ns (variant trial_m25)",final,0.492,0.000,0.152,0.057,0,0,0,0,0,0,,59.6,,hold +0.117 slow
r14 trial 0.10,"caba823 working tree, recovery to 0.10 ns (variant trial_m10)",final,0.421,0.000,0.081,0.079,0,0,0,0,0,0,1136533,59.6,,chosen depth; workload power 98.391 mW
r14 cts,caba823 (variant base),cts,0.652,0.000,0.312,0.084,0,0,0,0,,,1138884,59.7,,
r14 grt,caba823 (variant base),grt,0.293,0.000,-0.047,0.091,1,33,7,152,0,,1136489,59.6,,after recovery; global-route estimates
r14 final,"caba823 (variant base, base_eco)",final,0.421,0.000,0.081,0.079,0,0,0,0,0,0,1136533,59.6,,hold +0.178 slow; the hold ECO found no endpoint under 0.03 ns
r15 revb,2e2ab9b Rev B rounds on r14 (variant base_revb),final,0.458,0.000,0.118,0.079,0,0,0,0,,,1136537,59.6,,"one round, one cell sized up (and moved); frozen check 6 of 6"
r16 reva1,"60237fe, functional ECO on r14's Rev A (variant base_reva1)",final,0.421,0.000,0.081,0.079,0,0,0,0,,,1139322,59.7,,"release 1.1: 225 cells added, 46 removed, 0.408% touched; 4 clock leaf buffers; rounds found nothing to repair"
r16 revb1,"60237fe, functional ECO on r15's Rev B (variant base_revb1)",final,0.458,0.000,0.118,0.079,0,0,0,0,,,1139340,59.7,,"release 1.1: 226 cells added, 46 removed, 0.409% touched; 4 clock leaf buffers; rounds found nothing to repair"
r17 revb2,"spare groups on r16's Rev B1 (variant base_revb2), attempt 3",final,,,0.114,0.079,,,0,0,,0,1160541,60.8,,"release 1.2: 123 spare groups, 2,337 cells, no existing net rerouted; attempt 1 rerouted 505 existing nets"
r17 revb3,"metal-only change on Rev B2 (variant base_revb3), cones attempt 4",final,,,0.114,0.079,,,0,0,,0,1160541,60.8,,"release 1.2: 40 spares used (one a buffer for fanout), 0 base cells changed, 99 nets rerouted and one moved by the router; changed registers +1.977 setup, +0.296 hold"
r18 c1,"release 1.2 netlist, Rev C outline, 80 um channels (variant base_revc)",grt,,,0.217,,,,,,0,0,,67.2,,Rev C first layout; placed regions 69.5 to 82.6%; 64.1% at the floorplan by the die-size estimate
r18 c2,grid pairs centred (variant base_revc),grt,,,0.196,,,,,,5,,,,,route gate stopped: a VDD strap in the corridor beside IW1
r18 c9,Metal2 adjustment 0.4 (variant base_revc),final,,,0.142,0.086,,,,,0,0,1162127,69.8,,"whole sign-off failed electrical only: IW1 A_DOUT[10] 67.18 fF against 64; sign-off setup +0.059, hold +0.074"
r18 c10,floorplan check of c9's floorplan (variant trial_revc),floorplan,,,,,,,,,,,1078245,64.8,,first run of Rev C's bars: failed at 64.8% against 64%; 64.0% with the synthesis buffers removed at the floorplan
r18 c13,channels sized by their nets (variant trial_revc),grt,,,0.120,,,,,,0,,,67.3,,IW1 20 um higher; no overflow
r18 c19,"Rev C netlist, shared SRAM ties, Metal2 0.3 (variant base_revc)",final,,,0.125,0.054,,,,,0,0,1139752,68.5,,"ECO round sized one cell; sign-off setup +0.019, hold +0.058, all checks but the record passed"
r18 c20,0.2 ns kept through repair and recovery (variant base_revc),final,,,0.342,0.037,,,,,0,0,1146360,68.8,,"Rev C: sign-off setup +0.310, hold +0.040, 101.92 mW; all checks but the record passed"
r19 d1,"Rev C netlist and floorplan at 8.00 ns, pins from Rev C (variant base_revd)",grt,,,,,,,,,7,,1115025,67.0,0.390,placement set the region budgets; placed -0.063; formatter under IW1; Metal3 over at IW1 corner; gate would stop
r19 d2a,formatter registers in a region south of the band (variant d2a_revd),grt,,,,,,,,,434,,1114640,66.9,,placed -0.611; FD1 region 84.8%; dropped
r19 d2b,formatter registers in a region under IW1 by the pins (variant d2b_revd),grt,,,,,,,,,9229,,,,,placed -1.413; dropped
r19 d3,half-density block below the IW1 turn strip (variant d3_revd),grt,,,,,,,,,28,,,,,placed -0.153; dropped
r19 d4,Metal3 adjustment 0.3 (variant d4_revd),grt,,,,,,,,,5,,,,0.356,Metal2/Metal4 over at IW1 corner; placement byte-equal to d1
r19 d5a,"Metal2 0.2, Metal4 0.1 as well (variant d5a_revd)",grt,,,,,,,,,0,,,,0.457,
r19 d5b,inverse engine registers in a region (variant d5b_revd),cts,,,,,,,,,,,,,,placed -0.599; tree repair started at -23.7 ns; stopped
r19 d6,first whole Rev D layout (variant base_revd),final,,,,0.060,,,,,0,0,,,0.467,sign-off setup +0.425 hold +0.047 109.29 mW; failed electrical (IW0 B_DIN[25] 0.676 ns) and the clock report (gated lead 0.161 ns)
r19 d7,"inverse engine clock gate at the IW channel (variant d7_revd, 6 threads)",final,,,,,,,,,0,0,,,0.300,gated lead 0.414 ns
r19 d8,slew margin 35% (variant base_revd),grt,,,,,,,,,1,,,,0.375,route gate stopped: one Metal5 track over at IW1 corner
r19 d9,Metal5 adjustment 0.1 (variant base_revd),final,,,,0.068,,,,,0,0,1153904,69.3,0.295,sign-off failed electrical: IW0 B_DIN[31] 0.808 ns
r19 d10,"electrical repair after timing repair, gate on slew and load (variant base_revd)",grt,,,,,,,,,0,,,,0.251,route gate stopped: 3 slew violations at IW1 data inputs
r19 d11,buffer beside 35 SRAM inputs behind a macro (variant base_revd),final,,,,0.070,,,,,0,0,1152055,69.2,0.529,sign-off failed electrical: max_cap11702 320.2 fF on an FD0 read-data net
r19 d12,electrical repair on routed wires (variant base_revd),final,,,,,,,,,0,0,,,0.529,repair by estimate left the FD0 net at 0.282 pF; not signed off
r19 d13,smallest drivers over 0.255 pF routed sized up (variant base_revd),final,,,,0.071,,,,,0,0,1152211,69.2,0.529,electrical passed; the layout of make revd; signed off in the clean-checkout run
r20 e1,"third patch's netlist with Rev E's hooks, 24a403f (variant base_reve)",final,,,,0.058,,,,,0,0,1138872,68.4,0.155,"sign-off: 29 checks passed, setup +0.053 ns, hold +0.070 ns, 91.60 mW; failed mutants (25 of 30) and the record (no row yet); the layout of make reve"
r20 e2,"E1 again in the clean-checkout make signoff of e56659b, with the extra bench (variant base_reve)",final,,,,0.058,,,,,0,0,1138872,68.4,0.155,"SIGNOFF PASS, 30 checks: setup +0.053 ns, hold +0.070 ns, 91.60 mW, mutants 26 of 30 with the extra bench; route gate, flow and sign-off figures equal to E1"
r21 t2,"first release 2.3 patch (reset copy on the asynchronous clears) by functional ECO on Rev E, 3d78319 (variant base_reve1)",final,,,,0.058,,,,,0,0,,68.4,0.155,"sign-off: 29 checks passed, setup +0.053 ns; failed electrical (pwdata[22] met logic without its port buffer)"
r21 t3,"synchronous transfer reset, f1f8fc3 (variant base_reve1)",final,,,,0.058,,,,,0,0,,68.4,0.155,"SIGNOFF PASS, 30 checks: setup +0.053 ns, hold +0.070 ns, 91.60 mW, 0.584% touched; superseded: a presetn pulse across one edge performed writes twice (K7)"
r21 t4,"transfer kept while the master presents it, 78f0766 (variant base_reve1)",final,,,,0.058,,,,,0,0,1139550,68.4,0.155,"sign-off: 30 checks passed, setup +0.053 ns, hold +0.070 ns, 91.59 mW, 0.593% touched, mutants 27 of 30; record failed on T3's rows, which were replaced"
r21 t5,"T4 again in the clean-checkout make signoff of 29f2284 (variant base_reve1)",final,,,,0.058,,,,,0,0,1139552,68.4,0.155,"SIGNOFF PASS, 30 checks: setup +0.053 ns, hold +0.070 ns, 91.59 mW, 0.593% touched, mutants 27 of 30; final DEF byte for byte T4's, sign-off figures equal to T4's record"
r22 reva,"bridge ECO on release 1.0's Rev A, 8f4dfba (variant base_reva_bridge)",final,0.382,,,0.071,,,,,,0,1137380,59.6,,"SIGNOFF PASS: setup +0.382 ns, hold +0.071 ns, 98.24 mW, IR 0.094%"
r22 revb,"Rev B rounds on the mended Rev A, 8f4dfba (variant base_revb)",final,,,0.042,0.071,,,,,,0,1137384,59.6,,"SIGNOFF PASS: setup +0.042 ns, hold +0.071 ns, 102.12 mW, IR 0.098%"
r22 reva1,"release 1.1 ECO on the mended Rev A, 8f4dfba (variant base_reva1)",final,0.382,,,0.071,,,,,,0,1140245,59.8,,"SIGNOFF FAIL (bench, coverage, mutants, gatesim: release 1.1 testbench back-pressure run): setup +0.382 ns, hold +0.071 ns, 98.31 mW, IR 0.094%"
r22 revb1,"release 1.1 ECO on the mended Rev B, 8f4dfba (variant base_revb1)",final,,,0.042,0.071,,,,,,0,1140251,59.8,,"SIGNOFF FAIL (bench, coverage, mutants, gatesim: release 1.1 testbench back-pressure run): setup +0.042 ns, hold +0.071 ns, 102.21 mW, IR 0.098%"
r22 revb2,"spare groups on the mended Rev B1, 8f4dfba (variant base_revb2)",final,,,0.037,0.071,,,,,,0,1161624,60.9,,"SIGNOFF FAIL (bench, coverage, mutants, gatesim: release 1.1 testbench back-pressure run): setup +0.037 ns, hold +0.071 ns, 102.22 mW, IR 0.098%"
r22 revb3,"metal-only change on the mended Rev B2, 8f4dfba (variant base_revb3)",final,,,0.037,0.071,,,,,,0,1161624,60.9,,"SIGNOFF PASS: setup +0.037 ns, hold +0.071 ns, 102.23 mW, IR 0.098%"
r22 revc,"bridge ECO on release 2.0's Rev C, 8f4dfba (variant base_revc_bridge)",final,,,0.310,0.040,,,,,,0,1147222,68.9,,"SIGNOFF PASS: setup +0.310 ns, hold +0.040 ns, 101.76 mW, IR 0.108%"
r22 revd,"bridge ECO on release 2.1's Rev D, 8f4dfba (variant base_revd_bridge)",final,,,,0.074,,,,,,0,1152973,69.2,0.471,"SIGNOFF PASS: setup +0.471 ns, hold +0.074 ns, 109.13 mW, IR 0.122%"
r22 reve,"bridge ECO on release 2.2's Rev E, 8f4dfba (variant base_reve_bridge)",final,,,,0.070,,,,,,0,1139641,68.4,0.053,"SIGNOFF PASS: setup +0.053 ns, hold +0.070 ns, 91.37 mW, IR 0.099%"
r22 reve1,"bridge ECO on release 2.3's Rev E1, 8f4dfba (variant base_reve1_bridge)",final,,,,0.070,,,,,,0,1139824,68.5,0.053,"SIGNOFF PASS: setup +0.053 ns, hold +0.070 ns, 91.37 mW, IR 0.099%"
r23 reva,"bridge ECO on release 1.0's Rev A, c934a5b (variant base_reva_bridge)",final,0.382,,,0.071,,,,,,0,1137538,59.6,,"SIGNOFF PASS: setup +0.382 ns, hold +0.071 ns, 98.25 mW, IR 0.094%"
r23 revb,"Rev B rounds on the mended Rev A, c934a5b (variant base_revb)",final,,,0.042,0.071,,,,,,0,1137542,59.6,,"SIGNOFF PASS: setup +0.042 ns, hold +0.071 ns, 102.12 mW, IR 0.098%"
r23 reva1,"release 1.1 ECO on the mended Rev A, c934a5b (variant base_reva1)",final,0.382,,,0.071,,,,,,0,1140343,59.8,,"SIGNOFF PASS: setup +0.382 ns, hold +0.071 ns, 98.31 mW, IR 0.094%"
r23 revb1,"release 1.1 ECO on the mended Rev B, c934a5b (variant base_revb1)",final,,,0.042,0.071,,,,,,0,1140347,59.8,,"SIGNOFF PASS: setup +0.042 ns, hold +0.071 ns, 102.21 mW, IR 0.098%"
r23 revb2,"spare groups on the mended Rev B1, c934a5b (variant base_revb2)",final,,,0.037,0.071,,,,,,0,1161548,60.9,,"SIGNOFF PASS: setup +0.037 ns, hold +0.071 ns, 102.22 mW, IR 0.098%"
r23 revb3,"metal-only change on the mended Rev B2, c934a5b (variant base_revb3)",final,,,0.037,0.071,,,,,,0,1161548,60.9,,"SIGNOFF PASS: setup +0.037 ns, hold +0.071 ns, 102.22 mW, IR 0.098%"
r23 revc,"bridge ECO on release 2.0's Rev C, c934a5b (variant base_revc_bridge)",final,,,0.310,0.040,,,,,,0,1147339,68.9,,"SIGNOFF PASS: setup +0.310 ns, hold +0.040 ns, 101.76 mW, IR 0.108%"
r23 revd,"bridge ECO on release 2.1's Rev D, c934a5b (variant base_revd_bridge)",final,,,,0.074,,,,,,0,1153156,69.3,0.471,"SIGNOFF PASS: setup +0.471 ns, hold +0.074 ns, 109.13 mW, IR 0.122%"
r23 reve,"bridge ECO on release 2.2's Rev E, c934a5b (variant base_reve_bridge)",final,,,,0.070,,,,,,0,1139801,68.5,0.053,"SIGNOFF PASS: setup +0.053 ns, hold +0.070 ns, 91.38 mW, IR 0.099%"
r23 reve1,"bridge ECO on release 2.3's Rev E1, c934a5b (variant base_reve1_bridge)",final,,,,0.070,,,,,,0,1140027,68.5,0.053,"SIGNOFF PASS: setup +0.053 ns, hold +0.070 ns, 91.38 mW, IR 0.099%"
