Rev B sign-off at 8.51 ns
=========================

Rev B is Rev A's routed layout (R14, after its hold ECO) with the Rev B rounds of ``make revb`` on it, at 8.51 ns. In the ``make signoff`` of a clean checkout of 8035c1e one round sized up one cell, ``_060029_`` (a NOR2 on the path into ``coef_sum[16]`` of the first twiddle table, drive 1 to 2), which the legalizer moved by one row, and six nets were rerouted (runs/r15_revb_rounds.rst)::

    Rev B: Rev A     setup +0.081 (2 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
    Rev B: round 1   setup +0.118 (0 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
    Rev B: final     setup +0.118 (0 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
    Rev B: 2 of 66464 standard cells touched (0.00%)

The whole sign-off of the Rev B configuration (``signoff/channelizer_revb.toml``) gave SIGNOFF PASS. The frozen check compared the layout with Rev A's final DEF and kept ports, logic, clock tree, pins, pin order and outline. It counted 0 cells added, 1 resized, 1 moved, 0 removed and 4 nets rerouted, so the touched-cell goal read 0.003% of 66,464 placed cells against 5%. ``scripts/eco_diff.py`` found the macros and the grid's shapes unchanged.

=============================  ==========  ==========
figure                         Rev A       Rev B
=============================  ==========  ==========
period (ns)                    8.85        8.51
setup, slow                    +0.382      +0.042
hold, slow                     +0.227      +0.227
hold, fast                     +0.071      +0.071
power, workload (mW)           98.391      102.271
IR drop, worst rail            0.094%      0.098%
cells touched against Rev A                2 of 66,464
=============================  ==========  ==========

Setup at 8.51 ns is +0.042 ns by the sign-off's extraction, against +0.118 ns in the flow, so the rounds' 0.1 ns margin covered the 0.076 ns gap with 0.024 ns to spare. Before the rounds the flow read +0.081 ns for the same endpoints, which the sign-off would have read at about +0.005 ns.

Until this run Rev B was not signed off: the round changed no cell on R13, and the frozen check refused a start equal to the final layout. The two ``tool:`` rows that stood for it in signoff/pending are gone, since the check now judges a real change.

The release run of the sign-off (``signoff run signoff/channelizer_revb.toml --release``) on the same layout and records gave SIGNOFF PASS, 31 checks passed and the record check 19 of 19.

Report lines
------------

::

    signoff 1.6d: channelizer-revb (block, ihp-sg13g2); logs in build/signoff/channelizer-revb
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 59 s
            note: unread inputs that are listed: 2
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 167 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  macros       11 of 11 items passed, 200 s
    PASS  corners      12 of 12 items passed, 205 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 216 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 300 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 17 (all): rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 28 (all): rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  constrained  19 of 19 items passed, 326 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  sdc          21 of 21 items passed, 333 s
    PASS  frozen       6 of 6 items passed, 397 s
    PASS  power        4 of 4 items passed, 400 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 614 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 677 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 721 of 31963 compare points rest on 20000 random cycles (u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10], u_fwd_fft.u_twiddle1.g_table.result[11] and 718 more)
    PASS  ir           2 of 2 items passed, 695 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 954 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 973 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer-revb: 30 passed; not applicable: rebuilt, levels, faults, record
