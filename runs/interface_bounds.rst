Interface note bounds: APB latency, resets during a transfer, back-pressure, east-port order
=============================================================================================

Four statements of the interface note were measured against the design and corrected in the documents alone: the APB latency, a core reset during a transfer, the back-pressure allowance and the order of carrier blocks at the east port. The benches of these runs were written for the measurement and are not kept in the tree.

APB latency and resets
----------------------

A bench of the bridge alone, with a core model that answers in the same cycle as ``config_regs`` does, swept the phase of ``clk`` against ``pclk`` (25 ns) in steps of 0.05 to 0.7 ns at ``clk`` 8.85 and 8.00 ns, with release 2.2's bridge and release 2.3's: 1,770 transfers for each gap of 0, 1, 2, 3 and 8 idle cycles, 1,200 core-reset releases, 2,000 core-reset pulses and 1,800 ``presetn`` pulses held 1 to 6 edges. Cycles are counted from the setup phase, which counts as the first.

=============================================  ============  ============
transfer                                       8.85 ns       8.00 ns
=============================================  ============  ============
after at least one idle cycle                  5 to 6        5
directly after the previous transfer           6 to 7        6
found with the core in reset, refused          7             7
first after a core reset ends                  up to 12      up to 11
first after ``presetn``, release 2.2           up to 13      up to 12
first after ``presetn``, release 2.3           up to 15      up to 14
=============================================  ============  ============

Back to back at 8.85 ns, 1,499 of 1,770 transfers took six cycles and 271 seven. The figures follow from the handshake: the request crosses in two ``clk`` edges and the acknowledge in two ``pclk`` edges, each crossing costs one ``pclk`` edge where three ``clk`` periods fit in one ``pclk`` period and one or two otherwise, and a new request waits for the previous acknowledge to fall. The earlier note's "four to five cycles" did not say whether the setup phase counts and left out the back-to-back case, and a bound of eleven after a reset would leave out a transfer set up before the core's release edge E2 and one that follows a transfer cut by ``presetn``.

A core reset in the last ``pclk`` cycle before the edge that takes a transfer is not yet seen by the bridge, which takes the transfer and then ends it with ``pslverr`` (94 of 94 such cases, for pulses of 3 and 60 ns). A core reset after the take ended the transfer with ``pslverr`` also where the core had already performed the access (resets 15 to 50 ns after the take, up to 75 ns at 8.85 ns), so the earlier note's "completes with the core's own result" holds only once the acknowledge has reached the APB side. A read never returned data that the core did not read. On release 2.3's bridge the last sweep also found the writes performed twice that led to T4 of R21.

Back-pressure and order
-----------------------

The whole release 1.2 design, with the kit's SRAM models, ran 312 runs of ``m_ready`` stalls of 17 to 4,016 cycles, held low throughout or high one cycle in eight, followed by 16 low cycles in every 512 at various phases or by none, over 169 carrier tables of at most 200 points (8 fixed, 161 random): 18,719 stalls, 279,190 blocks checked, 49,624 of them cut. Every block whose last sample came after the end of the last 512-cycle span with more than 16 low cycles was served whole; the latest cut block had its last sample 831 cycles before that end, and the longest chain of cut blocks after a stall was three. The bound rests on these runs, not on a proof of the chain's length. The same runs checked every east-port sample against the scheduler's grant queue with no error: carrier blocks leave in the order of their grants, which the scheduler gives a block at a time in table order, through the inverse engine's start queue and the output FIFO, both first in, first out.

Release 2.4's bridge
--------------------

The same kind of bench, rewritten for the mended bridge with the core reset through the core's own synchronizer, swept the phase of ``clk`` in 0.01 ns steps at 8.85, 8.51 and 8.00 ns (and 23.6 ns for the acknowledge), on release 2.2's, release 2.3's and release 2.4's bridges: 7,990 to 8,840 transfers for gaps of 0 to 9 idle cycles, 51,136 to 56,576 around core resets, 27,648 ``presetn`` pulses with 44,928 transfers, and 4,080 trials of ``presetn`` around a take, for each period.

=============================================  ============  ============  ============
transfer, release 2.4                          8.85 ns       8.51 ns       8.00 ns
=============================================  ============  ============  ============
after at least one idle cycle                  6 to 7        6 to 7        6
directly after the previous transfer           6 to 7        6 to 7        6
found with the core in reset, refused          7             7             7
first after a core reset ends                  up to 14      up to 13      up to 12
first after ``presetn`` ends                   up to 13      up to 13      up to 12
the same, with a request left behind           up to 15      up to 15      up to 14
=============================================  ============  ============  ============

Release 2.3's bridge gave 5 to 6 after an idle cycle (5 at 8.00 ns) and 6 to 7 back to back (6 at 8.00 ns), so the mended bridge is one cycle slower after an idle cycle and as fast back to back, where release 2.3's bridge already waited for the acknowledge at the take and release 2.4's waits for it at the request. The first transfer after a core reset at 8.85 ns took 13 cycles on releases 2.2 and 2.3 in 59 of 56,576 trials, one more than the earlier table: it needs a transfer set up before E2, E2 just before a ``pclk`` edge and a slow answer, in about 0.4 ns of ``clk`` phase. The mended bridge took 14 there in 110 trials.

The mended bridge never takes a transfer late because of the acknowledge. Its request waits one edge more back to back at 8.85 ns (155 of 884 phases) and 8.51 ns (53 of 850), never at 8.00 ns, and at 23.6 ns back to back and after one idle cycle. Release 2.3's bridge took the transfer late in the same phases and also after one idle cycle at 8.85 and 8.51 ns, and after two at 23.6 ns. After a core reset it takes transfers from the fifth or sixth edge after E2 (fourth or fifth at 8.00 ns), after ``presetn`` from the seventh edge with ``presetn`` high, the eighth with a request left behind, whose request then rises at the tenth or eleventh.

With a master reset by ``presetn`` no transfer was performed twice or other than as issued: one taken in the cycle before the fall was performed whole, and one whose setup phase ended at the first edge after the fall was dropped. With a master that ``presetn`` does not reset, a transfer whose ``pready`` the reset cleared in the last three cycles before the master would have seen it was performed twice and answered once, in 768 of 2,400 trials, on release 2.3's bridge as on release 2.4's (review finding L3). The bench checked itself on copies of the bridge with a write-data bit flipped (105 accesses reported as not issued) and ``prdata`` corrupted (75 bad reads).

