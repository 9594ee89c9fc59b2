Release 1.0
===========

Release 1.0 hands the channelizer to chip integration in both revisions. Rev A runs ``clk`` at 8.85 ns (113 MHz) and Rev B at 8.51 ns (117.5 MHz). Both come from one netlist, synthesized against 8.51 ns, and Rev B is Rev A's routed layout after timing ECO rounds. The figures below come from ``make signoff`` on a clean checkout of 8035c1e, and the release runs of the sign-off (``signoff run --release``) on the same layouts. Commits after 8035c1e change records, documents and comments only.

Contents
--------

- RTL of every unit with the nine SRAMs, the specification (doc/plan.rst, doc/interface.rst), the reference model, the self-checking testbench and the unit checks.
- Constraints for the functional and scan shift modes, synthesis, and the layout flow with its hooks, power recovery, the hold ECO and the Rev B rounds.
- For each revision, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF at each corner and plain SDC for each mode at the revision's clock. Rev B also carries its change list and touched-cell counts. doc/integration.rst tells the chip how to use them.

Sign-off
--------

==============================  ========================  ========================
figure                          Rev A                     Rev B
==============================  ========================  ========================
verdict of the whole run        SIGNOFF PASS              SIGNOFF PASS
verdict of the release run      SIGNOFF PASS              SIGNOFF PASS
period                          8.85 ns                   8.51 ns
setup, slow                     +0.382 ns                 +0.042 ns
hold, slow and fast             +0.227 ns, +0.071 ns      +0.227 ns, +0.071 ns
static IR drop, worst rail      0.094%                    0.098%
power, workload run             98.4 mW                   102.3 mW
cells touched against Rev A                               2 of 66,464 (0.003%)
DRC, LVS                        clean                     clean
coverage, lines and branches    100%, 99.6%               100%, 99.6%
mutants                         27 of 30, 19 of 20        27 of 30, 19 of 20
==============================  ========================  ========================

The project's own checks passed in the same run: scan shift through all 8 chains of both revisions, the four-state reset check, the floorplan and scan check, utilization, the clock reports, the unit checks and the hand-off checks of both revisions.

What is open
------------

- The cell count is 57,541 at synthesis against the planned 32,000, inside the limit of 64,000 (signoff/pending).
- The kit's extra DRC decks and the density check are not part of the sign-off, as a release run leaves them out at this size.
- Mutants 17 and 108 survive in the sign-off's draw. The unit checks catch both, but they reach inside the design and run outside the sign-off.
- Rev B keeps +0.042 ns of setup at 8.51 ns by the sign-off's extraction.
- Power recovery in Rev A saved 0.1% of the workload's power, since the worst paths were already built of the smallest cells.
- The hand-off netlist with its antenna diodes was not put through LVS, and the GDS is handed over as the flow merged it.
