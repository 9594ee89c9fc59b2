Rev E1 sign-off at 8.00 ns
==========================

Rev E1 is Rev E's signed-off layout with the fourth patch (release 2.3: the register bridge's transfer logic reset from a copy of ``presetn`` synchronized to ``pclk``) laid in by a functional ECO (``make reve1``, runs/r21_reve1_eco.rst). In the ``make signoff`` of a clean checkout of 29f2284, Rev E1's final DEF was byte for byte that of the development layout T4, and its sign-off figures equal the recorded ones (runs/signoff.csv).

The whole sign-off of ``signoff/channelizer_reve1.toml`` gave SIGNOFF PASS with 30 checks passed. Its frozen table held ports, clock tree, pin shapes, pin order, outline and the TopMetal1 layer to Rev E's final DEF, with the bridge's three new flip-flops and their leaf buffers as the only exceptions (5 clock-tree changes allowed and used), and the goals hold the touched share to 1% besides Rev E's period, die and power. Equivalence holds the layout to the release 2.3 netlist, and the RTL check holds that netlist to the patched RTL on the release 1.2 testbench. The crossing check found the two ``presetn`` reset crossings into the APB reset synchronizer and no crossing without an entry.

=============================  ==============  ==============
figure                         Rev E1          Rev E
=============================  ==============  ==============
period (ns)                    8.00            8.00
setup, slow                    +0.053          +0.053
hold, slow                     +0.204          +0.204
hold, fast                     +0.070          +0.070
power, workload (mW)           91.59           91.60
IR drop, worst rail            0.100%          0.100%
logic cells (sign-off)         51,782          51,644
placed cells                   64,787          64,737
cells added / removed          217 / 167       -
touched share (goal 1%)        0.593%          -
utilization, sign-off's        79.7%           79.7%
coverage, lines / branches     99.65% /        100% / 99.6%
                               99.63%
mutants, all / control         27 of 30,       26 of 30,
                               19 of 20        20 of 20
=============================  ==============  ==============

The worst setup path is Rev E's, the inverse engine's multiply (``u_inverse_engine.cos0[2]`` to ``u_multiplier0.re_cos_low[26]``), and the worst hold Rev E's too. The bridge's new paths, from ``u_transfer_reset`` into the transfer logic's synchronous reset and the decode, are timed as ``pclk`` data paths; their own slack was not read out. The ``pclk`` port registers spread by 0.007 ns at slow, the ``clk`` port registers by 0.120 ns, and the largest clock-pin slew is 62.6 ps at typical. The mutant check counts the locked testbench and release 2.2's extra bench; by the locked testbench alone it caught 26 of 30 and 19 of 20, which a release run counts (runs/mutants.rst).

The project's own checks on Rev E1 passed in the same run: scan shift through all 8 chains (chain 7 on ``pclk`` with 97 flip-flops), the four-state check of the routed netlist with ``ID`` 0x43484E02, the floorplan and scan check of the routed layout (68.4% against 70%), utilization, the bridge's reset check (release 2.3's bridge passes, release 2.2's fails with 62 faults in 6 cases) and the hand-off views at 8.00 ns with their checks (runs/handoff.rst).

Report lines
------------

::

    SIGNOFF PASS channelizer-reve1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  frozen       7 of 7 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  goals        7 of 7 items passed, 0 s

The sign-off's release run (``signoff run --release``) on the clean checkout's layout, after its ``make signoff``, gave SIGNOFF PASS with 31 checks passed, the record 19 of 19 and 26 of 30 and 19 of 20 mutants by the locked testbench alone (survivors 17, 22, 24 and 29, and 91 in control logic)::

    PASS  mutants      2 of 2 items passed, 263 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channelizer-reve1: 31 passed; not applicable: rebuilt, levels, faults
