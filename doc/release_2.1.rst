Release 2.1
===========

Release 2.1 adds Rev D, a 125 MHz grade of Rev C: release 1.2's doubly patched design (``ID`` 0x43484E02) laid out afresh at 8.00 ns from Rev C's netlist, in Rev C's abstract. Outline, pin shapes, places and order, and the TopMetal1 straps equal those of Rev C's final layout, which the sign-off's frozen check confirms, so a chip floorplan made for Rev C takes Rev D unchanged. The seven released revisions are unchanged and rebuild from the same sources. The figures below come from ``make signoff`` on a clean checkout of cf6449d, which rebuilt and signed off all eight revisions in 3 h 12 min. CI (``make ci``, empty home folder, clean clone) passed on e674584 in 15.2 minutes on a machine busy with ``make signoff``, 2.0 of them for Rev D's placement, early sign-off and floorplan checks. Commits after cf6449d change records and documents only.

Contents
--------

- The Rev D flow (``make revd``): ``flow/revd/`` on top of Rev C's, with the pins read from Rev C's final DEF and fixed at the floorplan (the pin placer never runs), the first placement and scan stitch run by the hook, the inverse engine's clock gate at its banks' channel, a buffer beside each SRAM input whose driver stands behind a macro, a 35% slew margin, electrical repair again after timing repair and on the extracted wires after detailed routing, lower global-route adjustments, no power recovery, a route gate at +0.1 ns that also stops on slew and load, and the Rev B rounds at 8.00 ns as the last ECO stage.
- ``signoff/channelizer_revd.toml`` (``channelizer-revd``), which includes the locked Rev D limits and freezes ports, pins, pin order, outline and TopMetal1 against Rev C's final layout.
- ``scripts/congestion_grid.tcl`` and the congestion mode of ``scripts/layout_picture.tcl``: the congestion pictures of Rev C and Rev D are drawn from the router's own gcell grid, and the estimator of release 2.0 is retired.
- For each of the eight revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev D's views are written at 8.00 ns.

Sign-off
--------

==============================  ==========================  ==========================
figure                          Rev D                       Rev C, for comparison
==============================  ==========================  ==========================
verdict of the whole run        SIGNOFF PASS                SIGNOFF PASS
frozen against Rev C            ports, pins, pin order,     none, every layer new
                                outline, TopMetal1: passed
die                             2007.84 x 1338.12 um,       same
                                2,686,731 um²
period                          8.00 ns                     8.51 ns
setup, slow                     +0.471 ns                   +0.310 ns
hold, slow and fast             +0.221 ns, +0.074 ns        +0.145 ns, +0.040 ns
static IR drop, worst rail      0.122%                      0.108%
power, workload run             109.4 mW                    101.9 mW
utilization, ours (sign-off's)  69.2% (80.2%)               68.8% (79.9%)
synthesized cells               56,344 (Rev C's netlist)    56,344
equivalence                     with the Rev C netlist and  with the Rev C netlist and
                                the doubly patched RTL      the doubly patched RTL
DRC, LVS                        clean                       clean
coverage, lines and branches    100%, 99.6%                 100%, 99.6%
mutants                         27 of 30, 19 of 20          27 of 30, 19 of 20
==============================  ==========================  ==========================

The worst setup path of Rev D is the OVB read into ``ob_data``, which has nothing to size and rests on the SRAM clock lead (runs/signoff_rev_d.rst). The sign-off's release run (``signoff run --release``) was not run on Rev D.

The seven earlier revisions were rebuilt in the same run and signed off again with their release figures. The project's own checks passed in the same run on all eight revisions: scan shift through all 8 chains, the four-state reset check (on Rev C's and Rev D's routed netlists with ``ID`` 0x43484E02), the floorplan and scan check (Rev C and Rev D at the floorplan, placed and routed against the bars of 64% and 70%), utilization, the clock reports, the unit checks of all three RTL releases and the hand-off checks.

What changed in the layout
--------------------------

Rev D is Rev C's netlist in Rev C's floorplan, closed at 8.00 ns by repair in the layout with 0.2 ns kept in hand and no power recovery, so no third RTL patch and no other synthesis was needed (runs/r19_revd_layout.rst). At the shorter clock the placer draws the output formatter under IW1 beside the east pins and spreads the inverse engine into the middle band, and the wiring between its parts crosses the corridor at IW1's south-west corner. Regions for the formatter or the engine made the congestion worse and cost placement timing, so the global-route adjustments were lowered where every over-full edge still had free tracks. The routers also take nets round a macro by different ways, so the SRAM inputs whose drivers stand behind a macro get a buffer beside the pin, and electrical repair runs again on the extracted wires. The layout routes at 69.2% by our definition (Rev C 68.8%), with the regions under FD1 and IW1 at 84.1% and 81.0% against Rev C's 83.1% and 80.5%, routable with no gcell over capacity.

What is open
------------

- The cell count is 56,344 in the synthesis report of Rev C's netlist, which Rev D takes unchanged (54,268 logic cells by the sign-off's count), against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- Three regions of Rev D end over the plan's routed budgets (under FD1 by 5,011 um\ :sup:`2`, under IW1 by 865, the west half of the band by 581), which global routing showed routable, as the plan allows for FD1 and IW1. Rev C's regions stand above 70% as before.
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size.
- The testbench is locked for this release, so its weaknesses listed in release 1.2 stand: the draw with seed 3 fails its first bar at 23 of 30 with survivors that unit checks and traces answer but no testbench run catches, mutants 17 and 108 survive the sign-off's own draw, ``STALL_COUNT`` is checked against a band where stalls run during a read, the two edge-placed reads rest on a fixed ``pclk`` phase, and ``presetn`` is never asserted during a transfer to 0x010.
- Rev B2 and Rev B3 keep +0.037 ns of setup at 8.51 ns.
