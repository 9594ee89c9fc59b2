Release 1.1
===========

Release 1.1 adds the back-pressure monitor to both signed-off revisions of release 1.0: ``STALL_MAX`` at 0x010, the largest stall count of a window, and ``STATUS.stall_budget``, set by the 17th stall of a window (doc/interface.rst, "Back-pressure monitor"). The change came after sign-off, so it was made as a functional ECO on each revision's routed database and not by a new run of the flow. Rev A1 is Rev A with the monitor at 8.85 ns, and Rev B1 is Rev B with the monitor at 8.51 ns. The figures below come from ``make signoff`` on a clean checkout of 60237fe, which also rebuilt and signed off both 1.0 revisions from the unchanged 1.0 sources, and from the release runs of the sign-off (``signoff run --release``) on the same layouts, which passed with the record check 19 of 19 for each. Commits after 60237fe change records and documents only.

Contents
--------

- The RTL and testbench patch in eco/, which make applies to a copy of the 1.0 sources under build/, and the patched design's description for the sign-off. rtl/ and tb/ are those of release 1.0.
- The functional ECO: the netlist patch against the patched netlist (``scripts/eco_netlist.py``), the layout script on the signed-off database (``flow/functional_eco.tcl``), the Rev B rounds where a path misses, and the change list against the 1.0 layout (``scripts/eco_changes.py``). ``make reva1`` and ``make revb1`` run it.
- Sign-off configurations ``signoff/channelizer_reva1.toml`` and ``signoff/channelizer_revb1.toml`` with the locked limits, each revision's clock, a frozen table against its own 1.0 DEF and the 1% touched-cell goal.
- For each of the four revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev A1 and Rev B1 also carry their change lists and touched-cell counts. doc/integration.rst says which GDS is which.

Sign-off
--------

==============================  ========================  ========================
figure                          Rev A1                    Rev B1
==============================  ========================  ========================
verdict of the whole run        SIGNOFF PASS              SIGNOFF PASS
verdict of the release run      SIGNOFF PASS              SIGNOFF PASS
period                          8.85 ns                   8.51 ns
setup, slow                     +0.382 ns                 +0.042 ns
hold, slow and fast             +0.227 ns, +0.071 ns      +0.227 ns, +0.071 ns
static IR drop, worst rail      0.094%                    0.098%
power, workload run             98.5 mW                   102.4 mW
cells touched against 1.0       271, 0.407% of 66,643     272, 0.408% of 66,644
  (added, removed)              (225, 46)                 (226, 46)
frozen check                    6 of 6, 26 allowed        6 of 6, 26 allowed
                                clock-tree changes        clock-tree changes
equivalence                     with the patched netlist  with the patched netlist
                                and the patched RTL       and the patched RTL
DRC, LVS                        clean                     clean
coverage, lines and branches    100%, 99.6%               100%, 99.6%
mutants                         27 of 30, 19 of 20        27 of 30, 19 of 20
==============================  ========================  ========================

Both 1.0 revisions were rebuilt from the 1.0 sources in the same run and signed off again with the figures of release 1.0. The project's own checks passed in the same run on all four revisions: scan shift through all 8 chains (chain 4 holds 1,395 flip-flops in Rev A1 and Rev B1), the four-state reset check on the 1.0 netlist and on the patched RTL, the floorplan and scan check (routed for Rev A1 and Rev B1), utilization, the clock reports, the unit checks and the hand-off checks.

What changed in the layout
--------------------------

Each ECO copied the cones of the 22 new and 11 changed registers (``rdata_core[0]`` to ``[9]`` and ``error_core`` of the register bridge) from the patched netlist, stopping at every net whose function the layout already carried, and removed the 46 cells left without load. The new flip-flops are scan flip-flops in chain 4, which now holds 1,395, on four new clock leaf buffers beside the existing leaves. Electrical repair added buffers on the new nets only, with every other cell locked. No existing cell was resized or moved, and the timing rounds found nothing to repair. runs/r16_release_1.1_eco.rst records the attempts, failed ones included.

What is open
------------

- The cell count is 57,536 in the synthesis report of the patched netlist (55,307 logic cells by the sign-off's count) against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size.
- Mutants 17 and 108 survive in the sign-off's draw, as in release 1.0, and a draw with another seed leaves seven survivors in the 1.0 logic. No mutant of the monitor survived any of five draws (runs/mutants.rst).
- The bench cannot see window starts or the edge at which the core takes a transfer, so it carries both as bands, and its same-edge cases rest on a fixed ``pclk`` phase giving a fixed edge. The sign-off's equivalence holds the layouts to the RTL.
- The stall flip-flop has the block's largest clock-pin slew, 0.115 ns at typical against 0.150 ns, on its own leaf buffer.
- The ECO added four clock leaf buffers where the review's plan allowed one, because no leaf within reach of the 22 flip-flops had room under the fanout limit of 8 (doc/design_review.rst, E1).
- Rev B1 keeps Rev B's +0.042 ns of setup at 8.51 ns.
