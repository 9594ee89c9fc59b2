Rev A sign-off: make signoff from a clean checkout
==================================================

``make signoff`` ran from a clean checkout of commit 6c86e59, the RTL with the second review's fixes (R13): synthesis, the layout to GDS, the hold ECO (no endpoint under its margin, so no change), the whole sign-off at 8.85 ns, then the Rev B round and its sign-off, the project's own checks and the hand-off views. The Rev A part took about 32 minutes on 8 threads, 25 of them in sign-off, whose LVS (22 minutes) and DRC (25 minutes) ran side by side.

Sign-off gave SIGNOFF PASS. The kit's extra DRC decks were left out (``[decks] extra_rules = false``, as a release run leaves them out above 10,000 cells), and density was not checked. In an earlier run on R7 the extra decks that finished (latch-up and four others) found nothing, and the largest had not finished after two hours and was stopped.

The test vectors of the overload run were strengthened after this run (acb974c, light blocks of 200 points in place of 160). The bench, coverage, mutant and gate-level checks were run again on that commit with ``--only`` and passed. Nothing else changed.

The previous Rev A sign-off, of commit 68aa5f3 before the RTL change, also gave SIGNOFF PASS (setup +1.077 ns, hold +0.047 ns at fast).

Report lines
------------

::

    signoff 1.6d: channelizer (block, ihp-sg13g2); logs in /var/cache/chn-build-s2/signoff/channelizer
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  structure    7 of 7 items passed, 91 s
            note: unread inputs that are listed: 2
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 257 s
    PASS  electrical   19 of 19 items passed, 259 s
    PASS  crossings    8 of 8 items passed, 261 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  corners      12 of 12 items passed, 277 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 282 s
    PASS  macros       11 of 11 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 323 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 397 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 17 (all): rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 28 (all): rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  clocks       16 of 16 items passed, 447 s
    PASS  constrained  19 of 19 items passed, 447 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  power        4 of 4 items passed, 672 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 862 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 914 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 722 of 31963 compare points rest on 20000 random cycles (u_fwd_fft.u_stage4.feedback_data[14], u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10] and 719 more)
    PASS  ir           2 of 2 items passed, 1001 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 1326 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1478 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_forward_points_per_512_cycles=512 bench_inverse_points_per_512_cycles=200 bench_cycles=8803 synth_cells=57532 die_area_um2=2.9344e+06 core_area_um2=2.8289e+06 cell_area_um2=1.1416e+06 wire_length_um=2.7854e+06 power_mw=98.422 period_ns=8.85 setup_slack_ns=0.94119 hold_slack_ns=0.057205 timed_endpoints=59147 exceptions=17 excepted_endpoints=24126 max_delays_ns=73.85
    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
