Rev A sign-off: make signoff from a clean checkout
==================================================

``make signoff`` ran from a clean checkout of commit 8035c1e (layouts R14 and R15): synthesis at 8.51 ns, the Rev A layout to GDS at 8.85 ns with power recovery to 0.1 ns, the hold ECO (no endpoint under its margin, so no change), the whole sign-off at 8.85 ns, then the Rev B rounds and their sign-off, the project's own checks and the hand-off views of both revisions. The make signoff of a1aee14, before the last change to the Rev B script, gave the same figures to the last digit. The whole ``make signoff`` took 43 minutes and the Rev A sign-off 15 of them, most of it in LVS and DRC, which ran side by side.

Sign-off gave SIGNOFF PASS, with setup +0.382 ns at slow and hold +0.227 ns at slow and +0.071 ns at fast. The flow had read +0.421 ns of setup for the same layout, so the gap between the flow's extraction and the sign-off's was 0.039 ns, against 0.08 ns on R13. The kit's extra DRC decks were left out (``[decks] extra_rules = false``, as a release run leaves them out above 10,000 cells), and density was not checked. In an earlier run on R7 the extra decks that finished (latch-up and four others) found nothing, and the largest had not finished after two hours and was stopped.

``--record`` wrote the run's figures to runs/signoff.csv, so the record check had nothing to compare. The try run before it, on the same layout, failed only that check, because setup had moved from R13's +0.941 ns to +0.382 ns with the recovery.

=============================  ==========  ==========
figure                         R13         R14
=============================  ==========  ==========
setup at 8.85 ns, slow         +0.941      +0.382
hold, slow                     +0.220      +0.227
hold, fast                     +0.057      +0.071
power, workload (mW)           98.4        98.391
IR drop, worst rail            0.104%      0.094%
standard-cell area (um2)       1,141,617   1,136,533
placed cells                   66,697      66,464
=============================  ==========  ==========

The release run of the sign-off (``signoff run signoff/channelizer.toml --release``) on the same layout and records gave SIGNOFF PASS, with the record check 18 of 18 against the figures above. It left out the extra DRC decks and density as the whole run did.

Report lines
------------

::

    signoff 1.6d: channelizer (block, ihp-sg13g2); logs in build/signoff/channelizer
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  structure    7 of 7 items passed, 52 s
            note: unread inputs that are listed: 2
    PASS  grid         7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  crossings    8 of 8 items passed, 146 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   19 of 19 items passed, 158 s
    PASS  corners      12 of 12 items passed, 162 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 163 s
    PASS  macros       11 of 11 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 185 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 268 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  sdc          21 of 21 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 295 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 17 (all): rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 28 (all): rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  gatesim      24 of 24 items passed, 323 s
    PASS  power        4 of 4 items passed, 508 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 533 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 589 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 721 of 31963 compare points rest on 20000 random cycles (u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10], u_fwd_fft.u_twiddle1.g_table.result[11] and 718 more)
    PASS  ir           2 of 2 items passed, 717 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 876 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 888 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
