Release 2.3
===========

Release 2.3 adds Rev E1, Rev E with a reset race of the register bridge mended. In every earlier release the APB reset clears, at once, the logic that decides when the bridge's request and its held address, data and direction load, although the request and the held words themselves survive ``presetn`` so that the core finishes what it has seen. A ``presetn`` that falls in the last nanosecond before a rising ``pclk`` edge can then load the request apart from the held words, and the core performs an access that the master never issued, or repeats a finished write. Rev E1 keeps Rev E's ports, registers, ``ID`` (0x43484E02), clock (8.00 ns), outline, pins, grid, macros and clock tree, and is made by a functional ECO on Rev E's signed-off layout. The nine released revisions are unchanged and rebuild from the same sources. The figures below come from ``make signoff`` on a clean checkout of 29f2284, which rebuilt and signed off all ten revisions in 2 h 56 min, with Rev E1's final DEF byte for byte that of its development layout. CI (``make ci``, empty home folder, clean clone) passed on 29f2284 in 11.2 minutes beside the first layout steps of that run, 0.8 of them for release 2.3's lock, design and bench checks and the bridge's reset check. Commits after 29f2284 change records, documents, tool notes, the list of open items and the picture of Rev E1.

Contents
--------

- The fourth patch, ``eco/apb_reset.patch``, applied after the other three (``eco/design_2.3.json``): the bridge's transfer logic is reset synchronously from a copy of the APB reset taken through two more ``pclk`` flip-flops, the decode reads its own copy of ``pready`` and decides nothing while that reset is asserted, a transfer stays active through it while the master presents it, and the acknowledge synchronizer has no reset. ``pready``, ``pslverr`` and ``prdata`` keep the raw asynchronous clear.
- The bridge's reset check (``make apb-reset-check``, ``tests/apb_reset``): a unit bench of the bridge in which ``presetn`` falls before, at and after the edges that end setup phases and ``pready`` cycles, in pulses across one edge or within one cycle, and at random in 300 transfers. The load conditions of the request and the held words must hold through the last nanosecond before every ``pclk`` edge, and every access that the core model sees must be one that the master issued, once. Release 2.3's bridge must pass and release 2.2's must fail.
- Rev E1 (``make reve1``): the four patches applied to a copy and synthesized as Rev E's netlist is, the changed cones copied into Rev E's layout by ``scripts/eco_netlist.py`` and ``flow/functional_eco.tcl``, which now clock and stitch a new register on its own clock, place a register whose data input is a choice of nets before choosing its other inputs, and take a port's net only where no buffered copy exists; then Rev E's rounds at 8.00 ns and the change list against Rev E.
- ``signoff/channelizer_reve1.toml`` (``channelizer-reve1``), which includes the locked Rev E limits and freezes ports, clock tree, pins, pin order, outline and TopMetal1 against Rev E's final layout, with the bridge's three new flip-flops and their leaf buffers as the only exceptions, and holds the touched share to 1%.
- The interface note and the integration notes state the APB latency by case, the transfers around either reset, the back-pressure allowance over any 512 consecutive cycles, the order of carrier blocks at the east port, and how the chip must drive ``presetn`` on each revision.
- For each of the ten revisions, from ``make handoff``: GDS, LEF abstract, Liberty at slow, typical and fast, the routed netlist, SPEF and plain SDC. Rev E1's folder carries its change list against Rev E.

Sign-off
--------

==============================  ==========================  ==========================
figure                          Rev E1                      Rev E, for comparison
==============================  ==========================  ==========================
verdict of the whole run        SIGNOFF PASS                SIGNOFF PASS
frozen                          against Rev E: ports,       against Rev C: ports, pins,
                                clock tree, pins, pin       pin order, outline,
                                order, outline, TopMetal1   TopMetal1: passed
                                passed, 3 flip-flops and
                                1 leaf buffer excepted
change                          217 cells added, 167        laid out afresh
                                removed, 0.593% of 64,737
period                          8.00 ns                     8.00 ns
setup, slow                     +0.053 ns                   +0.053 ns
hold, slow and fast             +0.204 ns, +0.070 ns        +0.204 ns, +0.070 ns
static IR drop, worst rail      0.100%                      0.100%
power, workload run             91.6 mW (limit 101.9 mW)    91.6 mW
utilization, ours (sign-off's)  68.4% (79.7%)               68.4% (79.7%)
placed cells                    64,787                      64,737
equivalence                     with the release 2.3        with the Rev E netlist and
                                netlist and the RTL of all  the RTL of three patches
                                four patches
DRC, LVS                        clean                       clean
coverage, lines and branches    99.65%, 99.63%              100%, 99.6%
mutants                         27 of 30 with the extra     26 of 30 with the extra
                                bench (26 of 30 by the      bench (25 of 30 by the
                                testbench alone), 19 of 20  testbench alone), 20 of 20
release run                     SIGNOFF PASS, 31 checks,    SIGNOFF FAIL on the mutant
                                record 19 of 19, 26 of 30   bar alone
                                mutants by the testbench
==============================  ==========================  ==========================

The nine earlier revisions were rebuilt in the same run and signed off again with their release figures (runs/signoff.csv unchanged). The project's own checks passed in the same run on all ten revisions, with Rev E1's scan shift through all 8 chains (chain 7 with 97 flip-flops), the four-state check of its routed netlist, its routed floorplan and scan check (68.4%), the bridge's reset check (release 2.3's bridge passes; release 2.2's fails 62 times in 6 cases, as required) and its hand-off views at 8.00 ns (at most 0.98 ps optimistic and 6.72 ps pessimistic against flat timing; runs/handoff.rst). Records: runs/r21_reve1_eco.rst, runs/signoff_rev_e1.rst, runs/interface_bounds.rst, doc/design_review.rst ("Release 2.3 review").

What the chip must do
---------------------

- On Rev A to Rev E, drive ``presetn`` from a ``pclk`` flip-flop, so that it never falls in the last nanosecond before a rising edge.
- On every revision, if the APB master is reset by ``presetn`` and clears its outputs with it at once, drive ``presetn`` from a ``pclk`` flip-flop. Rev E1's mend covers ``presetn`` itself, but such a master's ``psel`` falls into the same decode (doc/design_review.rst, K3).
- Time the chip again with Rev E1's own views, and record which revision it carries, since ``ID`` does not tell Rev E1 from Rev E.

Known limits
------------

- The bridge of Rev A to Rev E keeps the race (``signoff/pending``).
- Rev E's release run still fails the mutant bar (25 of 30 by the locked testbench), where Rev E1's passes (26 of 30).
- The items of release 2.2 stand: setup +0.053 ns at 8.00 ns, the region under IW1 686 um² over its routed budget, no metal fill in the block, the kit's extra decks not run, the cell count over the planned 32,000, the bench weaknesses listed since release 1.2, and Rev B2 and Rev B3 at +0.037 ns.
