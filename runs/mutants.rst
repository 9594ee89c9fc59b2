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

    ERROR: tests/unit_checks/slot_order_check.sv:46: 22979.0 ns: slot 0 issued while both slots were ready, but slot 1 holds the carrier started first (channelizer_tb.dut.u_inverse_engine.u_slot_order_check)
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

Seed 3 and the other draws
--------------------------

The draw with ``--seed 3`` over the release 1.0 design (``signoff run
signoff/channelizer.toml --only mutants --seed 3 --out build/seed3 -j 4``) caught 23 of 30
and 18 of 20, against bars of 26 and 14. One of the 30 was proved equivalent, and two (10
and 20) were set aside by the rule for idle RAM pins and redrawn. The seven survivors of
the first bar are all in 1.0 logic, and the second bar left 92 and 108, both in the
inverse engine's read port. Run again with the final tests, the draw gave the same
verdicts.

No port shows any of the nine. Besides the traces below, we built the sign-off's bench
again over the sign-off's own mutated netlist (``build/seed3/mutants/mutated.v``, with the
command in ``bench0/build.log.cmd``), with a recorder bound into the testbench. At each
``clk`` edge it writes every change of ``m_valid``, ``m_ready``, ``m_data_i``,
``m_data_q``, ``m_tag`` and ``m_first``, and at each ``pclk`` edge every change of
``prdata``, ``pready`` and ``pslverr``. With ``+signoff_mutant=N`` for each of the nine,
all 12 runs pass and every record matches, cycle for cycle, the record with no mutant on.
The ``slot_order`` run on mutant 1 matches too. On mutant 0, which the draw catches, the
records of all 12 runs differ.

====  ===========================  ===========================  ============  ============================
no.   place                        change                       answer        run
====  ===========================  ===========================  ============  ============================
1     ``inverse_engine.v:166``,    inverted                     unit check    ``slot_order`` fails, 12
      ``older``                                                 (slot order)  faults; the 12 others pass
15    ``output_fifo.v:22``,        never reset                  trace         12 runs the same at the
      the FIFO's ``store``                                                    ports
19    ``clock_gate.v:9``, gate of  enable stuck at 1            unit check    all 13 fail, lane 0's clock
      mask lane 0                                               (lane clock)  runs idle
21    ``sram_2p_512x32.v:19``,     inverted                     unit check    all 13 fail; 12 runs the
      ``A_CLK`` of OVB                                          (memory       same at the ports
                                                                clock), new
26    ``fwd_fft_twiddle.v:118``,   ``index[6]`` stuck at 1 in   trace         12 runs the same at the
      ``u_twiddle1``               ``index == 9'd128``                        ports
29    ``carrier_scheduler.v:49``,  bit 5 of the held value      trace         12 runs the same at the
      ``elapsed``                  inverted                                   ports
30    ``inverse_engine.v:344``,    never reset                  trace         12 runs the same at the
      ``read_addr0``                                                          ports
92    ``inverse_engine.v:351``,    ``rd_bank`` stuck at 0 in    trace         12 runs the same; unit
      ``read_en0`` (control)       ``!rd_bank``                               checks pass
108   ``inverse_engine.v:344``,    stuck at 1                   unit check    ``registers`` fails, one
      ``read_en1`` (control)                                    (memory       conflict; the 12 others
                                                                ports), new   pass
====  ===========================  ===========================  ============  ============================

The traces:

- **15.** The FIFO's head reaches the port only through a pop, and a pop needs a count
  above 0. The formatter pushes only into space that it reserved and pops only what is
  counted, so every word popped was pushed after the reset. The reset value of ``store``
  is never read.
- **21.** Port A of OVB only writes, and its enable, address and data come from
  flip-flops on ``clk``. With the pin inverted, each write lands on the falling edge half a
  cycle early, with the same address and data. Sample 256b + m is read m + 1 edges after
  its window completes and rewritten no earlier than 2m + 2 edges after it, so half a cycle
  moves no write past a read. When a core reset falls in the low half of the clock the
  copy writes one more sample, but no block after a reset reads a word written before it.
  What changes is timing: the write's address and data get half a cycle. The memory clock
  check below fails all 13 runs on it.
- **26.** ``quarter_turn`` can never be true on the copy, so index 128 takes sine -32767
  instead of -32768. A multiply by (0, -32767) differs from one by (0, -32768) only when an
  axis of the input has magnitude 16384 or more (it then moves by 1). Index 128 of the
  first twiddle occurs only at position 192 (n = 64, g = 1, h = 0), which holds
  ``round_half(round_half(x[64] + x[320]) - round_half(x[192] + x[448]))``. With inputs
  from -16384 to 16376, each inner value lies in -16384 to 16376 and the result in -16380
  to 16380. So the multiply never differs.
- **29.** ``elapsed`` is read only in ``elapsed + N/2 <= 507``. The copy differs only once
  ``elapsed`` has reached 0x3FF (1,023 cycles without a finished block). It then steps
  through 0x3DF to 0x3FF instead of staying at 0x3FF. Every such value fails admission, as
  0x3FF does, and ``blk_done`` loads 2 in both.
- **30.** ``read_addr0`` drives only IW0's ``A_ADDR``. ``read_en0``, IW0's ``A_MEN`` and
  ``A_REN``, is reset, and the first engine edge that raises it also loads
  ``read_addr0``. The address therefore differs only while port A is idle. The rule for a
  RAM's idle pins would set this aside, but the sign-off did not apply it here.
- **92.** IW0 also reads during the formatter's reads of IW1, at the same address.
  ``rd_data0`` is taken only for reads of bank 0 (``flight_bank``), and the butterfly's
  operands from the read registers are written back only in pipeline slots of the
  engine's own reads. The formatter reads the output region of the slot at the head of
  the queue, which is written only by that slot's last pass, and that pass waits until
  the last read has cleared ``out_busy``. The extra read never meets a write of its word,
  and the memory port check passes all 13 runs.

Memory checks
~~~~~~~~~~~~~

``tests/unit_checks/memory_checks.sv`` adds two checks to ``make unit-checks``. Both read
the macros' own pins, and both come from the plan's rules ("Memories"):

- **Clock pins.** One checker, bound into ``channelizer``, compares ``A_CLK`` and ``B_CLK``
  of all nine macros with their clock 1 ns after each edge of ``clk``. OVB, FD0, FD1 and
  BS0 to BS3 are compared with ``clk``, and IW0 and IW1 with the inverse engine's gated
  clock.
- **Ports and ties.** A checker bound into each SRAM wrapper judges each edge of the
  macro's clock with pins sampled 1 ns after the falling edge before it. Both ports must
  never be enabled on the same word, ``A_DLY`` and ``B_DLY`` must be 1, the bit masks all
  ones and every BIST input 0.

``scripts/unit_checks.sh`` now needs 14 reports a run: the four of before,
``memory_clock`` once and ``memory_ports`` once for each macro. Every macro must have
judged at least one edge, and in each run some macro must have had both ports enabled in
one cycle, so that the conflict check cannot pass without testing anything. On the RTL
all 13 runs pass in about 5 s, with no conflict. In the workload run IW0 and IW1 each judge
5,843 edges, 2,568 of them with both ports on. ``UNIT_RTL_DIR`` copies gave:

==============================================  =========  ====================================
copy                                            testbench  unit checks
==============================================  =========  ====================================
``older`` inverted (mutant 1)                   13 pass    ``slot_order`` fails, 12 faults;
                                                           12 pass
lane 0 gate enable stuck at 1 (mutant 19)       13 pass    13 fail, 7,540 idle pulses in
                                                           ``workload``
OVB ``A_CLK`` inverted (mutant 21)              13 pass    13 fail, memory clock wrong at every
                                                           sample (17,605 in ``workload``)
``read_addr0`` not reset (mutant 30)            13 pass    13 pass
IW0 read on IW1's reads (mutant 92)             13 pass    13 pass
IW1 read enable stuck at 1 (mutant 108)         13 pass    ``registers`` fails, 12 pass
``A_DLY`` of the 256x32 wrapper tied to 0       13 pass    13 fail, ties
``older`` loaded with the started slot          13 pass    ``slot_order`` fails, 12 faults;
(seed 5, mutant 92)                                        12 pass
``older`` loaded inverted (seed 5, mutant 99,   13 pass    ``slot_order`` fails, 12 faults;
and 108 of the sign-off's own draw)                        12 pass
==============================================  =========  ====================================

The lane 0 copy takes a ``GATE_STUCK`` parameter that only ``u_mask_lane0`` sets, so lane
1 passes, as on the mutant. On mutant 108 the conflict comes once, in the ``registers``
run::

    ERROR: tests/unit_checks/memory_checks.sv:86: 125630.2 ns: both ports of the macro address word 64 in one cycle (channelizer_tb.dut.u_inverse_engine.u_iw1.u_memory_port_check)

The idle formatter leaves ``rd_addr`` at word 64 after the reset (slot 0, output region,
point 0), and the first carrier's last pass writes that word of IW1. In the kit's model,
which the sign-off's bench uses too, a read during a write of its word returns the old
word and the write goes on, so the ports do not see it. This catch is thin. It rests on
one cycle of one run, and a change to the ``registers`` stimulus could lose it. Mutant
92's extra reads never meet a write, and no check catches 92. Reads that no output uses
break no rule of the plan, so 92 is answered only by its trace.

The draws
~~~~~~~~~

All draws were run on this tree with the final tests, two at a time (``--only mutants
--seed N --out build/seedN -j 4``, and ``--only bench,mutants,coverage --out build/draw0
-j 4`` for the sign-off's own draw). The testbench is unchanged, so the counts are the
sign-off's. The unit checks and the traces run outside it.

=========  ==============  ==============  ============================  ==================
draw       all (bar 26)    control (14)    survivors of all              survivors of
                                                                         control
=========  ==============  ==============  ============================  ==================
seed 2     26 of 30        16 of 20        4, 6, 13, 31                  92, 99, 100, 101
seed 3     23 of 30        18 of 20        1, 15, 19, 21, 26, 29, 30     92, 108
seed 4     29 of 30        19 of 20        12                            93
seed 5     29 of 30        16 of 20        12                            92, 97, 99, 107
own draw   27 of 30        19 of 20        17, 22, 28                    108
=========  ==============  ==============  ============================  ==================

The sign-off's own draw gives the survivors of the earlier records, 17, 22, 28 and 108,
with 31 set aside. Its 108 now reads as the value loaded into ``older`` inverted. Its bench
passed with 1.6 s of simulation, and coverage stayed at 100% of 1,107 lines and 99.6% of
branches (529 of 531, the same two of ``apb_bridge``). Of the other draws' survivors,
seed 2's 13 is seed 3's 19, which the lane clock check catches, and seed 5's 92 and 99
are faults in the ``older`` load, which the slot order check catches (table above). We
have not examined the rest, except seed 2's 31 (bit 1 of ``refuse_wait + 3'd1``
inverted in ``apb_bridge``). The count is read only in ``refuse_wait == 3'd4``. From 0
the copy steps 0, 3, 6, 5, 4, 7, 2, 1 and the RTL 0, 1, ..., 7, so both reach 4 at the
fourth edge in reset and every eighth after it, and both clear to 0 out of reset. It is
equivalent. Left unexamined are seed 2's 4, 6, 92, 99, 100 and 101, seed 4's 12 and 93,
and seed 5's 12, 97 and 107.

What stays: seed 3 still counts 23 of 30 at the sign-off and fails the first bar, and
all nine of its survivors remain survivors there, because none changes a port in the 12
runs. 15, 26, 29, 30 and 92 are equivalent at the ports by their traces. 21 changes only
the timing of OVB's writes, 108 only adds a port conflict that the model forgives, 19
only runs lane 0's clock when idle, and 1 only changes the order of passes, in cycles the
interface leaves free (here it did not even move a transfer). The unit checks, which the
sign-off does not run, catch 1, 19, 21 and 108. Seeds 2, 4 and 5 and the sign-off's own
draw pass both bars.

Release 1.2
-----------

The doubly patched design of Rev B3 has its own draw, over the RTL with ``STALL_COUNT`` and the new ``ID``, on the release 1.2 testbench (``--only bench,mutants,coverage`` on Rev B3's configuration, then the whole sign-off). It caught 27 of 30 and 19 of 20, two of the 30 replaced as proved equivalent, with the survivors of release 1.1: 17, 22, 29 and 108. Coverage is 100% of 1,127 lines and 99.6% of branches (541 of 543), the same two branches of ``apb_bridge`` left. The draw put three mutants into ``config_regs`` (a carrier write, the ``STALL_MAX`` update and a profile write), all caught, and none into the new read field or the ``ID`` constant.

So the new logic was tried by hand and by other seeds. Fifteen faults put into a scratch copy of ``config_regs.v`` were all caught, by the run and check below:

=====================================================  ============  ==========================================
fault                                                  runs failing  first error
=====================================================  ============  ==========================================
``STALL_COUNT`` reads ``STALL_MAX``                    5             ``STALL_COUNT reads 17 with STALL_MAX 17,
                                                                     the monitor model expects 0`` (registers)
field one bit up (bits 26:17)                          6             ``STALL_COUNT 40 above STALL_MAX 20``
field one bit down (bits 24:15)                        6             ``bits 31:26 and 15:10 must read 0``
``ID`` left at 0x43484E01                              2             ``ID at 000 reads 43484e01, expected
                                                                     43484e02``
a write loads bits 25:16 into the count                2             ``STALL_COUNT 1023 above STALL_MAX 0``
count read after its update                            1             ``STALL_COUNT 513 above STALL_MAX 512``
bits 15:10 read the count's low bits                   6             ``bits 31:26 and 15:10 must read 0``
bit 31 set on reads of 0x010                           12            ``0x010 reads 80000000``
field 9 bits wide                                      1             ``STALL_COUNT reads 511 with STALL_MAX
                                                                     1023`` (saturation)
the core reset leaves the count standing               1             ``STALL_COUNT 29 above STALL_MAX 0``
                                                                     (first transfer after ``rst_n``)
the count read with the block restart applied          1             ``STALL_COUNT read at the edge at which the
                                                                     count restarts reads 0, expected 512``
both fields read after their update                    1             ``expected 48 in both`` (read a known
                                                                     number of edges after a write)
``ID`` bit 1 stuck at 0                                2             ``ID at 000 reads 43484e00``
field reads ``STALL_MAX`` when the count is 0          4             ``STALL_COUNT reads 17 with STALL_MAX 17,
                                                                     the monitor model expects 0``
field bit 0 stuck at 0                                 3             ``STALL_COUNT reads 8 with STALL_MAX 9``
=====================================================  ============  ==========================================

The first version of the patched bench checked bands only and let two of these through: the count read with the block restart applied, and both fields read after their update. Two cases of the backpressure run were added for them: a read placed on the edge at which a window starts, which must return the count of the window that ends there, and a read a known number of edges after a write with stalls held. Both assume that transfers started at the same ``pclk`` phase are taken the same number of edges after their start, as the release 1.1 bench assumes for its writes, and the first also a fixed latency from a block's last sample to its window start. The core reset that leaves the count standing, unseen at the ports in release 1.1, is now caught, because the count is read right after the reset.

Draws with other seeds over the doubly patched design, on the same bench:

==========  ====================  ====================  =========================================
draw        all (bar 26)          control (bar 14)      ``config_regs`` mutants
==========  ====================  ====================  =========================================
own         27 of 30              19 of 20              3, all caught
seed 2      27 of 30              16 of 20              5, all caught
seed 3      23 of 30              18 of 20              8, all caught
seed 4      29 of 30              19 of 20              4, all caught
seed 5      29 of 30              16 of 20              4, one on the new read line caught, and
                                                        ``overrun_count[15]`` stuck at 0 survived
==========  ====================  ====================  =========================================

No mutant of the new logic survived any draw. Seed 3 fails its first bar with the seven survivors in 1.0 logic of the section above, and seed 5's survivor 109 is the top bit of the 16-bit overrun counter, which no short run reaches. Where stalls run during a read, ``STALL_COUNT`` is still checked against a band only, ``presetn`` is never asserted during a transfer to 0x010, and the count just before a core reset is not read.

Release 2.0
-----------

Rev C carries release 1.2's RTL unchanged: no third patch was made, so there is no new logic to draw mutants from, and the testbench is locked for the release. The sign-off's own draw on Rev C's configuration (the doubly patched design) is that of Rev B3: 27 of 30 caught with two proved equivalent, 19 of 20 control mutants caught, survivors 17, 22, 29 and 108 as in release 1.2, all in 1.0 logic and answered as recorded above. The seed-3 draw and its answers stand as in release 1.2.

Release 2.1
-----------

Rev D carries release 1.2's RTL unchanged, as Rev C does, so there is no new logic to draw mutants from, and the testbench stays locked. The sign-off's own draw on Rev D's configuration (the doubly patched design) is that of Rev B3 and Rev C, with the same survivors; the figures of the recorded run are in runs/signoff_rev_d.rst.

Release 2.2
-----------

Rev E's RTL differs from release 1.2's in five files, so the sign-off draws its mutants afresh over the patched RTL, and the testbench stays locked. With the locked testbench alone, the draw caught 25 of 30 over all modules against the bar of 26, and 20 of 20 in control logic against 14. Mutants 0 and 15 were proved equivalent and replaced. The same draw, with the same verdicts, came from the sign-off of the first Rev E layout (E1), a run with ``--only design,bench,coverage,mutants``, and a run with the prover's time-outs four times as long (``patience = 4``), which decided none of the five survivors. Coverage was 100% of lines (1,158) and 99.6% of branches (547 of 549).

The five survivors change no output in any run. Three were survivors of earlier draws, and two lie in the new logic. For each of those two, a copy of the patched RTL with the mutant written in was run through the gate checks (``scripts/gate_checks.sh`` with ``UNIT_RTL_DIR``): every port record equalled release 1.2's, and the gate checks failed.

====  ==============================================  ===============================================
no.   mutant                                          finding
====  ==============================================  ===============================================
17    the clock of profile 7's staged-word gate       equivalent at the ports: the gate passes the
      inverted                                        inverted clock's edge half a cycle before the
                                                      true one, and the held APB write data is the
                                                      same then. The gate checks fail the core_reset
                                                      run (``config_regs.staged_clk[7] ran at an edge
                                                      without its load condition``), and all 13 port
                                                      records stay equal.
22    ``entry_valid`` of the scheduler never reset    equivalent, as in release 1.0's draw
24    row 16 of stage 4's addressed line never        equivalent at the ports: after a reset the row
      reset                                           is written again long before the stage takes a
                                                      valid word, since the overlap buffer needs a
                                                      window first. The gate checks fail all 13 runs
                                                      (``delay line returned xxxxxxxx, expected
                                                      00000000``), and all port records stay equal.
28    ``entry_enable`` never reset                    equivalent, as in release 1.0's draw (no. 28
                                                      there)
31    the multiplier's ``pass`` flag never reset      equivalent, as in release 1.0's draw, where it
                                                      was proved and set aside
====  ==============================================  ===============================================

A survivor is answered by a better test, but the testbench is locked for this release, and no bench that only drives and reads the ports can tell these five from the design. The design and the draw were left as they are.

Extra bench
~~~~~~~~~~~

The sign-off also counts, for coverage and mutants but not at a release run, another bench of the same top. Rev E's configuration gives it one: the locked testbench, unchanged, with the project's checks bound in (``tests/gate_checks``), on the ``core_reset`` and ``registers`` runs. The gate checks and the delay-line check bind into the design's modules, so they act in the coverage runs but not in the mutant runs, which read the design flat as one module; a run of ``--only bench,coverage,mutants`` with them alone still caught 25 of 30. The clock check (``gate_clock_check.sv``) binds into the clock-gate cell, which stays an instance in the flat design, and fails a run when a gate's ``CLK`` pin rises while ``clk`` is low or falls while it is high: every gate of the design takes ``clk`` unchanged through the ``clock_gate`` wrapper.

With it, the same draw caught 26 of 30 against the bar of 26, and 20 of 20 in control logic, first in a run of ``--only bench,coverage,mutants`` on the configuration of commit e56659b and then in the whole sign-off of the clean-checkout ``make signoff`` of that commit. Rev E's release run, which counts the locked testbench alone, caught 25 of 30 against its bar of 85% and failed on it (runs/signoff_rev_e.rst). Mutant 17 fails the extra bench's ``core_reset`` run at the first falling edge of ``clk``, which is also the check seen to fail::

    %Error: gate_clock_check.sv:30: Assertion failed in channelizer_tb.dut.u_config_regs.profile[7].u_staged_clk_gate.u_cell.u_gate_clock_check: 4.4 ns: clock gate's CLK fell while clk is 1

The sign-off prints, beside the verdict, the figure of the design's own bench alone (83.3%, 25 of 30), which is what binds at a release run. That miss stands in ``signoff/pending`` as the project's row ``release-2.2:mutants-at-release``: Rev E's release run fails on it. Survivors 22, 24, 28 and 31 remain; 24 is caught by the gate checks outside the sign-off, and the other three are registers that are never reset and are loaded again before any output uses them, as in the earlier draws.

Release 2.3
-----------

Rev E1's RTL differs from release 2.2's in the bridge alone, and the sign-off's draw over it (T4 of R21) keeps release 2.2's mutants where their lines are unchanged and draws new ones in the bridge's lines. The locked testbench alone caught 26 of 30 over all modules (bar 26) and 19 of 20 in control logic (bar 14), and with the extra bench of release 2.2 27 of 30 and 19 of 20. Mutants 0 and 15 were proved equivalent and replaced. Coverage was 99.65% of lines (1,146 of 1,150) and 99.63% of branches (543 of 545).

====  ==============================================  ===============================================
no.   mutant                                          finding
====  ==============================================  ===============================================
17    the clock of profile 7's staged-word gate       caught by the extra bench's clock check, as in
      inverted                                        release 2.2
22    ``entry_valid`` of the scheduler never reset    equivalent, as in release 1.0's draw
24    row 16 of stage 4's addressed line never        equivalent at the ports, as in release 2.2 (the
      reset                                           gate checks catch it)
29    ``entry_enable`` never reset                    equivalent, as in release 1.0's draw
91    the bridge's leftover condition held at 1 but   caught by the bridge's reset check: with the
      for the acknowledge (control draw)              request cleared while the transfer reset keeps
                                                      its transfer, a write set up right after a
                                                      ``presetn`` pulse gets no ``pready`` (``case d``,
                                                      ``pready was high at 0 edges``). No top-level
                                                      run holds a transfer through ``presetn``.
====  ==============================================  ===============================================

The release run on Rev E1's clean-checkout layout counted the same: 26 of 30 and 19 of 20 by the locked testbench alone, and passed. Mutant 91 was written into a copy of the release 2.3 bridge (``leftover`` reduced to ``ack_apb``) and run through ``scripts/apb_reset_check.sh``, which failed the pulse cases with a transfer that got no ``pready`` in 64 cycles.

Release 2.4
-----------

The sign-off draws again over each release 2.4 design, whose bridge differs from the earlier designs' and whose other lines are unchanged. Every whole sign-off of release 2.4 that drew mutants counted 27 of 30 over all modules and 19 of 20 in control, with the survivors below. The sign-offs of Rev A1, Rev B1 and Rev B2 drew none, since the release 1.1 testbench's back-pressure run fails with no mutant on (review finding L2).

==========================  ==========================================  ==================================
design (revisions)          survivors, all modules                      survivor, control
==========================  ==========================================  ==================================
1.0 (Rev A, Rev B)          17 (inverse engine's gate enable at 1),     91
                            22 (``entry_valid`` never reset),
                            28 (``entry_enable`` never reset)
1.2 (Rev B3, Rev C, Rev D)  17, 22, 29 (``entry_enable``)               91
2.2 (Rev E, Rev E1)         22, 24 (row 16 of stage 4's line never      91
                            reset), 28 (``entry_enable``)
==========================  ==========================================  ==================================

Mutants 17, 22, 24 and the ``entry_enable`` mutant are the findings of the earlier draws: 17 is caught by the unit checks and by the extra bench's clock check, 24 by the gate checks, and the registers never reset are loaded again before any output uses them. Mutant 91, the bridge's ``leftover`` condition reduced to the acknowledge, had been caught by the bridge's reset check on release 2.3's bridge, but passed it on release 2.4's, where the request rises an edge later and the pulse case that caught it no longer puts the acknowledge inside the transfer reset. The check gained a master that ``presetn`` does not reset and that keeps presenting its transfer through a one-cycle pulse at seven positions around the acknowledge: the mutant's request is cleared while the transfer reset keeps its transfer, ``finish`` never fires, and 6 of the 14 transfers get no ``pready`` in 64 cycles. Copies that drop only one term of the condition still pass it (review finding L5).


Release 2.5
-----------

The sign-off draws again over each release 2.5 design. Every whole sign-off of release 2.5 counted 27 of 30 over all modules and 19 of 20 in control, Rev A1, Rev B1 and Rev B2 included, whose release 1.1 testbench now passes its back-pressure run.

==================================  ==========================================  ==================================
design (revisions)                  survivors, all modules                      survivor, control
==================================  ==========================================  ==================================
1.0 (Rev A, Rev B)                  17 (inverse engine's gate enable at 1),     91
                                    22 (``entry_valid`` never reset),
                                    28 (``entry_enable`` never reset)
1.1 (Rev A1, Rev B1, Rev B2)        17, 22, 29 (``entry_enable``)               91
1.2 (Rev B3, Rev C, Rev D)          17, 22, 29 (``entry_enable``)               91
2.2 (Rev E, Rev E1)                 22, 24 (row 16 of stage 4's line never      91
                                    reset), 28 (``entry_enable``)
==================================  ==========================================  ==================================

The survivors are release 2.4's; the sign-off's log names the survivors alone, so which drawn mutants fell in the sixth patch's logic was not read. Mutant 91 still fails the bridge's reset check on release 2.5's bridge (12 faults in 6 cases of case i, each a transfer without ``pready`` in 64 cycles).
