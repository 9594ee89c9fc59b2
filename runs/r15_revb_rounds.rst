R15: Rev B rounds on the R14 layout
===================================

The Rev B script was rewritten as a real ECO (2e2ab9b): repair at 8.51 ns on Rev A's routed database with the clock cells, registers and macros frozen, legalization of the changed cells only, incremental rerouting of their nets, extraction and timing, in rounds. It took four attempts to a clean result. The first ran on the 0.10 ns recovery trial (variant ``trial_m10``), the others on the Rev A layout ``base_eco``, which has the same figures. Each started from +0.081 ns at 8.51 ns with two endpoints under the 0.1 ns margin, both in the first twiddle table.

Attempt 1: the repair command on the routed layout
---------------------------------------------------

We called the flow's setup repair with a 0.1 ns margin, sizing and swaps first. It tried a few cells on the two endpoints, took every change back and reported that it could not repair all setup violations. Hold repair padded one buffer. The second round changed no cell and ended, but its repair had taken the wires off the nets it tried, so the flow's final report found three open nets (``net9930`` among them) and kept no parasitics. The log lines are among the excerpts in tools/README.rst.

Fix: every net that has lost its wires since the start is rerouted with the changed cells' nets, and a round ends only after routing. The repairs now time against a clock 0.1 ns shorter, so that the endpoints count as misses rather than as margin.

Attempt 2: against the shorter clock
------------------------------------

At 8.41 ns the two endpoints missed by 0.019 ns, and the repair still kept nothing. Its tries took the wires off 542 nets, whose rerouting moved the worst slack at 8.51 ns from +0.081 to +0.085 ns in round 1 and to +0.071 ns in round 2, with one cell touched. The repair's sizing weighs a change on extracted wires against its area and found no gain, although the path is 40 cells of drive 1 or 2.

Fix: the script sizes the paths itself. Each missing endpoint's worst path is taken cell by cell, longest stage first, each cell is tried at the next drive strength of its kind among those in use, and a size stays only if the endpoint gains more than 1 ps. The repair command is kept for buffering, where sizing leaves a miss.

Attempt 3: legalization
-----------------------

The first size kept was ``_060029_``, a NOR2 from drive 1 to 2. Fillers had been taken out only in its own row, and the legalizer could move it 2 um up or down, so detailed placement failed on that one cell.

Fix: fillers within 20 um are taken out of the changed cell's row and the rows next to it, and the displacement limit is 20 um by 8 um.

Attempt 4
---------

One round closed Rev B. The NOR2 moved 17.8 um and one row, and six nets were rerouted::

    Rev A     setup +0.081 (2 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
    round 1: 1 sized up for setup, 1 cells changed in all, 18 fillers taken out, 6 nets rerouted
    round 1   setup +0.118 (0 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)

==============================  ==========  ==========
figure at 8.51 ns (flow)        Rev A       Rev B
==============================  ==========  ==========
setup, slow                     +0.081      +0.118
endpoints under 0.1 ns          2           0
hold, slow                      +0.178      +0.178
hold, fast                      +0.079      +0.079
cells added                                 0
cells resized                               1
cells moved                                 1
cells removed                               0
==============================  ==========  ==========

The sign-off's frozen check, run alone on this layout, passed 6 of 6 items with ``cells_resized`` 1, ``cells_moved`` 1 and ``nets_rerouted`` 4, so the start is no longer the final layout and the check judges the change. The script now counts a cell that was resized and moved as both, as the check does. ``scripts/eco_diff.py``, cut down to the macros and the grid's shapes, passed, and was seen to fail on a copy of the Rev B DEF with IW0 moved by 1,000 um and on one with a Metal5 grid shape deleted.

Rounds at tighter clocks
------------------------

To see the rounds on larger changes than Rev B needs, we ran the same script on the same Rev A layout at 8.35 ns and at 8.1 ns, into scratch variants, without the final report, the GDS or a sign-off. At 8.35 ns the first run showed that the repairs can shift a few unchanged cells of a row by a site (ten cells in round 2), whose nets were not rerouted. From 8035c1e such cells are legalized and rerouted with the changed ones, the script stops if a frozen cell changes or if legalization moves a locked cell, and the Rev B layout at 8.51 ns comes out byte for byte the same as before.

=============================  =========================  =========================
figure                         8.35 ns                    8.1 ns
=============================  =========================  =========================
setup before (flow)            -0.079, 21 under 0.1 ns    -0.329, 82 under 0.1 ns
rounds                         2                          3
setup after                    +0.107                     +0.103
hold after, slow / fast        +0.178 / +0.079            +0.179 / +0.079
cells added                    0                          1,143
cells resized                  28                         708
cells moved                    23                         450
touched share                  0.08%                      3.46%
=============================  =========================  =========================

At 8.1 ns the first round added 582 buffers, some of which the legalizer had to move beyond the displacement limit, and the round ended at -4.097 ns. We did not trace that path, and the second round mended it. The rounds never reached the 4.5% stop, and no hold endpoint came under its margin.
