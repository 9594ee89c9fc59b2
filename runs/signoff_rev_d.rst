Rev D sign-off at 8.00 ns
=========================

Rev D is Rev C's netlist laid out afresh at 8.00 ns in Rev C's floorplan, with Rev C's pins (``make revd``, runs/r19_revd_layout.rst). In the ``make signoff`` of a clean checkout of cf6449d, Rev C's netlist, Rev D's placement and Rev D's final DEF were byte for byte those of the development run D13.

The whole sign-off of ``signoff/channelizer_revd.toml`` gave SIGNOFF PASS with 30 checks passed. Its frozen table held ports, pin shapes, pin order, outline and the TopMetal1 layer to Rev C's final DEF, and passed with no exception; every other layer is new (5,076 cells added and 5,094 removed against Rev C by the sign-off's count, which the table does not hold). The goals hold the period to 8.00 ns and the die to the locked bound. Equivalence holds the layout to the Rev C netlist, and the RTL check holds that netlist to the doubly patched RTL on the release 1.2 testbench.

=============================  ==============  ==============
figure                         Rev D           Rev C
=============================  ==============  ==============
die (um²)                      2,686,731       2,686,731
period (ns)                    8.00            8.51
setup, slow                    +0.471          +0.310
hold, slow                     +0.221          +0.145
hold, fast                     +0.074          +0.040
power, workload (mW)           109.36          101.92
IR drop, worst rail            0.122%          0.108%
clock skew at port registers   0.113 ns        0.118 ns
clock-pin slew, typical        0.060 ns        0.059 ns
logic cells (sign-off)         54,268          54,268
placed cells                   66,401
cell area (um²)                1,152,211       1,146,360
utilization, ours (sign-off)   69.2% (80.2%)   68.8% (79.9%)
wire length (mm)               2,859           2,732
=============================  ==============  ==============

The worst setup path at slow is the OVB read, ``u_overlap_buffer.u_ovb.u_macro`` to ``ob_data[0]``, which has nothing to size and meets 8.00 ns with +0.471 ns on the SRAM clock lead of 0.57 ns, as the plan foresaw. Next come the inverse engine's multiplier (``u_multiplier1.im_sin_high[25]``, +0.492 ns) and the third twiddle table (``u_twiddle3`` ``result[15]``), the paths that set the clock in synthesis, which repair brought past the 0.2 ns margin at 8.00 ns with no power recovery. The worst hold is ``u_bin_store.write_data[11]`` into BS3 at fast (+0.074 ns). Power is 7.3% over Rev C's, of which 6.4% is the shorter period of the same workload; the rest is the larger cells that repair at 8.00 ns left in place.

The project's own checks on Rev D passed in the same run: scan shift through all 8 chains (1,377 1,377 1,377 1,376 1,376 1,376 1,376 94), the four-state check of the routed netlist with ``ID`` 0x43484E02, the floorplan and scan check at the floorplan (63.6%), placed (67.0%) and routed (69.2%) against the bars of 64% and 70%, utilization against 70%, the clock report (SRAM leads inside their windows) and the hand-off views at 8.00 ns with their checks (runs/handoff.rst).

Report lines
------------

::

    signoff 1.6d: channelizer-revd (block, ihp-sg13g2); logs in build/signoff/channelizer-revd
    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        39 of 39 items passed, 220 s
    PASS  frozen       5 of 5 items passed, 373 s
    PASS  power        4 of 4 items passed, 640 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  lvs          11 of 11 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1072 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS channelizer-revd: 30 passed; not applicable: rebuilt, levels, faults, record

Release run
-----------

The sign-off's release run (``signoff run signoff/channelizer_revd.toml --release``, in its own folder ``build/release_revd``) was made in release 2.2 on Rev D's layout as ``make revd`` builds it, whose final DEF is byte for byte that of the clean-checkout runs of releases 2.1 and 2.2. It gave SIGNOFF PASS with 31 checks passed and the record 18 of 18 (1,179 s), at the release bars, with the figures of the whole run above to the last digit (setup +0.471 ns, hold +0.074 ns, 109.36 mW)::

    signoff 1.6d: channelizer-revd (block, ihp-sg13g2); logs in build/release_revd
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  frozen       5 of 5 items passed, 428 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 943 s
            note: not a full proof: 724 of 32029 compare points rest on 20000 random cycles (u_fwd_fft.u_stage4.out_data[13], u_fwd_fft.u_twiddle1.g_table.result[0], u_fwd_fft.u_twiddle1.g_table.result[10 ...
    PASS  drc          3 of 3 items passed, 1173 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS channelizer-revd: 31 passed; not applicable: rebuilt, levels, faults
