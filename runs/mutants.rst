Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic. The last whole
run (``make signoff`` on a clean checkout of 8035c1e, Rev A and Rev B alike) caught 27 of
30 and 19 of 20, against bars of 26 and 14. Its survivors are 17, 22, 28 and 108 below,
and mutant 31 was set aside by the sign-off's rule for reads that no output uses, without
a proof. The same draw gave the same verdicts on 6c86e59 and acb974c, and again with the
gated clock checks and the ``slot_order`` mode added to the testbench (``--only
design,bench,coverage,mutants``). Coverage stayed at 100% of lines (1107) and 99.6% of
branches (529 of 531). The run before those (68aa5f3) caught 26 of 30 and 19 of 20.

Two survivors of the first draw (a stuck first stage of the APB core-ready synchronizer,
and an inverted warm-up bit of the core side of the bridge) were caught once the
``core_reset`` run slowed ``clk`` after the release and added a scan-mode reset step. Five
survived over the draws. Each was traced through the RTL, and the east port and APB
outputs of each mutant were compared cycle by cycle with the unmutated design on all 12
runs:

====  ==========================================  ==========================================
no.   mutant                                      finding
====  ==========================================  ==========================================
17    inverse engine's clock-gate enable stuck    equivalent at the ports: the gate closes
      at 1                                        only with no carrier queued, no start and
                                                  no readout, when every state update waits
                                                  for a grant; only an unused RAM read moves.
                                                  The gated clock checks fail all 13 runs
                                                  on it.
22    ``entry_valid`` of the scheduler never      equivalent: every use is ANDed with
      reset                                       ``walk_on``, which is reset and which loads
                                                  ``entry_valid`` with 0 as it rises
28    ``entry_enable`` never reset                equivalent: reloaded from the table at
                                                  every edge and read only a cycle after
                                                  ``entry_valid`` is first set
31    multiplier's ``pass`` flag never reset      equivalent: reloaded at every engine edge
                                                  long before a valid pair arrives (proved in
                                                  an earlier draw, set aside in this one)
108   the inverse engine's ``older`` slot choice  a fault, since the interface now fixes the
      inverted                                    order (the carrier started first goes
                                                  first), but not visible at the ports: it
                                                  moves only the cycles of transfers. The
                                                  ``slot_order`` run reaches it in every
                                                  block, and the slot order check fails on
                                                  it.
====  ==========================================  ==========================================

The mask lanes' gate enable stuck at 1 is not in the draw. It was applied by hand to a
copy of the RTL: all 13 runs of the testbench pass on it, and the gated clock checks fail
all 13.

Unit checks
-----------

The testbench cannot see inside the design, because the sign-off rules keep it at the
ports. ``make unit-checks`` therefore runs it again with checks bound into the inverse
engine and both mask lanes, over the 12 sign-off runs and the ``slot_order`` run. With
``scan_en`` low they hold each gate to the cycles that the plan gives ("Clocks, resets
and modes"):

- The inverse engine's clock runs in a cycle when a carrier start is requested, when a
  started carrier has not yet been read out (from its start grant to the cycle of its last
  read), or when the output formatter has reads of the engine's memories in flight. It is
  stopped in every other cycle.
- A mask lane's clock runs in the cycle in which the crossbar presents a bin to the lane
  and in the two cycles after it, the last of which loads the lane's output. It is stopped
  in every other cycle.

A third check holds the engine to the slot order of the interface ("East port"). It
numbers the start grants it sees, and in every cycle in which both slots' passes are ready
and a pass is issued, the slot that the issue stage takes next must be the one whose
carrier has the lower number. It does not read the engine's own ``older`` register.

A run passes only when the testbench passes, the four bound checkers each report with no
fault and each gate is seen both running and stopped. The ``slot_order`` run must also
report at least one issue with both slots ready, so that a run which never reaches the
state fails. On the RTL all 13 runs pass in about 6 s. On changed copies:

===============================================  =========  ==============================
copy                                             testbench  unit checks
===============================================  =========  ==============================
engine gate enable stuck at 1 (mutant 17)        13 pass    13 fail, clock ran idle
mask lanes' gate enable stuck at 1               13 pass    13 fail, clock ran idle
engine gate without the read-out in flight       13 fail    13 fail, clock stopped early
mask lane gate without its third stage           13 fail    13 fail, clock stopped early
older slot choice inverted (mutant 108)          13 pass    ``slot_order`` fails, 12 pass
``slot_order`` with ``m_ready`` high 3 of 7      13 pass    ``slot_order`` fails, never
                                                            both ready
===============================================  =========  ==============================

The workload run ends with these reports on mutant 17 and on the mask lanes' copy, after
an error at each idle cycle::

    UNIT engine_clock channelizer_tb.dut.u_inverse_engine.u_engine_clock_check edges=8789 stopped=2945 extra=2945 missed=0
    UNIT lane_clock channelizer_tb.dut.u_mask_lane0.u_lane_clock_check edges=8788 stopped=7540 extra=7540 missed=0

These checks run in the simulator outside sign-off, so the draw still counts 17 and 108 as
survivors.

Slot order
----------

The engine holds at most two carriers and issues their passes on one datapath. The
interface now states that when a pass of each can be issued in the same cycle, the carrier
started first goes first, and that this moves only the cycles of transfers, never their
values or order. The cycle of a transfer is not specified, so no bench at the ports can
judge 108, and the sign-off draw still lists it as a survivor.

None of the 12 runs reaches a cycle with both slots ready, nor did 1,520 further runs of
60 tables of up to 200 points without stalls or with 16 stalled cycles a block. With
``m_ready`` high in only 40% or 50% of cycles, 10 of 1,440 runs reached it. The
``slot_order`` run reaches it in every block. Its table has 176 points (64, 8, 8, 32, 8,
8, 16, 32), and ``m_ready`` is high in 2 of every 7 cycles. The second passes of the
16-point and 32-point carriers at the end of the table then become ready in the same
cycle, 12 times in its 12 blocks. A table of the same sizes over 30 blocks reached it in
all 30, at each of the 7 phases of the pattern. The pattern stalls far beyond the 16
cycles a block that the interface guarantees, but every block is still served whole, so
the run is checked exactly against the model: every value, tag, ``m_first`` and the order
of all 1,056 transfers.

On mutant 108 the testbench passes the ``slot_order`` run, and all 1,056 transfers came in
the same cycles and with the same values as on the RTL. The slot order check fails at each
of the 12 issues::

    ERROR: /work/main/tests/unit_checks/slot_order_check.sv:46: 22979.0 ns: slot 0 issued while both slots were ready, but slot 1 holds the carrier started first (channelizer_tb.dut.u_inverse_engine.u_slot_order_check)
    UNIT slot_order channelizer_tb.dut.u_inverse_engine.u_slot_order_check grants=96 both_ready_issues=12 faults=12

The check takes "both ready" and the issued slot from the engine's own ``pass_ready``,
``bank_go`` and issue stage, and the granted slot from ``grant_slot``. A fault in how the
engine decides that a pass is ready is therefore not judged by it.

Coverage of the sign-off runs is 100% of lines and 99.6% of branches. The two branches left
are in the APB bridge: a transfer that ends while the master is not in its access phase,
by abandon or by finish. An APB3 master holds ``psel`` and ``penable`` until ``pready``,
so no compliant run reaches them.

Release 1.1
-----------

The patched design of release 1.1 has its own draw, since the sign-off draws over the patched RTL. On the patched testbench (``--only bench,mutants,coverage`` on Rev A1's configuration, then the whole sign-offs) it caught 27 of 30 and 19 of 20, two of the 30 replaced as proved equivalent. The survivors are 17, 22, 29 and 108, the same four as above (28 of the 1.0 draw is 29 here). The draw holds one mutant of the monitor (25), which is caught. Coverage is 100% of 1,127 lines and 99.6% of branches (541 of 543), with the same two branches of ``apb_bridge`` left.

Draws with other seeds (``--seed 2`` to ``5``) put 7 mutants on the monitor, and every one was caught. Seeds 2, 4 and 5 pass both bars. Seed 3 catches only 23 of 30: its survivors are all in the 1.0 logic (the inverse engine's slot choice and read port, the output FIFO's store reset, a mask lane's gate, an SRAM clock pin, a twiddle index bit and the scheduler's ``elapsed`` counter). They show how much the bars rest on the draw, and they stay open.

Fifteen faults put into a scratch copy of the monitor RTL by hand were caught wherever they reach a port (13). One is equivalent (the maximum rising without ``count_up``, since the count is then at the maximum already). One cannot be seen at the ports: a count that the core reset leaves standing, because no stall can come before the first window starts after a reset.

The monitor's checks in the bench rest on two things that the ports do not show, and the bench says so where it relies on them:

- **Window starts.** A window starts a fixed number of edges after the last sample of its block. The bench keeps every latency still possible and narrows it by reads of ``BLOCK_COUNT``, the first output and every monitor read, to about 15 edges (1,029 to 1,056). Stalls inside that band are checked against the set of values they allow.
- **The edge at which the core takes a transfer.** A read is checked against every edge inside the transfer. The same-edge cases (a clear on a counted stall, a status clear on the 17th stall) put their writes on a chosen edge by starting them at a ``pclk`` phase whose edge a read has shown, and assume that the same phase gives the same edge.

The one-edge counting delay and a window start that meets a ``BLOCK_COUNT`` increment cannot be pinned exactly at the ports either, because a uniform shift of one edge looks like a different latency. The RTL states both, and the sign-off's equivalence holds the layouts to the RTL.
