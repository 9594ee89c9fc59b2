Rev A sign-off: make signoff from a clean checkout
==================================================

``make signoff`` ran once from a clean checkout of commit 68aa5f3: synthesis, the layout
to GDS (R12, bit-identical DEF to the working copy's), the hold ECO (one delay cell), the
whole sign-off at 8.85 ns, then the project's own checks and the hand-off views. It took
about 41 minutes on 8 threads, 33 of them in sign-off, whose LVS (32 minutes) and DRC (33
minutes) ran side by side.

Sign-off gave SIGNOFF PASS. The kit's extra DRC decks were left out (``[decks]
extra_rules = false``, as a release run leaves them out above 10,000 cells), and density
was not checked. In the earlier run on R7 the extra decks that finished (latch-up and four
others) found nothing; the largest had not finished after two hours and was stopped.

Report lines
------------

::

    signoff 1.6d: channelizer (block, ihp-sg13g2); logs in /var/cache/chn-clean/signoff/channelizer
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  structure    7 of 7 items passed, 127 s
            note: unread inputs that are listed: 2
    PASS  antenna      1 of 1 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  crossings    8 of 8 items passed, 291 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  corners      12 of 12 items passed, 345 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 357 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 399 s
            note: survivor 17 (all): rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): rtl/carrier_scheduler.v:102: u_carrier_scheduler.entry_valid is never reset
            note: survivor 28 (all): rtl/carrier_scheduler.v:160: u_carrier_scheduler.entry_enable is never reset
            note: survivor 31 (all): rtl/twiddle_multiplier.v:35: u_inverse_engine.u_multiplier0.pass is never reset
            note: survivor 108 (control): rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  gatesim      24 of 24 items passed, 525 s
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  constrained  19 of 19 items passed, 552 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 552 s
    PASS  power        4 of 4 items passed, 837 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 1071 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 1163 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 722 of 31927 compare points rest on 20000 random cycles (u_fwd_fft.u_stage8.feedback_data[13], u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10] and 719 more)
    PASS  ir           2 of 2 items passed, 1317 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 1926 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1979 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_forward_points_per_512_cycles=512 bench_inverse_points_per_512_cycles=200 bench_cycles=8803 synth_cells=57333 die_area_um2=2.9344e+06 core_area_um2=2.8289e+06 cell_area_um2=1.1408e+06 wire_length_um=2.8321e+06 power_mw=98.07 period_ns=8.85 setup_slack_ns=1.0766 hold_slack_ns=0.047311 timed_endpoints=59141 exceptions=17 excepted_endpoints=24168 max_delays_ns=73.85
    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FLOW_VARIANT=base_eco scripts/scan_shift_sim.sh build/scan
    layout: /work/main-clean/build/flow/results/ihp-sg13g2/channelizer/base_eco/6_final.def
    cp: cannot stat '/work/main-clean/build/flow/logs/ihp-sg13g2/channelizer/base_eco/3_1_place_gp_skip_io.log': No such file or directory

Own checks
----------

=======================================  ====================================================
check                                    result
=======================================  ====================================================
four-state reset check, final netlist    pass: 3000 clk cycles, no unknown control output
floorplan and scan check, placed DEF     pass: 58.5% after placement, 8 chains
utilization of the signed-off layout     59.8% by the plan's definition, 72.9% by sign-off's
hand-off views                           pass: 160 pins on their edges, arcs at three corners
scan shift through all chains            failed to start: the script looked for the chain
                                         report in the ECO variant's logs
=======================================  ====================================================

The scan shift's failure was in the make target, not the layout: the ECO variant has no
placement logs, so the chain lengths were not found. The target now passes the base
variant's stitching log. Rerun on the same signed-off layout, all 8 chains passed::

    chain lengths: 1373 1372 1372 1372 1372 1372 1372 90
    chain 7: length 90, 346 shifts, pass
    scan shift: all 8 chains pass

Not checked here: the kit's extra DRC decks and metal density, the insides of the SRAMs
(black boxes in DRC and LVS), and Rev B at 8.51 ns.
