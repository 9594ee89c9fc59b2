R19: Rev D, Rev C's die at 8.00 ns
==================================

Rev D was laid out by ``make revd`` in the variant ``base_revd`` (the last setup and hold misses in ``base_revd_eco``), at 8.00 ns, eight threads, from Rev C's netlist (``build/revc/synth/channelizer.v``, 63.6% at the floorplan) in Rev C's floorplan: the same outline, macros, channels, strips and grid, with the pins read from Rev C's final DEF. The pin section of every Rev D placement was compared with Rev C's final DEF and was the same, shape for shape (160 signal pins, placement status aside). No other netlist was tried, so runs/synthesis.rst has no Rev D entry. D2a, D2b, D3, D4, D5a and D5b ran to global routing in variants of their own (``d2a_revd`` and so on); D5b and D7 ran on six threads. D1's placement and D4's were byte for byte the same, so the placement does not depend on the routing settings.

Runs that decided something
---------------------------

- **D1: Rev C's flow at 8.00 ns.** The placement of this run set the plan's region budgets. The placement read -0.063 ns at 8.00 ns before repair, the tree +0.444 ns after repair, and global routing +0.390 ns after repair, with no power recovery. The timing-driven placement at the shorter clock pulled the output formatter toward the east pins: 52,868 um\ :sup:`2` of ``u_output_formatter`` under IW1, where Rev C had almost only the inverse engine, and 54,000 um\ :sup:`2` of the inverse engine out into the middle band. Global routing ran over on seven edges, six of them Metal3 at IW1's south-west corner (x 1296 to 1339 um, y 166 to 252 um), carrying the inverse engine's own nets between its two parts::

      Total          1609671        390476           24.26%             2 /  0 /  7
      [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

  The route gate would have stopped it.
- **D2a and D2b: the formatter's registers held to a region.** An inclusive region for the 574 registers of ``u_output_formatter`` in the south of the middle band's east half (x 1010 to 1280 um, y 0 to 390 um), to give the inverse engine the rows under IW1 back: the inverse engine got 123,499 um\ :sup:`2` under IW1, but pushed 94,657 um\ :sup:`2` into the middle band's west half and FD1's region to 84.8%, placement read -0.611 ns, and global routing ran 434 tracks over, the tightest at the bottom of the east column's corridor (x 1267 to 1296 um, y 29 to 58 um), where all the formatter's outputs now crossed. Held to the east end under IW1 beside the pins (x 1700 to 2000 um, y 0 to 250 um) it read -1.413 ns at placement and 9,229 tracks over. Dropped: a region moves the congestion and costs placement timing.
- **D3: a half-density block below IW1's turn strip.** 60 by 90 um at 50% below the turn strip on the east side. Placement -0.153 ns, 28 tracks over, moved to the corridor west of the corner (x 1224 to 1253 um, y 259 to 288 um). Dropped.
- **D4: Metal3 freed.** Every edge over in D1 had free tracks under the adjustment, and detailed routing takes seconds here (Rev C's 6 s), so Metal3's adjustment went from 0.45 to 0.3 as Metal2's had gone to 0.3 for Rev C. The Metal3 overflow went, and five vertical edges (Metal2 and Metal4) ran over at the corner itself (x 1267 to 1289 um, y 245 to 259 um), one after repair. +0.356 ns after repair.
- **D5a and D5b.** Metal2 to 0.2 and Metal4 to 0.1 as well (D5a): no overflow in any table, +0.457 ns after repair. An inclusive region for the inverse engine's registers over the east half of the die's south (D5b) read -0.599 ns at placement and -23.7 ns at the start of the tree's repair, and was stopped.
- **D6: first whole layout.** D5a's settings in ``base_revd``: route gate ``overflow 0, setup WNS 0.446 ns``, detailed routing in 13 s with no violation, flow +0.47 ns, and the ECO stage had nothing to mend (+0.467 ns, hold +0.180 ns slow and +0.060 ns fast). The whole sign-off (``build/signoff/channelizer-revd``, before any record) passed 29 checks, frozen included, with setup +0.425 ns at 8.00 ns, hold +0.047 ns and 109.29 mW, and failed electrical on one net::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_inverse_engine.u_iw0.u_macro/B_DIN[25] 0.6756 ns (at most 0.5952)

  and the record, which needs a recorded run. The clock report failed too: the gated leads of IW0 and IW1 were 0.161 ns at slow against the window's 0.2 ns. The inverse engine's clock gate stood at (1213, 227) um among the engine's registers in the middle band, 140 um further from the banks than on Rev C (1351, 242), and the chain to the bank clock pins needed a third buffer.
- **D7: the clock gate at the banks' channel.** ``flow/revd/pre_cts.tcl`` moves the gate to the mouth of the channel between IW1 and IW0 and fixes it there before the tree: it landed at (1284.5, 423.4) um, and the gated leads rose to 0.414 ns (window 0.2 to 0.8 ns). Flow +0.30 ns.
- **D8: SRAM inputs held tighter.** A 0.4 ns ``set_max_transition`` on the SRAM input pins was refused by the router (STA-0100, it takes no pins). The SRAM inputs' 0.595 ns is the only slew limit that repair comes near (the cells' is 2.5 ns at slow), so ``SLEW_MARGIN`` went from 15 to 35 for Rev D. The new buffers at the banks' inputs took one Metal5 track too many at IW1's corner, which stayed through the repairs, and the gate stopped detailed routing::

      Route gate: overflow 1, setup WNS 0.375 ns, gate 0.100 ns

- **D9: Metal5 to 0.1.** No overflow in any table, route gate ``overflow 0, setup WNS 0.340 ns``, detailed routing in 9 s with no violation, flow +0.30 ns; the ECO stage had nothing to mend (+0.295 ns, hold +0.167 ns slow and +0.068 ns fast). This is the layout that ``make revd`` builds.
- **D10: electrical repair again after timing repair.** D9's whole sign-off (before any record) failed electrical on two data inputs of IW0 (0.8075 and 0.7374 ns at slow against 0.5952 ns). Their drivers stood under IW1, at its east end, while the pins face the channel above IW1, and the flow's own final report saw 0.66 ns on one of them. ``flow/revd/post_grt.tcl`` runs electrical repair once more after timing repair at global routing, and the route gate now also stops on any slew or load over its limit at global routing. It stopped D10::

      Route gate: overflow 0, setup WNS 0.251 ns, gate 0.100 ns, slew violations 3, load violations 0

  on three data inputs of IW1 (up to 1.36 ns by the global-route estimate), whose nets the global router now took round IW1 where it had taken D9's straight. The global and the detailed router take such nets different ways: on D9 one read 0.05 pF at global routing and 0.26 pF routed, and on D10 the reverse.
- **D11: a buffer beside each SRAM input behind a macro.** ``flow/revd/pre_cts.tcl`` finds every SRAM input whose straight path from its driver crosses a macro at both the pin's and the driver's x, and puts a ``sg13g2_buf_4`` 3 um outside the pin, under ``dont_touch``, before the tree: 35 pins (IW0 and IW1 data inputs from under IW1, BS0 and BS1 data inputs from the east end of the channel between BS2 and BS3, FD0 data inputs from below FD1). The long wire then ends at a cell input, whose limit is 2.5 ns. The gate passed (``overflow 0, setup WNS 0.459 ns, ... slew violations 0, load violations 0``), detailed routing took 9 s with no violation, and the flow read +0.53 ns. The whole sign-off then failed electrical on one load::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap11702/X 320.2 fF (at most 300)

  A ``sg13g2_buf_1`` at FD0's read-data pins in the channel above FD0 drove ``fd0_return[5]`` below FD1, round the west column: 0.195 pF by the global routes, 0.282 pF routed, and sign-off takes 12% more capacitance at slow.
- **D12 and D13: repair on the routed wires.** ``flow/revd/post_drt.tcl`` runs after detailed routing: it extracts the routed wires, and electrical repair runs on them, then the nets of every new, resized or moved cell lose their wires and are routed again. In D12 repair changed 32 nets but not the FD0 net, because electrical repair sizes by the global-route estimate and not by the extracted wires. D13 reads the extraction back into timing and gives every driver of the smallest size (0.3 pF at slow) whose routed load is over 0.255 pF, the limit less the 15% margin, the next size: two drivers were sized up, 46 nets routed again in under a second, and the largest load left on such a driver was 0.246 pF. The flow read +0.529 ns at 8.00 ns, hold +0.174 ns slow and +0.071 ns fast, and the ECO stage had nothing to mend. Its whole sign-off passed electrical and every check up to gate-level simulation, and was stopped there when the clean-checkout ``make signoff`` started, so that two whole sign-offs did not run at once. That run signed off the same layout (runs/signoff_rev_d.rst).

The route gate was seen to stop detailed routing on each of its conditions: overflow (D8), and slew at global routing (D10). The pin hook was seen to fail on a copy of Rev C's final DEF with ``m_valid`` left out (``port m_valid has no pin``).

Congestion picture from the router's data
-----------------------------------------

Release 2.0 drew Rev C's congestion with an estimator of our own (its own LEF and DEF reader, track model and PNG writer), which marked one gcell at FD1's corner over capacity where the router showed none. The router keeps its capacity and usage of every gcell and layer in the global-route database, and ``scripts/congestion_grid.tcl`` reads them there. The router counts the tracks that obstructions and adjustments take as used, so the script routes the same database a second time with the stage's settings and no nets, and takes what that leaves in each gcell as blocked. The picture shows the demand of the nets (usage less blocked) against the tracks left (capacity less blocked), in the fuller direction of each gcell, which is how the router's table gives its usage. ``scripts/layout_picture.tcl`` loads that grid into the open viewer's gcell grid and saves its routing congestion heat map. Tried first and not used: a heat-map dump in the router (it has none), the router's congestion report (it lists only edges over capacity), and the open viewer's own global router on the DEF (its totals agree within 0.2%, but it spreads the demand over the layers differently, 41.9% on Metal2 against the router's 19.4%).

On Rev C the grid agrees with the flow log's table (after the repairs, which rerouted some nets), and the figures that the viewer drew equal the grid's on all 51,430 gcells:

=======  ============================  ============================
layer    log, demand / resource        grid, demand / tracks left
=======  ============================  ============================
Metal2   60,560 / 312,212 (19.40%)     60,051 / 311,884 (19.25%)
Metal3   104,621 / 289,663 (36.12%)    105,507 / 290,276 (36.35%)
Metal4   94,448 / 369,783 (25.54%)     94,237 / 373,050 (25.26%)
Metal5   110,194 / 638,013 (17.27%)    110,323 / 640,641 (17.22%)
=======  ============================  ============================

No gcell of Rev C is over capacity, as the router's table says; 109 are full, the fullest in the corridor beside IW1 and beside FD0 and FD1. The gcell that the estimate put over capacity at FD1's south-east corner is at 3 of 4 vertical tracks. On Metal2 the macro pin rows differ by 1,674 tracks over 753 gcells, where the real route opens a track for each pin that the empty one keeps blocked; their demand is taken as 0. ``doc/congestion_revc.png`` and ``doc/congestion_revd.png`` are drawn this way by ``make signoff``, and the estimator is retired.

The layout
----------

Figures of D13, the layout that ``make revd`` builds from ``flow/revd/`` (``make revd-report``, ``revd-area`` and ``revd-checks``), at 8.00 ns.

By region, placed and routed (cells by centre, fill left out), against the plan's routed budgets:

=============================  ===========  ==================  ==================  ===================
region                         rows um²     placed um²          routed um²          budget routed um²
=============================  ===========  ==================  ==================  ===================
forward stages, under FD1      504,773      408,734 (81.0%)     424,678 (84.1%)     419,667 (83.1%)
west channel                   42,599       5,131 (12.0%)       4,144 (9.7%)        4,260 (10%)
north strip                    126,526      89,053 (70.4%)      94,216 (74.5%)      97,405 (77.0%)
middle band, west              308,232      244,177 (79.2%)     253,764 (82.3%)     253,183 (82.1%)
middle band, east              305,884      225,013 (73.6%)     230,895 (75.5%)     249,034 (81.4%)
east channels                  127,589      14,305 (11.2%)      9,999 (7.8%)        12,759 (10%)
east column, under IW1         162,144      126,480 (78.0%)     131,384 (81.0%)     130,519 (80.5%)
=============================  ===========  ==================  ==================  ===================

Three regions end over their budgets: under FD1 by 5,011 um\ :sup:`2` (1.0 point of the region), under IW1 by 865 and the west half of the band by 581. The plan holds FD1 and IW1 to Rev C's routed densities unless global routing shows more routable, and global routing showed them routable: no gcell over capacity, and detailed routing in 9 s with no violation. Under FD1 the forward transform is 418,152 um\ :sup:`2` of the 424,678 (its repair cells of the twiddle paths included), with 4,309 um\ :sup:`2` of spare groups and 2,132 of the overlap buffer. Under IW1 the output formatter (54,149 um\ :sup:`2`) shares the rows with the inverse engine (71,954), as D1 showed.

Of the 66,401 routed cells, 52,670 are the netlist's, 9,196 setup and electrical repair (68,430 um\ :sup:`2`), 1,473 clock buffers and 13 SRAM clock-lead buffers, 169 hold cells, 2,375 spares (125 groups, 21,546 um\ :sup:`2`), 315 ties, 35 SRAM input buffers (508 um\ :sup:`2`, counted under "(other)" by ``scripts/unit_area.py``) and 2 antenna diodes.

Utilization by our definition: 63.6% at the floorplan (Rev C's netlist), 67.0% placed and 69.2% routed, against the bars of 64% and 70%; the floorplan and scan check passed at all three stages with chains of 1,377 1,377 1,377 1,376 1,376 1,376 1,376 and 94 flip-flops. Rev C routed at 68.8%: Rev D's repair at 8.00 ns took 0.4 points more.

Clock tree at 6_final: register arrivals of ``clk`` 1.468 to 1.648 ns at slow (skew 0.180 ns), SRAM leads 0.570 to 0.583 ns on the ungated banks (window 0.4 to 0.8 ns) and 0.436 ns behind the inverse engine's gate (window 0.2 to 0.8 ns), largest clock-pin slew 0.061 ns at typical.

Global routing (``scripts/congestion_grid.tcl``, the router's own grid in the global-route database): no gcell over capacity on any layer, 67 gcells full, 264 at 90% or more and 822 at 80% or more of 51,430, against Rev C's 109, 362 and 922. The routing adjustments of Metal2 to Metal5 are lower than Rev C's, so the same demand stands against more tracks. The fullest gcells are still those round IW1's south-west corner (116 at 90% or more and 40 full in the south ninth of the die), then the corridors beside FD0 and FD1. Pictures: ``doc/layout_revd.png`` (routed) and ``doc/congestion_revd.png`` (global routing), both written by ``make signoff``.

In the clean-checkout ``make signoff`` of cf6449d (runs/signoff_rev_d.rst) Rev C's netlist, Rev D's placement and Rev D's final DEF were byte for byte those of D13. A first such run was stopped after Rev A's sign-off: a ``pkill -f`` whose pattern was meant for D13's own sign-off also matched the command line of the clean run's ``make signoff`` and ended that process group, and with it the run. It was started again from an empty build folder, and since then processes are stopped by their own process number only.

Not run or not kept: a whole sign-off of D7, D8, D10 and D12 (D12's layout still had the FD0 net at 0.282 pF), the end of D13's own sign-off, and the placement and region tables of D6 to D12, whose layouts were overwritten. D2a, D2b, D3, D4, D5a and D5b kept only their logs. No other netlist than Rev C's was synthesized or measured, and no third RTL patch was made (H3): repair closed 8.00 ns.
