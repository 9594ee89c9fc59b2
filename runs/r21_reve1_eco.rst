R21: release 2.3, the bridge's reset mend laid into Rev E
=========================================================

Release 2.3 mends a reset race of the register bridge (plan, "Release 2.3: Rev E1, the register bridge's reset"). The fourth RTL patch was laid into Rev E's signed-off database by release 1.1's functional ECO (``make reve1``), which gives Rev E1. Every attempt ran in a clean checkout whose Rev E layout ``make reve`` had rebuilt first, with Rev C's pins from the committed copy of their PINS section. That layout equalled the clean-checkout run of release 2.2: 64,737 cells, flow setup +0.155 ns and hold +0.058 ns fast at 8.00 ns. The fault, its unit check and the review are in doc/design_review.rst, "Release 2.3 review" (K1 to K6).

The fault in a unit check
-------------------------

A zero-delay simulation gives every load of a net the same value, so the fault cannot show as a split load there. ``make apb-reset-check`` therefore holds the load conditions of the request and the held words, and the nets they are decoded from, stable through the last nanosecond before every ``pclk`` edge, and prints the access that split loads would make. A core model checks that every access is one the master issued, once. Release 2.2's bridge fails, first on the case that K1 describes::

    975.000 ns: within 1.0 ns before this pclk edge start 1->0 at 974.700 ns, idle 1->0 at 974.700 ns, ...
    Derived, not simulated: request may rise while the held words keep write of 0xa5a50103 to CARRIER[3]
    (0x10c), not issued by the master (the bus holds read of STATUS (0x004))
    case a: presetn 0.3 ns before the setup edge: FAIL, 1 faults
    apb_reset: FAIL, 63 faults in 6 cases

The second form (``presetn`` in the cycle in which ``pready`` is high) gives "performed a second time" on the finished write. Release 2.3's bridge passes: 2,933 edges, no window fault, 314 core accesses for 340 transfers issued, 29 transfers taken at the first edge that saw ``presetn`` low. A copy of release 2.3's bridge without the transfer reset in its start condition was seen to fail the core-side check (a write to ``PROFILE_B[2]`` performed twice).

Attempts
--------

- **T1, the first patch on the asynchronous clears.** The copy of the APB reset drove the transfer logic's asynchronous clears. The ECO placed the two synchronizer flip-flops at the origin while it chose the nets for their inputs, since their data input was itself a choice of nets, and took the constant for a reset pin from a spare group's tie 1.7 mm away through a new buffer. A new register whose data input is a choice now takes the place of its first candidate's driver before any choice is judged by distance, and the three flip-flops then joined one or two new ``pclk`` leaves 23 to 70 um away.
- **T2, first whole sign-off.** 29 checks passed, setup +0.053 ns. Electrical failed::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[22]

  A copied cone had taken the port's own net, the nearest net with ``pwdata[22]``'s function. The ECO now takes a port's net only where no buffered copy exists. The review (K3, K4) then showed that the copy on the asynchronous clears reached the decode through clear-to-output arcs, which OpenSTA does not time by default, and that a master cleared at once by ``presetn`` drops ``psel`` untimed into the same decode.
- **A request one edge later (not laid out).** Raising the request at the edge after the setup phase, and only while the access phase was still there, would have ridden out such a master. The locked testbench failed its back-pressure run on that RTL::

      fail run/test=backpressure: BENCH FAIL, after: ERROR 50453.7 ns cycle 5701: STALL_MAX write not on the 17th stall of the count

  since that run times its ``STALL_MAX`` write to the APB latency. The variant was dropped, and the integration notes ask for ``presetn`` from a ``pclk`` flip-flop wherever it resets the master.
- **T3, the synchronous transfer reset.** The transfer logic is reset synchronously from the copy, the decode takes no transfer while the copy is asserted, and the acknowledge synchronizer has no reset. The locked testbench passed 16 of 16, and the whole sign-off of the layout passed 30 checks (setup +0.053 ns, 91.60 mW, mutants 26 of 30). A bridge-only sweep for the interface note's latencies then found writes performed twice (K7): with ``presetn`` low across a single edge and a write set up right after it, the copy still showed the bridge out of reset at the write's setup edge, the bridge took the write, the delayed reset dropped it, and the bridge took the master's waiting write again after the release. Of 1,800 pulses, 51 gave a write performed twice (``next_writes=2``, all with the pulse held one edge); release 2.2's bridge gave none.
- **T4, the final patch.** A transfer stays active while the master presents it, the transfer reset keeps such a transfer, and every decision of the decode waits for the reset to end. The sweep gave no access performed twice (900 writes, each once, at 8.85 and at 8.00 ns), and the unit check gained 48 pulse cases, which T3's bridge fails 48 times and T4's passes. An intermediate T4 wrote the kept state as ``active & ~left``, which a four-state run holds at X from power-up, since ``left`` is itself made from ``active``: the unit check hung from its first transfer, and ``active & psel & penable`` mended it. The locked testbench passed 16 of 16, and the whole sign-off passed every check but the record, whose rows were T3's (``excepted_endpoints`` 24,118 against 24,050); the rows were replaced by T4's.

Result
------

Figures of T4, the layout of ``make reve1`` from the committed patch:

========================================  ================  ================
figure                                    Rev E             Rev E1 (T4)
========================================  ================  ================
setup at 8.00 ns, slow (sign-off)         +0.053 ns         +0.053 ns
hold slow / fast (sign-off)               +0.204 / +0.070   +0.204 / +0.070
flow setup / hold fast after the ECO      +0.155 / +0.058   +0.155 / +0.058
workload power at 8.00 ns                 91.60 mW          91.59 mW
static IR drop                            0.100%            0.100%
placed cells                              64,737            64,787
cells added / resized / moved / removed   -                 217 / 0 / 0 / 167
touched share (goal at most 1%)           -                 0.593%
nets rerouted (change list)               -                 424, 5 of them clock nets
new wire                                  -                 14.5 mm, longest 235 um
scan chains                               1,378, 1,377 x6,  1,378, 1,377 x6,
                                          94                97
utilization routed (ours / sign-off's)    68.4% / 79.65%    68.4% / 79.68%
mutants (extra bench), control            26 of 30, 20/20   27 of 30, 19/20
coverage lines / branches                 100% / 99.6%      99.65% / 99.63%
========================================  ================  ================

The patch copied 172 cells from the patched netlist, reused 139 nets of the layout (2 through an inverter) and removed 167 cells. The 88 changed registers are the held address, data and direction and ``prdata`` (their load decode now reads ``done``), ``pready``, ``pslverr``, the request and the transfer logic. The two synchronizer flip-flops share one new ``pclk`` leaf buffer 23 um away, ``done`` joins an existing ``pclk`` leaf 111 um away, and electrical repair added 8 buffers on the new nets. The Rev E rounds at 8.00 ns found nothing to repair. The four lines of the carrier scheduler that the coverage no longer reaches (lines 138 to 141 of its file) are reached in Rev E's runs; the scheduler is unchanged, and the bench's APB transfers after ``presetn`` now end later.

The mutant draw over the release 2.3 RTL is Rev E's draw with the bridge's lines changed. Survivors 22, 24 and 29 are registers never reset and loaded again before use, as in release 2.2. The control draw's survivor 91 holds the leftover condition of the bridge at 1 but for the acknowledge, so a request is cleared while the transfer reset keeps its transfer: the bridge's reset check catches it (a transfer left without ``pready``, in the 48 pulse cases). The locked testbench alone catches 26 of 30 and 19 of 20, which a release run counts.

Own checks on T4, run in the same checkout: scan shift through all 8 chains (chain 7 97 flip-flops, 353 shifts), four-state check of the routed netlist with ``ID`` 0x43484E02, floorplan and scan check of the routed layout against Rev C's bars (68.4%), the bridge's reset check, and the hand-off of T3's layout (views and SDC passed; T4's hand-off is in the clean-checkout run).

Clean checkout
--------------

The ``make signoff`` of a clean checkout of 29f2284 rebuilt Rev E and laid Rev E1 into it again (T5): the final DEF was byte for byte T4's, and the whole sign-off gave SIGNOFF PASS with the figures that T4's record holds (runs/signoff.csv unchanged by the run). The nine earlier revisions passed again with their release figures, and the run took 2 h 56 min (runs/signoff_rev_e1.rst).

The sign-off's release run on T5, after the ``make signoff``, gave SIGNOFF PASS with 31 checks, the record 19 of 19 and 26 of 30 mutants by the locked testbench alone. A release run started on T3 was stopped before it ended, so that it would not run beside the clean-checkout ``make signoff``.
