Rev B1 sign-off at 8.51 ns
==========================

Rev B1 is Rev B's signed-off routed layout with the back-pressure monitor of release 1.1 added by the same functional ECO as Rev A1 (``make revb1``, runs/r16_release_1.1_eco.rst), at 8.51 ns. In the ``make signoff`` of a clean checkout of 60237fe the ECO made the same netlist patch as on Rev A, with 36 repair buffers. The timing rounds found nothing to repair, and the layout was byte for byte that of the development run::

    Rev B1 patch setup +0.118 (0 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
    final     setup +0.118 (0 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)

The whole sign-off of ``signoff/channelizer_revb1.toml`` gave SIGNOFF PASS. The frozen check compared the layout with Rev B's final DEF, with the same 26 allowed clock-tree changes. It counted 226 cells added, 0 resized, 0 moved and 46 removed, 0.408% of the 66,644 placed cells against 1%. Rev B's one resized NOR2 is untouched.

=============================  ==========  ==========
figure                         Rev B       Rev B1
=============================  ==========  ==========
period (ns)                    8.51        8.51
setup, slow                    +0.042      +0.042
hold, slow                     +0.227      +0.227
hold, fast                     +0.071      +0.071
power, workload (mW)           102.271     102.367
IR drop, worst rail            0.098%      0.098%
clock skew at port registers   0.099 ns    0.098 ns
logic cells (sign-off)         55,306      55,307
placed cells                   66,464      66,644
cells touched against Rev B                272 (0.408%)
=============================  ==========  ==========

Setup at 8.51 ns stays +0.042 ns: the monitor's paths are far from the margin, and no path of Rev B gained a load. The largest clock-pin slew is again the stall flip-flop's, 0.114 ns at typical against 0.150 ns. The lock check reads N/A in the clean checkout, which has no copy of the locked limits beside it to compare with, and its line is left out below; it passed in the development tree.

Report lines
------------

::

    signoff 1.6d: channelizer-revb1 (block, ihp-sg13g2); logs in build/signoff/channelizer-revb1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 62 s
            note: unread inputs that are listed: 2
    PASS  placement    3 of 3 items passed, 64 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  corners      12 of 12 items passed, 175 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 180 s
    PASS  crossings    8 of 8 items passed, 196 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 219 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  clocks       16 of 16 items passed, 281 s
    PASS  constrained  19 of 19 items passed, 296 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 320 s
            note: survivor 17 (all): ../build/release_1.1/rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): ../build/release_1.1/rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 29 (all): ../build/release_1.1/rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): ../build/release_1.1/rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  frozen       6 of 6 items passed, 331 s
            note: clock_tree: frozen.except allows 26 changes
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  power        4 of 4 items passed, 474 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 573 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 648 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 723 of 32029 compare points rest on 20000 random cycles (u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10], u_fwd_fft.u_twiddle1.g_table.result[11] and 720 more)
    PASS  ir           2 of 2 items passed, 710 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 901 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 933 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer-revb1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
