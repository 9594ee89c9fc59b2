Rev E sign-off at 8.00 ns
=========================

Rev E is the third patch's design (release 2.2: clock gates on 70 register banks that load rarely, stage 4's delay line as an addressed line) synthesized on its own and laid out at 8.00 ns in Rev C's floorplan, with Rev C's pins (``make reve``, runs/r20_reve_layout.rst). In the ``make signoff`` of a clean checkout of e56659b, the route gate, the flow's final slack and the sign-off's figures were those of the development layout E1 to the last digit.

The whole sign-off of ``signoff/channelizer_reve.toml`` gave SIGNOFF PASS with 30 checks passed. Its frozen table held ports, pin shapes, pin order, outline and the TopMetal1 layer to Rev C's final DEF and passed with no exception; every other layer is new. The goals hold the period to 8.00 ns, the die to the locked bound and the workload power to 101.9 mW. Equivalence holds the layout to the Rev E netlist, and the RTL check holds that netlist to the patched RTL on the release 1.2 testbench. The mutant check counts the locked testbench and the project's extra bench (the same testbench with the gate checks and the gate-clock check bound in): 26 of 30 and 20 of 20 (runs/mutants.rst).

=============================  ==============  ==============  ==============
figure                         Rev E           Rev D           Rev C
=============================  ==============  ==============  ==============
die (um²)                      2,686,731       2,686,731       2,686,731
period (ns)                    8.00            8.00            8.51
setup, slow                    +0.053            +0.471          +0.310
hold, slow                     +0.204            +0.221          +0.145
hold, fast                     +0.070            +0.074          +0.040
power, workload (mW)           91.60             109.36          101.92
IR drop, worst rail            0.100%          0.122%          0.108%
logic cells (sign-off)         51,644            54,268          54,268
registers (sign-off)           9,734
placed cells                   64,737            66,401
cell area (um²)                1,138,872       1,152,211       1,146,360
utilization, ours (sign-off)   68.4% (79.7%)   69.2% (80.2%)   68.8% (79.9%)
wire length (mm)               2,806             2,859           2,732
=============================  ==============  ==============  ==============

The worst setup path at slow is the inverse engine's multiply, ``u_inverse_engine.cos0[2]`` to ``u_multiplier0.re_cos_low[26]`` (+0.053 ns), which the flow read at +0.155 ns; in Rev D the same unit kept +0.49 ns. Repair at global routing ended at +0.165 ns on it against its 0.2 ns margin. The worst hold is ``u_inverse_engine.write_addr0[7]`` into IW0's ``B_ADDR[7]`` at fast (+0.070 ns). The clock tree reaches 9,752 clock pins; the port registers of ``clk`` spread by 0.120 ns at slow (mean arrival 1.57 ns), and the largest clock-pin slew is 62.6 ps at typical. The worst load is 280.5 fF on a 300 fF limit and the worst slew 0.257 ns at an SRAM data input (limit 0.595 ns). Power is 16.2% under Rev D's at the same period and 10.1% under Rev C's 101.9 mW at 8.51 ns; runs/power_breakdown.txt gives it by group, unit and bank beside Rev C's and Rev D's.

The project's own checks on Rev E passed in the same run: scan shift through all 8 chains (1,378, six of 1,377, and 94 on ``pclk``), the four-state check of the routed netlist with ``ID`` 0x43484E02, the floorplan and scan check at the floorplan (62.4%), placed (65.9%) and routed (68.4%) against the bars of 64% and 70%, utilization against 70%, the clock report (9,640 ``clk`` registers with a skew of 0.216 ns at slow, the SRAM leads inside their windows, the largest clock-pin slew 0.064 ns at typical), the gate checks (13 of 13 runs, every port record equal to release 1.2's; runs/gate_checks.rst) and the hand-off views at 8.00 ns with their checks (runs/handoff.rst).

Report lines
------------

::

    signoff 1.6d: channelizer-reve (block, ihp-sg13g2); logs in build/signoff/channelizer-reve
    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        39 of 39 items passed, 275 s
    PASS  frozen       5 of 5 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  lvs          11 of 11 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1633 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS channelizer-reve: 30 passed; not applicable: rebuilt, levels, faults, record

Release run
-----------

The sign-off's release run (``signoff run signoff/channelizer_reve.toml --release``, in its own folder ``build/release_reve`` of the clean checkout, on the layout of that run) gave SIGNOFF FAIL with 30 checks passed, the record 18 of 18, and the mutant bar failed (1,671 s). A release counts the design's own testbench alone, not the extra bench, and holds mutants to 85%: the locked testbench caught 25 of 30, mutant 17 among the survivors. Every other figure equals the whole run's (setup +0.053 ns, hold +0.070 ns, 91.60 mW). The miss stands in ``signoff/pending`` as ``release-2.2:mutants-at-release``::

    signoff 1.6d: channelizer-reve (block, ihp-sg13g2); logs in build/release_reve
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 258 s
    FAIL  mutants      1 of 2 items passed, 444 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see build/release_reve/mutants/mutants.csv
    PASS  frozen       5 of 5 items passed, 505 s
    PASS  power        4 of 4 items passed, 801 s
    PASS  rtl          7 of 7 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1653 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL channelizer-reve (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
