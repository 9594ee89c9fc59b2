R14: Rev A at its own clock, with power recovery
================================================

Until R13 the Rev A layout was repaired against 8.51 ns, so Rev A carried cells sized for Rev B's clock and Rev B's round had nothing to do. From caba823 synthesis still works against 8.51 ns, but the layout repairs setup and hold against 8.85 ns with 0.1 ns in hand (``SETUP_SLACK_MARGIN``), and after repair at global route ``flow/recover_power.tcl`` sizes down cells on paths with slack to spare until ``RECOVERY_MARGIN`` is left. The netlist is the same as R13's (57,541 cells, 9,707 flip-flops) and so is the die.

Global route stopped first
--------------------------

The first three runs stopped at our route gate::

    Route gate: overflow 1, setup WNS 0.307 ns
    Error: detail_route.tcl, 4 global routes not fit for detailed routing: overflow '1', WNS 0.30664874267578124 ns

The overflow was one Metal3 edge at (1764, 108) um, in the logic below IW1, a track over the capacity that our layer adjustment leaves (the router said that the edge still had free tracks). The placement differs from R13's because timing-driven placement now sees 8.85 ns. Metal3 now keeps 55% of its tracks in place of 50%, and every later run had no overflow.

Trial of the recovery depth
---------------------------

The depth of recovery decides how much Rev B must bring back, since an endpoint that recovery leaves under +0.42 ns at 8.85 ns is under the sign-off gap (0.08 ns) at 8.51 ns. We ran the whole flow three times with only the recovery setting changed, four threads each, and timed the routed layouts with ``make stage-report STAGE=6_final``. Power is the sign-off's figure for the workload run (``signoff run --only power`` on each layout, typical corner).

==========================================  ============  ==============  ==============
figure                                      no recovery   to 0.25 ns      to 0.10 ns
==========================================  ============  ==============  ==============
setup at global route before recovery       +1.009        +1.009          +1.009
setup at global route after recovery        n/a           +0.384          +0.317
final setup at 8.85 ns                      +1.050        +0.492          +0.421
final setup at 8.51 ns                      +0.710        +0.152          +0.081
endpoints under 0.34 ns at 8.85 ns          0             0               0
endpoints under 0.08 ns at 8.51 ns          0             0               0
cells on those endpoints' paths             0             0               0
paths under 0.08 ns with nothing to size    0             0               0
final hold, slow / fast                     +0.168,       +0.117,         +0.178,
                                            +0.071        +0.057          +0.079
standard-cell area (um2)                    1,143,702     not measured    1,136,533
power of the workload run (mW)              98.496        not measured    98.391
==========================================  ============  ==============  ==============

Recovery to 0.10 ns resized 1,803 cells (1,514 of them down), took out 833 buffers and put in 410, for 0.3% less cell area at global route (the repair's own table is among the log excerpts in tools/README.rst).

At global route, after recovery, the stage report counted one endpoint under 0.34 ns at 8.85 ns with 33 cells on its path, and seven under 0.08 ns at 8.51 ns with 152 cells, all of which detailed routing and extraction cleared.

Recovery stops well short of its margin because the worst paths have nothing left to size down. The worst path at 8.85 ns runs from ``u_fwd_fft.u_stage2.out_pos[0]`` through 40 cells of drive 1 or 2 into ``coef_sum[16]`` of the first twiddle table. The slack that remains there comes from the structure that synthesis chose for 8.51 ns, which Rev B needs. The power saved is small (0.1%), because the SRAMs, the flip-flops and the clock tree draw most of it.

Choice
------

We recover to 0.10 ns, the deepest setting that keeps the sign-off gap at 8.85 ns. Even there no endpoint is under 0.08 ns at 8.51 ns, so the budget of about 2,000 cells for Rev B's setup work is not what limits the depth. No path with nothing to size, such as an SRAM output into its register, is under the gap at 8.51 ns.

The Rev A layout of the same settings at eight threads (variant ``base``, then ``base_eco``, where the hold ECO found no endpoint under 0.03 ns) gave the same figures as the 0.10 ns trial: +0.421 ns at 8.85 ns, +0.081 ns at 8.51 ns with two endpoints under 0.1 ns, hold +0.178 ns slow and +0.079 ns fast.
