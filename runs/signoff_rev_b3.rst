Rev B3 sign-off at 8.51 ns
==========================

Rev B3 is Rev B2's signed-off routed layout with ``STALL_COUNT`` and the new ``ID`` of release 1.2 made in metal only (``make revb3``, runs/r17_release_1.2_spares_metal.rst), at 8.51 ns. In the ``make signoff`` of a clean checkout of bc6608d the stage found the same 12 changed registers and cones as the development run, rewired the same 39 spare gates and one spare buffer, and its layout was byte for byte that of the development run::

    base cells unchanged: 244618
    changed registers: setup +1.977 slow, hold +0.296
    whole layout: setup +0.114 slow, hold +0.178 slow, +0.079 fast

The whole sign-off of ``signoff/channelizer_revb3.toml`` gave SIGNOFF PASS. The frozen check held the base layers (every cell, fill included, with its master and place), the clock tree, ports, pins, pin order and outline to Rev B2's final DEF, and the TopMetal1 and TopVia1 shapes as layers, with no exception. It counted no cell added, resized, moved or removed, and 100 nets rerouted, as our change list does: the 40 new nets and 60 existing ones, of which 59 gained or lost a pin and one was moved by the router. Equivalence holds Rev B3 to the doubly patched netlist, and the RTL check to the doubly patched RTL, on the release 1.2 testbench.

=============================  ==========  ==========
figure                         Rev B2      Rev B3
=============================  ==========  ==========
period (ns)                    8.51        8.51
setup, slow                    +0.037      +0.037
hold, slow                     +0.227      +0.227
hold, fast                     +0.071      +0.071
power, workload (mW)           102.378     102.382
IR drop, worst rail            0.098%      0.098%
clock skew at port registers   0.098 ns    0.098 ns
logic cells (sign-off)         55,307      55,424
placed cells                   68,981      68,981
spares used, left              0, 1,968    40, 1,928
=============================  ==========  ==========

The logic-cell count is that of the doubly patched netlist, which the sign-off reads for its size check; the layout's cells are Rev B2's. The new paths into the read-data registers keep about 2 ns of setup in the flow's timing, and the worst setup and hold slacks are Rev B2's. The scan chains and the routed floorplan and scan check are Rev B2's, and both passed again in the same run. The lock check reads N/A in the clean checkout and is left out below.

Report lines
------------

::

    signoff 1.6d: channelizer-revb3 (block, ihp-sg13g2); logs in build/signoff/channelizer-revb3
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 81 s
            note: unread inputs that are listed: 2
    PASS  placement    3 of 3 items passed, 91 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  corners      12 of 12 items passed, 200 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    8 of 8 items passed, 201 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  slack        39 of 39 items passed, 202 s
    PASS  macros       11 of 11 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 240 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  mutants      2 of 2 items passed, 312 s
            note: survivor 17 (all): ../build/release_1.2/rtl/clock_gate.v:9: u_inverse_engine.u_clock_gate.enable stuck at 1 at pin GATE of u_inverse_engine.u_clock_gate.u_cell
            note: survivor 22 (all): ../build/release_1.2/rtl/carrier_scheduler.v:111: u_carrier_scheduler.entry_valid is never reset
            note: survivor 29 (all): ../build/release_1.2/rtl/carrier_scheduler.v:169: u_carrier_scheduler.entry_enable is never reset
            note: survivor 108 (control): ../build/release_1.2/rtl/inverse_engine.v:213: 'work_active[~grant_slot] ? ~grant_slot : grant_slot' inverted, in the logic of u_inverse_engine.older
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 314 s
    PASS  constrained  19 of 19 items passed, 314 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  gatesim      24 of 24 items passed, 377 s
    PASS  frozen       8 of 8 items passed, 386 s
    PASS  power        4 of 4 items passed, 532 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 635 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 709 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 723 of 32029 compare points rest on 20000 random cycles (u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10], u_fwd_fft.u_twiddle1.g_table.result[11] and 720 more)
    PASS  ir           2 of 2 items passed, 768 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 252 points of power.sources
    PASS  lvs          11 of 11 items passed, 975 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1011 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer-revb3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
