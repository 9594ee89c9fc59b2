R20: Rev E, the 125 MHz grade within Rev C's power
==================================================

Rev E was laid out by ``make reve`` in the variant ``base_reve`` (the last setup and hold misses in ``base_reve_eco``), at 8.00 ns, eight threads, from Rev E's netlist (the third patch's RTL, ``build/reve/synth/channelizer.v``, 62.4% at the floorplan, runs/synthesis.rst) in Rev C's floorplan: the same outline, macros, channels, strips and grid, with the pins read from Rev C's final DEF and Rev D's hooks. The whole layout, synthesis aside, took 233 s, and the ECO stage 35 s.

Runs that decided something
---------------------------

- **E0: the patched RTL in the sign-off's simulator.** The first patched RTL passed the locked bench and the gate checks in the unit checks' simulator (13 of 13 runs, every port record equal to release 1.2's), but the sign-off's bench, built by its second simulator with a random start, failed 8 of its 16 items::

      fail run/test=registers: BENCH FAIL, after: ERROR 6028.7 ns cycle 681: PROFILE_A reset value at 200 reads 00000000, expected f8d20000

  and every failing data run followed from the same cause. The gated banks take the core reset from the reset synchronizer's register, which started at 0 in that simulator, so their reset pins saw no falling edge. Their gates were closed under reset, so no clock edge came to apply the reset either, and the profiles kept their random start. Every new gate now also opens while ``rst_n`` is low, and the banks take their reset values at the first clock edges. The sign-off's bench then passed 16 of 16, and the gate checks count edges only with ``rst_n`` high.
- **The means, by area.** Synthesis of the gated banks alone took 33,645 um\ :sup:`2` off Rev C's netlist. Synthesized alone, stage 3's addressed line adds 20,960 um\ :sup:`2` and stage 4's 10,446 um\ :sup:`2` (the AND-OR read was smaller than an indexed read in both, by 490 and 303 um\ :sup:`2`). Both lines would have left about 63.3% at the floorplan against the bar of 64% and put some 21,000 um\ :sup:`2` more into the forward transform's region, which was over its budget in Rev D (84.1% routed against 83.1%). Stage 4's line alone, with the banks, was expected to reach 92 to 95 mW, so only stage 4's line was made, and stage 3's is held for a miss.
- **E1: the first whole layout.** The 100 new gates were placed at the centre of their registers before the tree, the inverse engine's gate at its banks' channel, and 38 SRAM inputs got a buffer. Detailed placement read -0.177 ns at 8.00 ns, the tree +0.437 ns after repair, and the route gate passed::

      Route gate: overflow 0, setup WNS 0.165 ns, gate 0.100 ns, slew violations 0, load violations 0

  Detailed routing took 25 s and ended with no violation. Routed-wire repair, with every driver's limit read from the slow library, found no driver over its limit less the margin and routed 13 nets again. The flow read +0.155 ns, hold +0.155 ns at slow and +0.058 ns at fast, and the ECO stage had nothing to mend. The whole sign-off (``build/signoff_reve_e1``, before any record) passed 29 checks and failed two:

  ======================  =========================================================================
  check                   result
  ======================  =========================================================================
  power                   91.60 mW on the workload at 8.00 ns (goal at most 101.9 mW)
  slack                   setup +0.053 ns at slow, hold +0.070 ns at fast
  frozen                  ports, pins, pin order, outline and TopMetal1 unchanged against Rev C
  electrical              19 of 19, worst load 280.5 fF on a 300 fF limit, worst slew 0.257 ns at
                          an SRAM input (limit 0.595 ns)
  ir                      0.100% (1.20 mV)
  mutants                 failed: 25 of 30 caught against 26 (runs/mutants.rst)
  record                  failed: no row for ``channelizer-reve`` before a recorded run
  ======================  =========================================================================

  The worst setup path is the inverse engine's multiply, ``u_inverse_engine.cos0[2]`` to ``u_multiplier0.re_cos_low[26]``, +0.155 ns in the flow and +0.053 ns at sign-off. Repair at global routing ended at +0.165 ns on it against its 0.2 ns margin, and the sign-off read it 0.10 ns worse than the flow, as it read Rev C's worst path (0.106 ns). In Rev D the same unit was at +0.49 ns. This is the layout that ``make reve`` builds.
- **Mutant proofs with more time.** The sign-off's prover left the five survivors undecided. A run of the mutants with every time-out four times as long (``patience = 4``, a trial configuration that was not kept) gave the same draw and the same five survivors.
- **An extra bench for the mutant bar.** The sign-off counts another bench of the same top for coverage and mutants, not at a release run. The locked testbench with the gate checks bound in still caught 25 of 30 (``--only bench,coverage,mutants``), since the mutant runs read the design flat and the checks bound into its modules are not there. A clock check bound into the clock-gate cell, which stays an instance, caught mutant 17 (26 of 30, the bar met; runs/mutants.rst). This is the configuration of e56659b.
- **The clean-checkout run.** ``make signoff`` on a clean checkout of e56659b laid Rev E out again with the same route gate (+0.165 ns), flow slack (+0.155 ns, hold +0.155 and +0.058 ns) and sign-off figures as E1, and the whole sign-off gave SIGNOFF PASS with 30 checks passed (runs/signoff_rev_e.rst): setup +0.053 ns, hold +0.204 ns at slow and +0.070 ns at fast, 91.60 mW, 0.100% IR drop, 64,737 placed cells, 79.7% by the sign-off's utilization.

Figures of E1
-------------

Utilization by our definition (cells over the core less macros) was 62.4% at the floorplan, 65.9% placed and 68.4% routed, against the bars of 64% and 70%, and 79.7% by the sign-off's (cells and macros over the core). The region table, cells by centre (``make reve-area``), against Rev D's routed figures and the plan's budgets:

=============================  ==============  ===============  ===============  ===============  ===============
region                         rows            E1 placed        E1 routed        Rev D routed     budget routed
                               (um\ :sup:`2`)  (um\ :sup:`2`)   (um\ :sup:`2`)   (um\ :sup:`2`)   (um\ :sup:`2`)
=============================  ==============  ===============  ===============  ===============  ===============
forward stages, under FD1      504,773         400,721 (79.4%)  415,928 (82.4%)  424,678 (84.1%)  419,667 (83.1%)
west channel                   42,599          5,040 (11.8%)    3,854 (9.0%)     4,144 (9.7%)     4,260 (10%)
north strip                    126,526         87,229 (68.9%)   94,528 (74.7%)   94,216 (74.5%)   97,405 (77.0%)
middle band, west              308,232         240,252 (77.9%)  251,267 (81.5%)  253,764 (82.3%)  253,183 (82.1%)
middle band, east              305,884         222,291 (72.7%)  229,173 (74.9%)  230,895 (75.5%)  249,034 (81.4%)
east channels                  127,589         14,151 (11.1%)   9,874 (7.7%)     9,999 (7.8%)     12,759 (10%)
east column, under IW1         162,144         124,954 (77.1%)  131,205 (80.9%)  131,384 (81.0%)  130,519 (80.5%)
=============================  ==============  ===============  ===============  ===============  ===============

Every region but the one under IW1 ends inside its budget, FD1's 1.7 points below Rev D's. The region under IW1 ends 686 um\ :sup:`2` over (Rev D: 865), where the freed FIFO area went to the inverse engine (82,073 um\ :sup:`2` there against Rev D's 71,954). Global routing showed it routable.

Global routing had no gcell over capacity. Demand was 16.9%, 28.9%, 23.9% and 17.0% of the free tracks on Metal2 to Metal5; 689 gcells stood at 80% or more and 63 at capacity, 50 of them in the south ninth around IW1's south-west corner (``build/flow/reports/ihp-sg13g2/channelizer/base_reve/5_congestion.txt``). doc/congestion_reve.png draws the router's grid and doc/layout_reve.png the routed layout.

The clock tree reaches 9,640 registers with a skew of 0.216 ns at slow (Rev D 0.180 ns), the gates included. The SRAM leads are 0.565 to 0.597 ns ungated and 0.418 ns behind the inverse engine's gate (window 0.4 to 0.8 ns, 0.2 to 0.8 ns gated), and the largest clock-pin slew is 0.064 ns at typical.

Power on the workload at 8.00 ns, from the sign-off's power run summed by ``make power-breakdown`` (mW). The script's sums must equal the sign-off's total and group figures to 0.001 mW, and it stops on a run folder without the instance table, which it was seen to do once on a copy of Rev D's folder without ``power/`` (``power_breakdown: ...: no power/instances.tsv``):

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

The banks' registers and gates drew 9.01 mW less (carrier table 2.67, profiles 3.21, counters 0.30, FIFO 1.57, crossbar side stages 0.81, scheduler 0.45), and stage 4's line 4.94 mW less (2.24 mW left, most of it the write bus toggling the rows' data pins and the output word). The clock tree, which now stops below each closed gate, drew 3.55 mW less. Power recovery did not run. The plan expected 14 to 17 mW from the two means and got 17.8 mW.

Density
-------

The kit's density rules, which the sign-off leaves out, were run once on E1's GDS (``run_drc.py --density_only``, 757 s on two threads). Active and poly pass, and every metal is under its minimum, since the block carries no metal fill:

==========  =========  ==============
layer       density    rule
==========  =========  ==============
Activ       35.32%     35% to 55%
GatPoly     16.64%     at least 15%
Metal1      32.55%     35% to 60%
Metal2      19.50%     35% to 60%
Metal3      23.36%     35% to 60%
Metal4      20.10%     35% to 60%
Metal5      11.21%     35% to 60%
TopMetal1   5.68%      25% to 70%
TopMetal2   0.00%      25% to 70%
==========  =========  ==============

The chip's metal fill must bring every metal to its minimum over the block (doc/integration.rst). The other revisions were not run.

Not run or not kept
-------------------

No layout with stage 3's addressed line was made, and no second Rev E layout: E1 met the period, the power goal and the bars. Setup at sign-off keeps +0.053 ns, less than Rev D's +0.471 ns. The release run's mutant bar, which counts the locked testbench alone (25 of 30), is not a layout matter and stands in ``signoff/pending``. The trial configuration with the longer time-outs was not committed.
