Release 2.0
===========

Release 2.0 adds Rev C, the next all-layer stepping of the Rev B line: release 1.2's doubly patched design (Rev B3's function, ``ID`` 0x43484E02) laid out afresh from its own synthesis at 8.51 ns, in a die of 2007.84 um by 1338.12 um (2,686,731 um\ :sup:`2`), 8.4% under Rev A's 2,934,375 um\ :sup:`2` and inside the bound of 2,700,000 um\ :sup:`2`. The six released revisions are unchanged and rebuild from the same sources. The figures below come from ``make signoff`` on a clean checkout of 0d8fe13, which rebuilt and signed off all seven revisions, and from the release run of the sign-off (``signoff run --release``) on the same Rev C layout. CI (``make ci``, empty home folder, clean clone) passed on 16618f4 in 12.5 minutes, 4.5 of them for Rev C's synthesis, placement, early sign-off and floorplan checks. Commits after 0d8fe13 change records and documents only.

Contents
--------

- The Rev C flow (``make revc``): ``flow/revc/`` with the outline derived from the die bound, channels sized by the nets at their mouths, column-edge and turn strips, the grid offset clear of the column corridors, shared SRAM ties, the spare groups before the clock tree and the routing settings; synthesis by ``tools/synth_area.tcl``; the Rev B rounds as the last ECO stage.
- ``signoff/channelizer_revc.toml`` (``channelizer-revc``), which includes the locked Rev C limits and has no frozen table.
- ``scripts/unit_area.py`` (cell area by unit and by region), ``scripts/congestion_map.py`` (congestion at global routing from the route guides) and the Rev C bars of the floorplan and scan check.
- For each of the seven revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev C also carries its spare report. doc/integration.rst gives Rev C's outline, pins, grid and feed points.

Sign-off
--------

==============================  ==========================  ==========================
figure                          Rev C                       Rev B3, for comparison
==============================  ==========================  ==========================
verdict of the whole run        SIGNOFF PASS                SIGNOFF PASS
verdict of the release run      SIGNOFF PASS, record        SIGNOFF PASS, record
                                18 of 18                    18 of 18
die                             2007.84 x 1338.12 um,       2098.08 x 1398.60 um,
                                2,686,731 um²               2,934,375 um²
period                          8.51 ns                     8.51 ns
setup, slow                     +0.310 ns                   +0.037 ns
hold, slow and fast             +0.145 ns, +0.040 ns        +0.227 ns, +0.071 ns
static IR drop, worst rail      0.108%                      0.098%
power, workload run             101.9 mW                    102.4 mW
utilization, ours (sign-off's)  68.8% (79.9%)               60.8% (73.6%)
synthesized cells               56,344                      57,601
equivalence                     with the Rev C netlist and  with the doubly patched
                                the doubly patched RTL      netlist and RTL
DRC, LVS                        clean                       clean
coverage, lines and branches    100%, 99.6%                 100%, 99.6%
mutants                         27 of 30, 19 of 20          27 of 30, 19 of 20
==============================  ==========================  ==========================

The six earlier revisions were rebuilt in the same run and signed off again with their release figures. The project's own checks passed in the same run on all seven revisions: scan shift through all 8 chains, the four-state reset check (on Rev C's routed netlist with ``ID`` 0x43484E02), the floorplan and scan check (Rev C at the floorplan, placed and routed against its own bars of 64% and 70%), utilization, the clock reports, the unit checks of all three RTL releases and the hand-off checks.

What changed in the layout
--------------------------

The outline is set by the die bound, not by the 56% starting utilization that set Rev A's, so Rev C starts denser: 63.6% at the floorplan, 66.8% placed and 68.8% routed by our definition. The macro columns keep their stacks, so the middle band is 18% smaller and the region under IW1 21%, and the regions run at 74% to 83% routed against Rev A's 61% to 70% at placement. Global routing showed them routable once the corridors beside the macro columns had the Metal2 tracks that Rev A held back (runs/r18_revc_layout.rst). Area was recovered by synthesis at high effort (0.74%) and by shared SRAM ties (15,300 um\ :sup:`2`), and the channels were sized by the nets that cross their mouths, which lifted IW1 by 20 um. Rev C carries 124 spare groups of Rev B2's make, placed by the flow before the clock tree.

What is open
------------

- The cell count is 56,344 in the synthesis report of the Rev C netlist (54,268 logic cells by the sign-off's count) against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- The regions of Rev C stand above the plan's budget density of 70% (73.8% to 83.1% routed), which global routing showed routable, as the review allowed. The recovered area was not enough to bring them to 70%.
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size.
- The testbench is locked for this release, so its weaknesses listed in release 1.2 stand: the draw with seed 3 fails its first bar at 23 of 30 with survivors that unit checks and traces answer but no testbench run catches, mutants 17 and 108 survive the sign-off's own draw, ``STALL_COUNT`` is checked against a band where stalls run during a read, the two edge-placed reads rest on a fixed ``pclk`` phase, and ``presetn`` is never asserted during a transfer to 0x010.
- Rev B2 and Rev B3 keep +0.037 ns of setup at 8.51 ns.
