Release 2.2
===========

Release 2.2 adds Rev E, the 125 MHz grade within the supply budget that the payload set with Rev C's workload power, 101.9 mW. Rev E is Rev D's function, clock and abstract: release 1.2's ports, registers and ``ID`` (0x43484E02), 8.00 ns, and Rev C's outline, pins in their places and TopMetal1 grid, which the sign-off's frozen check confirms against Rev C's final layout, so a chip floorplan made for Rev C or Rev D takes Rev E unchanged, with the same feed points. Inside, a third RTL patch clocks 70 register banks that load rarely through gates and makes stage 4's delay line an addressed line. The eight released revisions are unchanged and rebuild from the same sources. The figures below come from ``make signoff`` on a clean checkout of e56659b, which rebuilt and signed off all nine revisions in 5 h 43 min, on a machine that also ran two CI runs, two runs of Rev E's mutant check and, after Rev E's sign-off, its release run beside it. CI (``make ci``, empty home folder, clean clone) passed on c42ec46 in 18.5 minutes beside the hand-off step of ``make signoff``, 8.2 of them for Rev E (patch checks and gate checks 1.5, synthesis and placement 4.9, early sign-off 1.5, floorplan check 0.3); Rev C's synthesis, placement, early sign-off and floorplan check left CI to make room, since Rev E's placement now reads Rev C's pins from a committed copy of the PINS section of Rev C's final DEF (they took 7.7 of the 29.4 minutes of a CI run on e7fe2e7 beside the layout steps of ``make signoff``). Commits after e56659b change records, documents and CI only.

Contents
--------

- The third patch, ``eco/low_power.patch``, applied after the other two (``eco/design_2.2.json``): clock gates through the ``clock_gate`` wrapper, with the test enable on ``scan_en``, on the carrier table (one gate a carrier), the profiles (one gate for each profile's staged and active words), ``BLOCK_COUNT``, ``OVERRUN_COUNT`` and ``STALL_MAX`` (each on its own enable), the output FIFO's 16 entries, the crossbar's three side stages (one shared gate) and the carrier scheduler's grant and request groups, each with its hold multiplexer removed; and stage 4's delay line as 30 gated rows, one written a cycle, with the oldest word read through an AND-OR multiplexer before the write. Every new gate is also open while the core reset is asserted. Every port shows what release 1.2 shows, cycle for cycle.
- The gate checks (``make gate-checks``, ``tests/gate_checks``): one check for each new gate against its load condition taken from its module's own inputs, the delay lines against their own shift model, and the port record of each of the 13 bench runs against release 1.2's. The clock check binds into every clock-gate cell and is part of the sign-off's extra bench for Rev E.
- The power breakdown (``make power-breakdown``, ``scripts/power_breakdown.py``): each sign-off power run summed by group, unit and register bank, equal to the sign-off's figures, for Rev C, Rev D and Rev E, with Rev E less Rev D beside them (``runs/power_breakdown.txt``).
- The Rev E flow (``make reve``): ``flow/reve/`` on top of Rev D's, each new gate placed at the centre of the registers that it clocks before the tree, and routed-wire repair that reads every driver's capacitance limit from the slow library for each drive strength.
- ``signoff/channelizer_reve.toml`` (``channelizer-reve``), which includes the locked Rev E limits (8.00 ns, 2,700,000 um², 101.9 mW) and freezes ports, pins, pin order, outline and TopMetal1 against Rev C's final layout.
- For each of the nine revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev E's views are written at 8.00 ns.

Sign-off
--------

==============================  ==========================  ==========================
figure                          Rev E                       Rev D, for comparison
==============================  ==========================  ==========================
verdict of the whole run        SIGNOFF PASS                SIGNOFF PASS
frozen against Rev C            ports, pins, pin order,     same
                                outline, TopMetal1: passed
die                             2007.84 x 1338.12 um,       same
                                2,686,731 um²
period                          8.00 ns                     8.00 ns
setup, slow                     +0.053 ns                   +0.471 ns
hold, slow and fast             +0.204 ns, +0.070 ns        +0.221 ns, +0.074 ns
static IR drop, worst rail      0.100%                      0.122%
power, workload run             91.6 mW (limit 101.9 mW)    109.4 mW
utilization, ours (sign-off's)  68.4% (79.7%)               69.2% (80.2%)
at the floorplan                62.4% (bar 64%)             63.6%
synthesized cells               53,327 (its own netlist)    56,344 (Rev C's netlist)
placed cells                    64,737                      66,401
equivalence                     with the Rev E netlist and  with the Rev C netlist and
                                the patched RTL             the doubly patched RTL
DRC, LVS                        clean                       clean
coverage, lines and branches    100%, 99.6%                 100%, 99.6%
mutants                         26 of 30 with the extra     27 of 30, 19 of 20
                                bench (25 of 30 by the
                                testbench alone), 20 of 20
release run                     SIGNOFF FAIL on the         SIGNOFF PASS, record 18 of 18
                                mutant bar alone (25 of 30
                                by the testbench), record
                                18 of 18
==============================  ==========================  ==========================

The worst setup path of Rev E is the inverse engine's multiply (``u_inverse_engine.cos0[2]`` to ``u_multiplier0.re_cos_low[26]``), which repair at global routing left at +0.165 ns against its 0.2 ns margin and the sign-off reads at +0.053 ns (runs/signoff_rev_e.rst). The release run of Rev D was made on the layout that ``make revd`` builds, byte for byte that of the clean-checkout runs of releases 2.1 and 2.2 (runs/signoff_rev_d.rst).

The eight earlier revisions were rebuilt in the same run and signed off again with their release figures. The project's own checks passed in the same run on all nine revisions: scan shift through all 8 chains, the four-state reset check (on Rev C's, Rev D's and Rev E's routed netlists with ``ID`` 0x43484E02), the floorplan and scan check (Rev C, Rev D and Rev E at the floorplan, placed and routed against the bars of 64% and 70%), utilization, the clock reports, the unit checks of the three earlier RTL releases, the gate checks of release 2.2 and the hand-off checks.

What changed in power
---------------------

Rev D draws 109.36 mW on the workload at 8.00 ns, Rev E 91.60 mW, 10.1% under the budget of 101.9 mW set with Rev C. The breakdown sums the sign-off's power run of each revision by group, unit and register bank (``runs/power_breakdown.txt``, Rev E less Rev D, mW):

=================  =======  =======  ===========
group              Rev D    Rev E    Rev E less
                                     Rev D
=================  =======  =======  ===========
clock              15.832   12.278   -3.554
sequential         59.007   44.768   -14.239
combinational      13.145   13.188   +0.043
macro              21.372   21.365   -0.007
total              109.356  91.600   -17.757
=================  =======  =======  ===========

The gated banks drew 9.01 mW less (carrier table 2.67, profiles 3.21, counters 0.30, FIFO 1.57, crossbar side stages 0.81, scheduler 0.45), stage 4's addressed line 4.94 mW less, and the clock tree, which stops below each closed gate, 3.55 mW less. The plan expected 14 to 17 mW from the two means. Power recovery did not run. Stage 3's delay line, 14.5 mW in Rev D, is held as the next means, since its rows would have added some 21,000 um² to the forward transform's region.

What is open
------------

- Rev E's release run fails the mutant bar: a release counts the locked testbench alone, which catches 25 of 30 of Rev E's draw against the bar of 26. The sign-off counts 26 of 30 with the project's extra bench, whose clock check catches mutant 17 (a gate clocked from an inverted ``clk``); survivors 22, 24, 28 and 31 remain, 24 caught by the gate checks outside the sign-off (signoff/pending, runs/mutants.rst).
- The cell count is 53,327 in the synthesis report of Rev E's netlist (51,644 logic cells by the sign-off's count), against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- Rev E's region under IW1 ends 686 um² over the plan's routed budget (Rev D: 865); the others end within, FD1's 1.7 points below Rev D's. Global routing showed it routable, with no gcell over capacity.
- Setup at sign-off keeps +0.053 ns at 8.00 ns, on the inverse engine's multiply, where Rev D kept +0.471 ns on the OVB read.
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size. The density rules, run once on Rev E's GDS, pass Activ and poly and leave every metal under its minimum, since the block carries no metal fill; the chip's fill must supply it (doc/integration.rst).
- The testbench is locked for this release, so its weaknesses listed in release 1.2 stand: the draw with seed 3 fails its first bar at 23 of 30 with survivors that unit checks and traces answer but no testbench run catches, mutants 17 and 108 survive the sign-off's own draw of the earlier RTL, ``STALL_COUNT`` is checked against a band where stalls run during a read, the two edge-placed reads rest on a fixed ``pclk`` phase, and ``presetn`` is never asserted during a transfer to 0x010.
- Rev B2 and Rev B3 keep +0.037 ns of setup at 8.51 ns.
