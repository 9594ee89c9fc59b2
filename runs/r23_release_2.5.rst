R23: release 2.5, a core reset between the take and the request, in every revision
==================================================================================

Release 2.5 mends the register bridge for a short core reset that the bridge sees at the take of a transfer or before its request rises (review finding M1), lays the mend into all ten revisions, and signs them off with release 1.1's and 1.2's corrected testbench patches. The sixth RTL patch (``eco/apb_core_reset.patch``) is applied after the fourth and fifth to a copy of each released design, and the layouts take all three by release 1.1's functional ECO on the layouts of their earlier releases (plan, "Releases 2.3 to 2.5"). All runs below were made in one build folder, on the release 2.2 and 2.3 layouts of the previous runs.

The fault
---------

Release 2.4's bridge takes a transfer at the edge that ends its setup phase with ``core_alive`` and ``core_ready`` as sampled before that edge, and raises the request one edge later at the earliest, once the previous acknowledge has fallen. A core reset of a few nanoseconds that clears the status synchronizers just before the take is seen there, but back to back the request waits for the previous acknowledge, and by the launch ``core_alive`` was high again while the request's asynchronous clear (``core_ready_sync``) still held it low. ``active`` was set with no request, ``abandon`` needs ``core_alive`` low, and ``finish`` needs an acknowledge, so ``pready`` never came. The bridge's reset check gained the case (case j: 244 back-to-back transfers at 8.85 and 8.51 ns, ``rst_n`` low 0.3 to 6.3 ns early in the second setup cycle and at a few later phases), and release 2.4's bridge fails it at both clocks::

    case j: clk 8.85 ns rising 0.00 ns after the start edge, read of CARRIER[5] (0x114) then write to CARRIER[13] (0x134),
    rst_n low 0.3 ns from 0.3 ns after the first pready edge: FAIL, 1 faults
    apb_reset: core reset between back-to-back transfers, 244 transfers: 7 completed, 212 with pslverr, 25 without pready

The same gap opens wherever the launch waits past a core reset: behind the previous acknowledge, and behind the transfer reset for a master that ``presetn`` does not reset, where an active transfer whose core reset ended before the logic ran again was also left without ``pready``.

The mend
--------

A flip-flop, ``reset_seen``, samples the out-of-reset synchronizer beside ``core_alive`` and marks a core reset shown at any edge while the transfer is taken or active. It keeps the mark through the transfer reset and clears with the transfer. ``abandon`` now covers taken transfers as well as active ones and fires on ``core_alive`` low or the mark, and ``launch`` needs ``core_alive`` high and no mark, so a transfer that has met a core reset is answered with ``pslverr`` as soon as the decode runs, and no request rises for it in functional mode. The request and the held words keep release 2.4's load conditions.

=====================================  ============  ============  ============  ============
bridge's reset check                   release 2.5   release 2.4   release 2.3   release 2.2
=====================================  ============  ============  ============  ============
whole check                            pass          fail, 25      fail, 247     fail, 337
case j, transfers without ``pready``   0 of 244      25 of 244     0 of 244      0 of 244
=====================================  ============  ============  ============  ============

Releases 2.3 and 2.2 fail case j for another reason: they take the transfer late while the previous acknowledge falls, which the note no longer allows, and serve it. Case j sees the core reset at the take in 192 transfers, 129 of them with E2 before the setup edge, and hits release 2.4's window only in the ``clk`` phases where the previous acknowledge is still falling at the take, about 15% of them (finding M5). The check fails unless some case does.

A bridge-only sweep of release 2.4's and 2.5's bridges at 8.85, 8.51 and 8.00 ns (written for this release, not kept in the tree) repeated the interface note's measurements: transfer lengths after an idle cycle, back to back, refused, first after a core reset and first after ``presetn``, with and without a request left behind, and the edges of the first take, all equal between the two bridges and to the note's table and bullets. Of 97,280 to 107,616 core-reset pulses per clock (0.3 to 60 ns, falling from 40 ns before to 147.5 ns after the take), both bridges ended every transfer that the reset met after the take with ``pslverr`` and served every one whose acknowledge had come back first. A reset in the cycle before the take ends the transfer one cycle sooner on release 2.5 (3 cycles, 4 on release 2.4). Those pulses never opened the window of M1, which case j covers. The review's sweep (finding table "Release 2.5 review") found no transfer without ``pready`` on release 2.5's bridge in 15,760 core-reset cases a clock, where release 2.4's left 19 at 8.85 ns.

The review also found that an acknowledge that comes back while ``presetn`` holds the transfer logic is not seen, so a core reset after it ends the transfer with ``pslverr`` (M2, the same on release 2.4, documented), and that in scan mode a core reset between the take and the next edge can leave the request high until the next core reset (M3, test mode only). The patch's comment was reworded for M3 at e6b1f2b, which left every reference netlist byte for byte the same. Rev A and Rev C, which had passed on the earlier comment, were signed off again, and Rev D's first run was stopped at the change.

Layout
------

============  ==============================  =====================  ==========  =====================
revision      ECO on                          cells added, removed   touched     new flip-flops, chain 7
============  ==============================  =====================  ==========  =====================
Rev A         release 1.0's Rev A              247, 168              0.624%      5, 99
Rev C         release 2.0's Rev C              242, 165              0.613%      5, 99
Rev D         release 2.1's Rev D              238, 167              0.610%      5, 99
Rev E         release 2.2's Rev E              234, 168              0.621%      5, 99
Rev E1        release 2.3's Rev E1             164, 121              0.440%      2, 99
============  ==============================  =====================  ==========  =====================

Each copied 188 cells (138 on Rev E1) and changed 88 or 89 registers (52 on Rev E1). The timing rounds after each ECO touched no cell. Rev B's rounds on the mended Rev A sized and moved one cell. Release 1.1's ECO on the mended Rev A and Rev B added 223 cells and removed 47 (0.406%), Rev B2 added 2,337 spare cells on Rev B1 and Rev B3 rerouted 112 nets on Rev B2. Against release 2.2's Rev E, Rev E1 touches 431 cells (0.665% by the sign-off's count, goal 1%). Each ECO took 1 to 2 minutes.

Sign-off
--------

========  ======================  ========  ================  ========  ========  ========  ==================
revision  verdict                 clock     setup, hold fast  power     IR drop   placed    mutants, control
========  ======================  ========  ================  ========  ========  ========  ==================
Rev A     SIGNOFF PASS            8.85      +0.382, +0.071    98.2 mW   0.094%    66,543    27/30, 19/20
Rev B     SIGNOFF PASS            8.51      +0.042, +0.071    102.1 mW  0.098%    66,543    27/30, 19/20
Rev A1    SIGNOFF PASS            8.85      +0.382, +0.071    98.3 mW   0.094%    66,719    27/30, 19/20
Rev B1    SIGNOFF PASS            8.51      +0.042, +0.071    102.2 mW  0.098%    66,719    27/30, 19/20
Rev B2    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,056    27/30, 19/20
Rev B3    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,056    27/30, 19/20
Rev C     SIGNOFF PASS            8.51      +0.310, +0.040    101.8 mW  0.108%    66,498    27/30, 19/20
Rev D     SIGNOFF PASS            8.00      +0.471, +0.074    109.1 mW  0.122%    66,472    27/30, 19/20
Rev E     SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,803    27/30, 19/20
Rev E1    SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,830    27/30, 19/20
========  ======================  ========  ================  ========  ========  ========  ==================

Every revision passed: 29 checks on Rev A and Rev C, which freeze nothing, and 30 on the others, whose frozen checks passed against their bases (Rev B against the mended Rev A, Rev A1 and Rev B1 against the mended Rev A and Rev B with the monitor's flip-flops and leaf buffers as exceptions, Rev B2 and Rev B3 against Rev B1 and Rev B2, Rev D and Rev E against the mended Rev C, and Rev E1 against release 2.2's Rev E with the bridge's new flip-flops as exceptions and 0.665% of cells touched). Rev A1, Rev B1 and Rev B2 passed release 1.1's testbench, 16 of 16 runs, and with it the gate-level runs, coverage and mutants that release 2.4's patch had failed. Rev A1's sign-off::

    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  frozen       6 of 6 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 349 s
    PASS  slack        39 of 39 items passed, 254 s
    SIGNOFF PASS channelizer-reva1: 30 passed; not applicable: rebuilt, levels, faults, record

Against release 2.4 (R22) the slacks, power and drop are the same to the figures shown.

Own checks
----------

Every own check of ``make signoff`` ran on the release 2.5 layouts and designs, beside the sign-offs:

- Scan shift through all 8 chains of each revision, chain 7 with 99 flip-flops (Rev A1, Rev B1, Rev B2 and Rev B3 with the monitor's 22 in chain 4): passed on all ten.
- The four-state reset check on the routed netlists of Rev A, Rev C, Rev D, Rev E and Rev E1 and on the RTL of the release 1.1 and 1.2 designs: passed.
- The floorplan and scan check: Rev A's placement against Rev A's bars, the routed Rev A1, Rev B1, Rev B2 and Rev B3 against them, and the routed Rev C, Rev D, Rev E and Rev E1 against Rev C's: passed.
- Utilization from each sign-off: Rev A and Rev B 72.8% by the sign-off (59.6% ours), Rev A1 and Rev B1 72.9%, Rev B2 and Rev B3 73.6%, Rev C 80.0%, Rev D 80.2%, Rev E and Rev E1 79.7%: passed.
- The unit checks of the 1.0, 1.1 and 1.2 designs: 13 of 13 each, release 1.1's back-pressure run included.
- The gate checks of Rev E's design against release 1.2's, both with the bridge patches: 13 of 13, every port record equal.
- The bridge's reset check: release 2.5's bridge passed, the bridges of releases 2.4, 2.3 and 2.2 failed.
- The hand-off views of all ten revisions and their checks (runs/handoff.rst, "Release 2.5").

CI ran on 60a5d04 in a clean clone with an empty home and passed in 19.1 minutes, release 1.1's bench included.

What was not run
----------------

The sign-off's release run was not run on any revision of release 2.5, and no clean-checkout ``make signoff`` was run: every figure comes from the runs above in one build folder, from committed files.
