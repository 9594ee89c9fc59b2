Rev B2 sign-off at 8.51 ns
==========================

Rev B2 is Rev B1's signed-off routed layout with the spare groups of release 1.2 added in its filler space (``make revb2``, runs/r17_release_1.2_spares_metal.rst), at 8.51 ns. In the ``make signoff`` of a clean checkout of bc6608d the stage placed the same 123 groups as the development run, 2,337 cells with 21,201 um2, and the layout was byte for byte that of the development run::

    groups placed: 123 (grid 106, u_output_formatter 6, u_carrier_scheduler 4, u_config_regs 5, u_apb_bridge 2), 2337 cells, 21201.3 um2
    fillers taken out: 6626
    after the spares: setup +0.114 slow, hold +0.178 slow, +0.079 fast

The whole sign-off of ``signoff/channelizer_revb2.toml`` gave SIGNOFF PASS. The frozen check compared the netlist, placement, clock tree, ports, pins, pin order and outline with Rev B1's final DEF, and allowed the 2,214 changes that ``spare_*`` names. It counts 2,214 cells added: the sign-off leaves the 123 antenna diodes out of its count, where our change list counts all 2,337. That is 3.21% of the 68,981 placed cells against the goal of 4.5% (3.51% of Rev B1's 66,644 standard cells by our count). The sign-off counted 246 nets rerouted, the tie nets, and our change list found no existing net with new wires. Equivalence holds Rev B2 to the release 1.1 netlist and RTL.

=============================  ==========  ==========
figure                         Rev B1      Rev B2
=============================  ==========  ==========
period (ns)                    8.51        8.51
setup, slow                    +0.042      +0.037
hold, slow                     +0.227      +0.227
hold, fast                     +0.071      +0.071
power, workload (mW)           102.367     102.378
IR drop, worst rail            0.098%      0.098%
clock skew at port registers   0.098 ns    0.098 ns
largest clock slew (sign-off)  117.6 ps    118.5 ps
logic cells (sign-off)         55,307      55,307
placed cells                   66,644      68,981
utilization, ours              59.7%       60.8%
utilization, sign-off's        72.8%       73.6%
=============================  ==========  ==========

Setup at 8.51 ns lost 5 ps and the largest clock slew 0.8 ps: the spare cells and their tie wires sit beside existing wires, whose extracted capacitance rises a little, although no existing wire moved. The routed floorplan and scan check of the same run measured 60.8% against 62% and the chain lengths of Rev B1 (1,374, 1,374, 1,373, 1,373, 1,395, 1,373, 1,373 and 94), and the scan shift passed through all 8 chains. The lock check reads N/A in the clean checkout, which has no copy of the locked limits beside it to compare with, and its line is left out below.

Report lines
------------

::

    signoff 1.6d: channelizer-revb2 (block, ihp-sg13g2); logs in build/signoff/channelizer-revb2
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 75 s
            note: unread inputs that are listed: 2
    PASS  placement    3 of 3 items passed, 85 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   19 of 19 items passed, 175 s
    PASS  corners      12 of 12 items passed, 184 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 191 s
    PASS  crossings    8 of 8 items passed, 195 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 237 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 297 s
            note: survivor 17 (all): ../build/release_1.1/rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): ../build/release_1.1/rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 29 (all): ../build/release_1.1/rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): ../build/release_1.1/rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  exceptions   3 of 3 items passed, 335 s
    PASS  clocks       16 of 16 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 340 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  gatesim      24 of 24 items passed, 390 s
    PASS  frozen       8 of 8 items passed, 428 s
            note: netlist: frozen.except allows 2214 changes
    PASS  power        4 of 4 items passed, 550 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 647 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 720 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 723 of 32029 compare points rest on 20000 random cycles (u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10], u_fwd_fft.u_twiddle1.g_table.result[11] and 720 more)
    PASS  ir           2 of 2 items passed, 785 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 984 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1016 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer-revb2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
