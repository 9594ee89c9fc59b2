Rev C sign-off at 8.51 ns
=========================

Rev C is release 1.2's doubly patched design laid out afresh from its own synthesis (``make revc``, runs/r18_revc_layout.rst), at 8.51 ns in the die of 2007.84 um by 1338.12 um. In the ``make signoff`` of a clean checkout of 0d8fe13 the Rev C netlist and the final DEF were byte for byte those of the development run, and the GDS differed only in the dates of its library and structure headers.

The whole sign-off of ``signoff/channelizer_revc.toml`` gave SIGNOFF PASS with 29 checks passed. It has no frozen table, since every layer is new, and its goals hold the die to the locked bound and the period to 8.51 ns. Equivalence holds the layout to the Rev C netlist (65 outputs, 9,730 next states, 2,776 macro inputs), and the RTL check holds that netlist to the doubly patched RTL on the release 1.2 testbench, as for Rev B3. The lock check passed: the checkout stood in the project tree, where the locked files are found.

=============================  ==============  ==============
figure                         Rev C           Rev B3
=============================  ==============  ==============
die (um²)                      2,686,731       2,934,375
core (um²)                     2,585,836       2,828,893
period (ns)                    8.51            8.51
setup, slow                    +0.310          +0.037
hold, slow                     +0.145          +0.227
hold, fast                     +0.040          +0.071
power, workload (mW)           101.92          102.38
IR drop, worst rail            0.108%          0.098%
clock skew at port registers   0.118 ns        0.098 ns
clock-pin slew, typical        0.059 ns        0.114 ns
logic cells (sign-off)         54,268          55,424
cell area (um²)                1,146,360       1,160,541
utilization, ours (sign-off)   68.8% (79.9%)   60.8% (73.6%)
wire length (mm)               2,732           2,839
=============================  ==============  ==============

The worst setup path is ``u_fwd_fft.u_twiddle1.g_table.coef_cos[1]`` to ``result[15]``, the table multiplier that set the clock in synthesis, and the worst hold is ``u_inverse_engine.write_addr0[7]`` into IW0's ``B_ADDR[7]`` at fast. The largest SRAM output load is 45.03 fF (``u_bs3`` ``B_DOUT[8]``) against 64 fF, the flow's limit of 45 fF on those pins. Power is 0.5% under Rev B3's, for the same function in a smaller die with fewer repair cells; the workload run is the same.

The project's own checks on Rev C passed in the same run: scan shift through all 8 chains (1,377 1,377 1,377 1,376 1,376 1,376 1,376 94), the four-state check of the routed netlist with ``ID`` 0x43484E02, the floorplan and scan check at the floorplan (63.6%), placed (66.8%) and routed (68.8%) against the bars of 64% and 70%, utilization against 70%, the clock report (SRAM leads inside their windows) and the hand-off views with their checks (runs/handoff.rst).

Report lines
------------

::

    signoff 1.6d: channelizer-revc (block, ihp-sg13g2); logs in build/signoff/channelizer-revc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  electrical   19 of 19 items passed, 160 s
    PASS  slack        39 of 39 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  routing      6 of 6 items passed, 519 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  lvs          11 of 11 items passed, 819 s
    PASS  drc          3 of 3 items passed, 864 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=56335 die_area_um2=2.6867e+06 core_area_um2=2.5858e+06 cell_area_um2=1.1464e+06
      wire_length_um=2.7319e+06 power_mw=101.92 period_ns=8.51 setup_slack_ns=0.31047 hold_slack_ns=0.039888
    SIGNOFF PASS channelizer-revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Goals and size::

    goals  512 (at least 512); 200 (at least 200); 2.6867e+06 (at most 2.9344e+06); 8.51 (at most 8.51);
           2.6867e+06 (at most 2.7e+06)
    size   54268 cells (at most 96000), buffers and ties aside; 64000 planned

The sign-off's release run (``signoff run --release``) on the same layout, in the clean checkout after the whole run, gave SIGNOFF PASS with 30 checks passed and the record 18 of 18, the same figures to the last digit.

Not run: the kit's extra DRC decks and the density check, as for every revision.
