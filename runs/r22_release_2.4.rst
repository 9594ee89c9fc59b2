R22: release 2.4, the bridge's request an edge after the take, in every revision
================================================================================

Release 2.4 mends the register bridge for an APB master that ``presetn`` clears at once (review finding L1) and lays the mend into all ten revisions. The fifth RTL patch (``eco/apb_request.patch``) is applied after the fourth to a copy of each released design, and the layouts take it by release 1.1's functional ECO (plan, "Releases 2.3 and 2.4"). All runs below were made in one build folder, whose Rev A, Rev C, Rev D and Rev E layouts ``make final``, ``eco-hold``, ``revc``, ``revd`` and ``reve`` had rebuilt first from the committed flow (221, 478, 243 and 459 s), with release 2.3's Rev E1 rebuilt by ``make reve1``.

The fault in the bridge's reset check
-------------------------------------

The check's master now also clears ``psel``, ``penable``, ``pwrite``, ``paddr`` and ``pwdata`` on its own 0.1 to 0.9 ns after ``presetn`` falls, and the window check judges each change in the last nanosecond before a ``pclk`` edge by what it can lead to: at an edge that ends a setup phase the load conditions of the request and the held words must not split, and at no edge may the request rise with held words that may be mixed. Release 2.3's bridge fails, first on a read of ``PROFILE_B[7]`` whose setup edge sees ``presetn`` fall 0.95 ns before it while the held words keep an earlier write to ``CARRIER[3]``::

    41900.000 ns: at the edge that ends the setup phase of transfer 135 (read of PROFILE_B[7] (0x23c)),
    presetn having fallen 0.950 ns before it with the master cleared at once: start may split there; ...
    for example a write of 0xf0000000 to ID (0x000), not issued by the master
    apb_reset: FAIL, 31 faults in 9 cases

Release 2.2's bridge fails 116 times in 20 cases. Release 2.4's passes (8,056 edges, 794 of them ending a setup phase, no fault, 697 core accesses for 806 transfers), and copies of it with the held words loaded on ``start``, or the request raised on ``start``, fail with 7 and 38 faults.

Attempts on the RTL
-------------------

- **B1, the held words on the take.** The first patch kept the held words on ``start`` and raised the request at the next edge from a new flip-flop, ``taken``, with the take still waiting for the previous acknowledge. Its held words' load condition splits when ``psel`` falls at the setup edge, which the extended check's setup-edge rule reports (a copy of B2 with the held words on ``start`` fails with 7 faults; B1 itself ran only the earlier check, which it passed). Release 1.1's locked testbench failed its back-pressure run::

      fail run/test=backpressure: BENCH FAIL, after: ERROR 50303.7 ns cycle 5684: STALL_MAX write not on the 17th stall of the count

- **B2, the final patch.** The held words load at every edge while the bridge is idle, the take no longer waits for the acknowledge, and the request waits for it instead. The locked testbenches of releases 1.0, 1.2 and 2.2 pass 16 of 16. Release 1.1's fails the same run at the same cycle, as it must for any bridge whose request rises an edge later.

A trace of release 1.1's run shows why (review finding L2). The calibration write takes seven ``pclk`` cycles from call to return at 8.85 ns, one more than before, so the trial starts its second phase-locked write eight cycles after the first and keeps ``m_ready`` high for 15 ``clk`` cycles after the count restarts (cycles 5642 to 5656). The output FIFO runs dry after 8 of them (``m_valid`` low from cycle 5650), the two planned stalls at 5657 and 5658 see no valid sample and are not counted, and the target write meets the 15th stall, not the 17th. The same monitor RTL passes release 1.2's testbench. Under the project's simulator, release 1.1's unit checks fail the same run (12 of 13 pass) on a read that the trial leaves ambiguous.

Layout
------

============  ==============================  =====================  ==========  =====================
revision      ECO on                          cells added, removed   touched     new flip-flops, chain 7
============  ==============================  =====================  ==========  =====================
Rev A         release 1.0's Rev A              240, 168              0.614%      4, 98
Rev C         release 2.0's Rev C              238, 165              0.607%      4, 98
Rev D         release 2.1's Rev D              224, 165              0.586%      4, 98
Rev E         release 2.2's Rev E              223, 168              0.604%      4, 98
Rev E1        release 2.3's Rev E1             142, 116              0.398%      1, 98
============  ==============================  =====================  ==========  =====================

Each copied 176 to 179 cells and changed 88 registers (51 on Rev E1): the 43 held bits, whose load condition changed, and the bridge's transfer logic. The timing rounds after each ECO touched no cell. Rev B's rounds on the mended Rev A sized 2 cells. Release 1.1's ECO on the mended Rev A and Rev B added 235 cells and removed 47 (0.424%), as on release 1.0's layouts, and Rev B2 and Rev B3 followed from them with 2,356 spare cells and 101 rerouted nets. Against release 2.2's Rev E, Rev E1 touches 412 cells (0.636%), under its 1% goal.

The first Rev A1 ECO on the mended Rev A stopped at the patch's fourth cell, whose name (``eco_cell_4``) the bridge ECO had already taken (finding L6). The bridge ECO's cells and nets are now named ``bridge_*``, and the layout script gives split and leaf buffers the next free number. The first ECOs name everything as before.

Sign-off
--------

========  ======================  ========  ================  ========  ========  ========  ==================
revision  verdict                 clock     setup, hold fast  power     IR drop   placed    mutants, control
========  ======================  ========  ================  ========  ========  ========  ==================
Rev A     SIGNOFF PASS            8.85      +0.382, +0.071    98.2 mW   0.094%    66,536    27/30, 19/20
Rev B     SIGNOFF PASS            8.51      +0.042, +0.071    102.1 mW  0.098%    66,536    27/30, 19/20
Rev A1    SIGNOFF FAIL (bench)    8.85      +0.382, +0.071    98.3 mW   0.094%    66,724    not drawn
Rev B1    SIGNOFF FAIL (bench)    8.51      +0.042, +0.071    102.2 mW  0.098%    66,724    not drawn
Rev B2    SIGNOFF FAIL (bench)    8.51      +0.037, +0.071    102.2 mW  0.098%    69,080    not drawn
Rev B3    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,080    27/30, 19/20
Rev C     SIGNOFF PASS            8.51      +0.310, +0.040    101.8 mW  0.108%    66,494    27/30, 19/20
Rev D     SIGNOFF PASS            8.00      +0.471, +0.074    109.1 mW  0.122%    66,460    27/30, 19/20
Rev E     SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,792    27/30, 19/20
Rev E1    SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,813    27/30, 19/20
========  ======================  ========  ================  ========  ========  ========  ==================

Own checks
----------

Every own check of ``make signoff`` ran on the release 2.4 layouts and designs, beside the sign-offs:

- Scan shift through all 8 chains of each revision, chain 7 with 98 flip-flops (Rev A1, Rev B1, Rev B2 and Rev B3 with the monitor's 22 in chain 4, 1,395): passed on all ten.
- The four-state reset check on Rev A's routed netlist, on the RTL of the release 1.1 and 1.2 designs and on the routed netlists of Rev C, Rev D, Rev E and Rev E1: passed.
- The floorplan and scan check: Rev A's placement at 58.5%, the routed Rev A1 (59.8%), Rev B1, Rev B2 and Rev B3 (60.9%) against Rev A's bars, and Rev C (68.9% routed), Rev D (69.2%), Rev E (68.4%) and Rev E1 (68.5%) against Rev C's: passed, with the ECO's flip-flops allowed as chain spread.
- The unit checks: the 1.0 and 1.2 designs 13 of 13, the 1.1 design 12 of 13 (the back-pressure run, as above).
- The gate checks of Rev E's design against release 1.2's, both with the bridge patches: 13 of 13, every port record equal.
- The bridge's reset check: release 2.4's bridge passed, release 2.3's and release 2.2's failed.
- The hand-off views of all ten revisions and their checks (runs/handoff.rst, "Release 2.4").

What was not run
----------------

The sign-off's release run was not run on any revision of release 2.4, and no clean-checkout ``make signoff`` was run: every figure comes from the runs above in one build folder, from committed files.
