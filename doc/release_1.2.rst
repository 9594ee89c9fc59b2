Release 1.2
===========

Release 1.2 readies the Rev B stepping for fixes in metal only. Rev B's base layers have not gone out, so they now carry spare cells: Rev B2 is Rev B1's signed-off layout with 123 spare groups added in its filler space, with Rev B1's function. Rev B3 is Rev B2 with one late change made in metal only: ``STALL_MAX`` bits 25:16 read the window's stall count (``STALL_COUNT``), and ``ID`` reads 0x43484E02 (doc/interface.rst, "Back-pressure monitor"). Rev A1 stays as released in 1.1. The figures below come from ``make signoff`` on a clean checkout of bc6608d, which also rebuilt and signed off the four revisions of releases 1.0 and 1.1 from their unchanged sources, and from the release runs of the sign-off (``signoff run --release``) on the same Rev B2 and Rev B3 layouts, which passed with the record check 19 of 19 and 18 of 18. Commits after bc6608d change records and documents only.

Contents
--------

- The second RTL and testbench patch, ``eco/stall_count.patch``, which make applies after the release 1.1 patch to a copy of the sources under build/, and the doubly patched design's description ``eco/design_1.2.json``. rtl/ and tb/ hold release 1.0, and the release 1.1 patch is unchanged.
- The spare insertion (``make revb2``): ``scripts/spare_keepout.py`` and ``flow/spare_cells.tcl``. The metal-only change (``make revb3``): the cones of ``scripts/eco_netlist.py --cones``, their mapping onto the spare types, the choice of spares (``scripts/spare_map.py``) and ``flow/metal_eco.tcl``, which stops before writing if any base cell would change.
- Sign-off configurations ``signoff/channelizer_revb2.toml`` and ``signoff/channelizer_revb3.toml`` with the locked limits, 8.51 ns and frozen tables against Rev B1 and Rev B2.
- For each of the six revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev B2 also carries its change list and spare groups, and Rev B3 its change list and the spares used and left. doc/integration.rst says which GDS is which and how software tells Rev B2 from Rev B3.

Sign-off
--------

==============================  ==========================  ==========================
figure                          Rev B2                      Rev B3
==============================  ==========================  ==========================
verdict of the whole run        SIGNOFF PASS                SIGNOFF PASS
verdict of the release run      SIGNOFF PASS, record        SIGNOFF PASS, record
                                19 of 19                    18 of 18
period                          8.51 ns                     8.51 ns
setup, slow                     +0.037 ns                   +0.037 ns
hold, slow and fast             +0.227 ns, +0.071 ns        +0.227 ns, +0.071 ns
static IR drop, worst rail      0.098%                      0.098%
power, workload run             102.4 mW                    102.4 mW
cells touched                   2,214 added, 3.21% of       none; 100 nets rerouted
                                68,981 (sign-off's count)
frozen check                    8 of 8, ``spare_*`` the     8 of 8, no exception
                                only exception
equivalence                     with the release 1.1        with the doubly patched
                                netlist and RTL             netlist and RTL
DRC, LVS                        clean                       clean
coverage, lines and branches    100%, 99.6%                 100%, 99.6%
mutants                         27 of 30, 19 of 20          27 of 30, 19 of 20
==============================  ==========================  ==========================

The four revisions of releases 1.0 and 1.1 were rebuilt in the same run and signed off again with their release figures. The project's own checks passed in the same run on all six revisions: scan shift through all 8 chains (Rev B2 and Rev B3 with Rev B1's chain lengths), the four-state reset check on the 1.0 netlist and on the RTL of both patched releases, the floorplan and scan check (routed for the four ECO revisions), utilization, the clock reports, the unit checks of all three releases and the hand-off checks.

What changed in the layout
--------------------------

Rev B2 has 123 groups of 19 cells (two NAND2, two NOR2, NAND3, NOR3, AND2, OR2, A21OI, O21AI, A22OI, MUX2, XOR2, two inverters, a buffer of drive 4, an antenna diode and its own tie-high and tie-low cells), 2,337 cells and 21,201 um2. 106 groups fill the grid of 150 um tiles and 17 more sit over the control units. 24 tiles under the macro columns have no rows, and 21 tiles had no room clear of the existing wiring. Utilization rose from 59.7% to 60.8% (the sign-off's figure from 72.8% to 73.6%). Only fillers gave way, and no existing net was rerouted.

Rev B3 changed 12 read-data registers of the register bridge. Eight take their present data merged with a product of layout nets and four their whole new cone: 39 gates on spares of 12 groups and one spare buffer for a decode net that had no room under the fanout limit. The 40 new nets have 3.5 mm of wire. No cell of the base layers was added, removed, moved or resized, fill included, and the grid's TopMetal1 and TopVia1 shapes are unchanged. runs/r17_release_1.2_spares_metal.rst records the attempts, failed ones included, and the guard seen to stop on a wrong input.

What is open
------------

- The cell count is 57,601 in the synthesis report of the doubly patched netlist (55,424 logic cells by the sign-off's count) against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size.
- The draw with seed 3 fails its first bar at 23 of 30 with survivors in the 1.0 logic, which unit checks and traces answer but no testbench run catches. Mutants 17 and 108 survive in the sign-off's own draw, as before (runs/mutants.rst).
- The bench checks ``STALL_COUNT`` against a band where stalls run during a read, and its two edge-placed reads rest on a fixed ``pclk`` phase giving a fixed edge. ``presetn`` is never asserted during a transfer to 0x010.
- Fewer spare groups sit over the register block than planned (7 of 16 over ``apb_bridge`` and ``config_regs``), because that region is dense in cells and in Metal2. Rev B3 still found its spares within 224 um of their targets.
- Rev B2 and Rev B3 keep +0.037 ns of setup at 8.51 ns, 5 ps less than Rev B1.
- A fix that needs a new register cannot be made in metal. It is an all-layer change, as release 1.1 was.
