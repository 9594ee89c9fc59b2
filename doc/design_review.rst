Design review
=============

Before design work started, the plan was reviewed against the block's requirements by reviewers who had no part in writing it. Each of them worked concrete cases through the plan and reported only the faults they could show. Every finding below has been fixed in doc/plan.rst and doc/interface.rst, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Admission was checked when a carrier started. A 128-point carrier at k0 = 64 that starts 12 cycles before the refill of its bank pair reads bins for 64 cycles, so 52 of its read cycles overlap the refill. Port A then has to read and write in the same cycle about 26 times, and bins 16 and 80 (16, 48, 464 and 496 at k0 = 0) are read after they were overwritten. The mixed block goes out with no overrun flagged. Since 32 carriers of 8 points already make 256 points, overload is a normal case.
     - high
     - A carrier is admitted only if its pass-1 reads, N/2 cycles plus the read pipeline, end before the refill of its pair can begin. Otherwise it and the rest of the block are skipped, and the overrun bit and counter are set.
     - ``overload`` run (32 carriers, a 128-point carrier last at its deadline, no partial block, counter as in the model), and the bin-store assertion in the RTL
   * - R2
     - The mask lanes read the profiles live. If W changes from 20 to 40 at cycle 30 of a 128-point carrier's 64-cycle pass 1, the block gets an asymmetric mask. A profile takes two 32-bit writes about 20 core cycles apart, so carriers started between them run whole blocks with the new W and the old coefficients.
     - medium
     - The carrier entry and its profile are copied into the slot context when the carrier starts. The first profile register is staged, and the write of the second updates the profile as a whole.
     - ``rewrite`` run (each block bit-exact with the old or the new setting for the whole block)
   * - R3
     - The request rises at a ``pclk`` edge and ``presetn`` asserts 2 ns later, clearing the request with the held address and data. A ``clk`` edge in those 2 ns (about 23% of cases at 8.85 ns) catches the runt request, and the core writes 0 to the control word although no transfer completed. After a core reset the core can likewise act on a request whose master was already answered with ``pslverr``.
     - medium
     - The address, data and direction registers are loaded with each request and not reset by ``presetn``. The APB side raises a request only while the synchronized acknowledge is low. The core acts on a request only after seeing it low since its own reset ended. A write in flight at ``presetn`` is performed whole or not at all, as the specification states.
     - ``core_reset`` and ``apb_reset`` runs (each reset alone at every phase of a write in mid-traffic, then an access in the first cycle after the reset)
   * - R4
     - A profile with W = 6, meant for 32 points, on an 8-point carrier passes every bin at gain 1 and takes bin k0 - 4 but not k0 + 4. The rectangle aliases into the valid half.
     - low
     - The mask must fit the carrier, W + 3 <= N/2 - 1. A carrier that breaks this is not started, and the sticky configuration-error bit is set.
     - ``wide_mask`` run (nothing sent, bit set, other carriers bit-exact)
   * - R5
     - Rev B tightens every setup check by 0.34 ns. With Rev A synthesized and repaired to 8.85 ns, a path left at +0.10 ns is at -0.24 ns in Rev B. The ECO may only resize and buffer, and 5% is about 1,600 cells, which a few hundred endpoints at about four cells each use up.
     - high
     - Synthesis works against 8.51 ns for both revisions. The Rev A layout repairs against 8.85 ns and then recovers power to a depth set so that the cells on paths under the sign-off gap at 8.51 ns stay under about 3% of the standard cells (C1 to C5 below). Every closure run records the endpoints with less than 0.34 ns of Rev A slack and the cells on their paths.
     - the endpoint and cell counts in the runs table for every Rev A run, and the touched-cell count of the Rev B rounds against 5%
   * - R6
     - On the first outline (core 1849 um by 1233 um) the two 703 um columns left a middle band 443 um wide, 0.546 mm\ :sup:`2` or 0.306 mm\ :sup:`2` of cells at 56%. The 4,064 delay flip-flops of the forward stages alone are 0.258 mm\ :sup:`2` and need 0.46 mm\ :sup:`2`, while the 703 um by 649 um region under FD1 had no unit.
     - medium
     - Forward stages 3 to 9 with their delay flip-flops and multipliers are placed under FD1, whose pins face that region. Each region gets an area budget from trial synthesis, none planned above about 60%.
     - the cell area and density of each region in the trial placement report, and the global-route congestion map of the channels
   * - R7
     - The plan's utilization (cells over core less macros) gives 0.76 / (2.28 - 0.92) = 56%, while the figure the sign-off tool reports (cells and macros over the core) gives 74% for the same floorplan.
     - medium
     - We keep the stricter definition at 56% because the block is packed tight. Our floorplan check measures it, both figures are recorded, and the outline is derived from it at RTL freeze.
     - CI floorplan check, which fails above 56% plus its stated tolerance. Until release 1.1 its comparison could not fail, because the measured figure overwrote the bar; mended and seen to fail (runs/r16_release_1.1_eco.rst). The placed 1.0 layout measures 58.5% against 60%.
   * - R8
     - A 3:2 core of 1849 um by 1233 um with 15 um margins made a die of 1879 um by 1263 um, a ratio of 1.488.
     - low
     - The die is 3:2, 1887 um by 1258 um for the same core area, with the core 15 um inside it.
     - CI floorplan check, which holds the die ratio to 3:2 within one placement site
   * - R9
     - The east edge has ``m_valid``, ``m_ready``, 24 data bits, 5 tag bits and ``m_first``, which make 32 pins, not the 33 first listed.
     - low
     - The pin counts are corrected to 32 east and 160 in all.
     - CI floorplan check, which counts the pins on each edge against the port table

Second review
-------------

A second review read the plan against the requirements again, after the RTL had been written, and reported five cases. For each we added a directed test or check and ran it on the design as it stood. Two showed faults and were fixed, and three were already handled. The last column names the check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - The mask is real and symmetric, so each carrier's filter is centered on time 0 and its wrap spoils both ends of the inverse block. Keeping the last half, as overlap-save with a causal filter does, puts about -16 dB of error on every block of a 32-point carrier (W = 12) for a tone half a bin above k0. The RTL and the model would agree bit for bit, so the bench could not see it.
     - high
     - Already handled. The plan keeps m = N/4 to 3N/4 - 1. A model test now compares the joined output with a direct linear filter of the mask for tones between bins: the middle half is within the bound that the filter's wrap allows at every size (-39 dB for the case above), and the last half fails the same bound at 16 points and above (-16 dB).
     - model test of the valid half (``make ci``)
   * - S2
     - A 128-point carrier is being read out, an 8-point carrier A waits for the formatter in the other slot, and carrier B starts in A's slot. With ``m_ready`` low for 16 cycles, B's last pass could overwrite A's unread samples or send them under B's tag.
     - high
     - Already handled. A slot's last pass is issued only once the formatter has released that slot's output region, and the formatter takes the carrier number and size from the start queue, not from the slot.
     - ``backpressure`` run, second segment (128 + 9 x 8 points, 16-cycle stalls moved through the block)
   * - S3
     - Block n holds 8-point carriers and then two 128-point carriers, which pass the first-pass deadline. Their remaining passes run into block n + 1, whose carriers then miss their deadline although the guarantee covers them.
     - high
     - Fixed. A block starts carriers only while they add up to 200 points, so its work ends within the block. Before the fix, with twenty 8-point carriers the 160-point blocks that followed were still served whole, but with twenty-five (200 points) each light block after a heavy one lost its last seven carriers.
     - ``overload`` run, second segment (heavy and light tables alternating, light blocks checked whole), and ``small25`` worst-order segments
   * - S4
     - A 6 ns ``rst_n`` pulse during an APB write could end between two ``pclk`` edges, so that neither side sees the other's state and ``pready`` stays low for good.
     - medium
     - Already handled. The core reset clears the APB side's status synchronizers and its request at once, so the write ends with ``pslverr`` or with the completed write, and the next access is served.
     - ``core_reset`` run, 6 ns pulses swept over a waiting write
   * - S5
     - A core reset just after the acknowledge cleared the read data. Where the APB side sees the old acknowledge before the reset, the master takes zeros with no error.
     - medium
     - Fixed. The sequence as described already ended with ``pslverr``, because the APB side sees the reset at once. But the clear reached the read data and the transfer logic by different paths, so a reset at a ``pclk`` edge could still give zeros with no error. The read data and error now have no reset, and the transfer logic reads the core's state through one more ``pclk`` flip-flop.
     - ``registers`` run, 6 ns and 40 ns core resets swept over a read in 2.5 ns steps

Closure review
--------------

The plan's answer to R5 was reviewed again when Rev A moved to its own clock and Rev B became a series of ECO rounds. The review reported five cases, each with its failing case. We changed the flow for all five, and the last column names the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Power recovery that gives away all the slack above the sign-off gap at 8.85 ns leaves every recovered path at about -0.26 ns in Rev B. A few thousand endpoints at four or five cells each are far beyond the 5% that Rev B may touch, before any hold cell is counted.
     - high
     - The depth of recovery is set from a trial of the whole flow. The endpoints under the gap at 8.51 ns and the distinct cells on their worst paths that Rev B could size are counted, and held under about 3% of the standard cells (about 2,000), which leaves the rest of the 5% for hold.
     - recovery trial in runs/r14_reva_recovery.rst, and the stage report's counts in the runs table
   * - C2
     - Synthesis at 8.85 ns for Rev A chooses slower adders and multiplier trees. Rev B shares that structure, and its rounds may only resize and buffer, so such a path could never be brought to 8.51 ns.
     - high
     - Synthesis works against 8.51 ns for both revisions, and the synthesis record says so.
     - runs/synthesis.rst, and Rev B's sign-off at 8.51 ns
   * - C3
     - The flow's extraction read setup 0.08 ns better than the sign-off on R13. A Rev A recovered to zero slack, or a Rev B round closed at zero, fails the sign-off by that much.
     - high
     - Repair and recovery in the Rev A layout keep 0.1 ns of setup in hand at 8.85 ns. Rev B's rounds time against a clock 0.1 ns shorter and keep 0.03 ns of hold.
     - whole sign-off of both revisions
   * - C4
     - An ECO that lets the legalizer or the router move other cells, or that removes buffers, touches cells that its own count does not see, and the frozen check fails on a clock cell that moved.
     - medium
     - Registers, latches, clock gates, every driver of a clock net, the macros and the clock nets are left untouched and locked. Only the fillers beside a changed cell are taken out, only changed cells are legalized, and only their signal nets are rerouted. Buffer removal is off, and removed cells are counted all the same.
     - the sign-off's frozen check on Rev B and its touched-cell goal, which counts removed cells
   * - C5
     - Setup sizing in Rev B speeds up cells that also lie on short paths, and hold repair afterwards can slow a setup path again, so each repair undoes the other across rounds.
     - medium
     - Cells on fast-corner hold paths with less than 0.05 ns are kept out of setup sizing, and hold repair may not create a setup miss against the shortened clock.
     - Rev B's sign-off, hold at slow and fast

Release 1.1 review
------------------

The plan for the back-pressure monitor and its functional ECO on both signed-off databases was reviewed before the RTL patch was written, against the RTL, the floorplan, the clock tree and the sign-off's frozen and equivalence rules. The review reported five cases. We changed the plan for all five, and the last column names the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The monitor adds about 21 flip-flops. The tree was built with clusters of 8 sinks, and the leaves beside the east pins already drive the formatter's registers, so the nearest leaf goes from 8 to 9 sinks and the fanout check fails in both revisions.
     - high
     - Each new clock pin joins an ungated ``clk`` leaf within 120 um that has room under the fanout limit. Where none has room, the new flip-flops go in groups of up to eight onto a new leaf buffer of the same size beside the nearest leaf driver, on a branch with room, so that it arrives with its neighbours. The leaf buffers stand in the frozen check's clock-tree exceptions. On both 1.0 layouts 982 of the 994 ungated ``clk`` leaves had 8 sinks, and none of the other twelve lay within reach of a new flip-flop. The ECO added four leaf buffers, three for the 21 register-block flip-flops and one for the port register beside the east pins.
     - both ECO'd sign-offs (fanout, clock slew, skew at port registers) and the clock report of each
   * - E2
     - The Rev B rounds reroute only signal nets and stop if a clock net loses its wires. A new flip-flop joined to a leaf in the netlist has no wire to its clock pin, so LVS finds an open.
     - high
     - Every clock net that gains a sink, and every branch that gains a leaf buffer, loses its wires and is rerouted with the touched signal nets. The change list names every clock net whose wires changed, the neighbours that the router moved included.
     - LVS and routing of both ECO'd sign-offs, and the change lists
   * - E3
     - With the counter at the east pins and the register in the north, a dozen count bits would each run about 1.9 mm, some 330 fF on a drive-1 flip-flop against 300 fF. These paths have nanoseconds of slack, so the timing rounds never act on them.
     - high
     - One registered stall bit crosses the block and the counter, maximum and status bit sit in the register block. The new and changed nets get electrical repair before any timing round, with every other net untouchable and every other cell locked, and its buffers count as added cells.
     - slew, capacitance and fanout of both ECO'd sign-offs
   * - E4
     - In Rev B the one resized NOR2 was also moved one row by legalization. A repair in the ECO's rounds moves a cell the same way, and a frozen placement item would fail.
     - medium
     - The frozen check holds ports, pins, pin order, outline and the clock tree, not placement. Moves are bounded by the goal of at most 1% of the standard cells touched, moves and removals included.
     - frozen check and touched-cell goal of both ECO'd sign-offs
   * - E5
     - A maximum written only at the end of a window reads stale. With 24 stalls from R + 200, a read at R + 250 returns the old maximum until R + 512, and never if the input pauses. A clear written at R + 300 is then overwritten by stalls from before it.
     - medium
     - ``STALL_MAX`` is a running maximum, updated at the edge at which the window's count rises above it, and a write clears it and restarts the count.
     - testbench cases for a read right after the status bit sets, a clear in mid-window, a clear in the same cycle as a stall, an input pause, and each reset alone in mid-traffic

Release 1.2 review
------------------

The plan for the spare groups of Rev B2 and the metal-only change of Rev B3 was reviewed before the spare script and the second patch were written, against the scan check, the clock-tree records, the register RTL and the sign-off's frozen rules. The review also recomputed the spare area and count, the touched share of the Rev B line, the spares that the change needs and the wire delay to them, and found those sound. It reported three cases, and we changed the plan for all three.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two scan flip-flops in each of about 85 groups put some 170 flip-flops on no chain, and the routed floorplan and scan check of Rev B2 fails on them. A fix that used one would move its clock pin from a tie cell onto a ``clk`` leaf, which changes the frozen clock tree, and 982 of 994 ungated leaves already drive 8 sinks while a metal-only change cannot add a leaf buffer. The flip-flops were also 48% of a group's area.
     - high
     - Groups hold no flip-flop. A fix that needs a new register is an all-layer change, and the integration notes say so.
     - the routed floorplan and scan check and the scan shift simulation of Rev B2 and Rev B3, with the chain lengths of Rev B1
   * - F2
     - Rev B2's frozen table excepted the fillers that give way to the groups. Fill cells have no signal pins and never appear as a change, and an exception that matches no change fails the check. Rev B3's table allowed nets as exceptions, though no kept item there (base layers, clock tree, ports, pins, pin order, outline, TopMetal1 and TopVia1) carries a signal net.
     - medium
     - Rev B2 excepts only ``spare_*``. Rev B3 has no exception, and its rerouted nets go into the change list.
     - the frozen checks of the Rev B2 and Rev B3 sign-offs
   * - F3
     - With 12 stalls counted in a window, software writes 0 to 0x010 and reads it back. Release 1.1 restarts the count on any write, so bits 25:16 read 0 (1 with a stall at that edge), but a field described as read-only with writes ignored makes a testbench written from the text expect 12.
     - medium
     - Written bits 25:16 are ignored, but any write to 0x010 still clears ``STALL_MAX`` and restarts the count, and the interface says what a read after the write returns.
     - testbench cases of a write in mid-window followed by a read of both fields, and of a write with a stall at its edge

Release 2.0 review
------------------

The plan for Rev C (release 1.2's function laid out afresh in a smaller die) was reviewed before the first Rev C run, against the run records, the macro sizes, the row and site grid, the sign-off's lock and pending rules and the released interface. The review recomputed the outline, the region areas and the utilization. The plan it read asked for a die 10% under Rev A's. It reported five cases, and we changed the plan for all five.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A die 10% under Rev A's leaves 1.605 mm\ :sup:`2` for standard cells, so the release 1.2 netlist (1.063 mm\ :sup:`2` with scan) starts at 66% and routes at about 72%, against Rev A's 56% and 62%. Meeting 56% there needs 15.5% less cell area, more than the named levers give. The plan also set the check's bars from the outline and the synthesized area, so the check compared a figure with itself and could not fail, and it called Rev A's routing roomy although R8 and R10 overflowed at the column edges.
     - high
     - Rev C is a derivative whose outline is set by a die bound of 2,700,000 um\ :sup:`2` (8%), not by the 56% that set Rev A's. The check's bars are constants written into the plan and the check before the first run: 64% at the floorplan and 70% routed. The premise is corrected to what R8 and R10 show. A bound missed after three attempts stays open and Rev C is then not signed off.
     - the floorplan and scan check of Rev C at the floorplan, placed and routed, seen to fail once at 64.8% at the floorplan (R18); the sign-off's die area goal
   * - G2
     - The macro columns keep their size, so the middle band loses 18% to 22% of its area and the strip under IW1 21% to 27%, against 8% to 10% for the region under FD1. With Rev A's placement the band reaches about 80% and the IW1 strip over 90%, where Rev A's 61% to 70% already overflowed. Narrowing the east channels to pay for it leaves a 55 um channel mouth about 183 horizontal tracks for about 200 nets.
     - medium to high
     - Each region gets a cell budget at the Rev C outline at 70% of its rows unless global routing shows it routable, the budgets name the units that must give up area, and a channel is narrowed only as far as its mouth keeps 1.25 tracks a net, Rev A's share in its busiest channel.
     - the per-region cell area and density at placement and routed, the overflow at global routing and the congestion picture in the Rev C run record (R18)
   * - G3
     - Rounded to whole rows and sites, the plan's core of about 1959 um by 1296 um became 343 rows by 4,082 sites and a die of 2,640,398 um\ :sup:`2`, over its own bound of 2,640,000.
     - medium
     - The plan gives the outline in rows and sites under the new bound, 346 rows by 4,119 sites (2,686,731 um\ :sup:`2`), and the floorplan derives it from the bound.
     - the sign-off's die area goal on Rev C
   * - G4
     - The plan let the bench's open items go into a second list beside ``signoff/pending``, and with both lists present the sign-off stops in every configuration and in CI.
     - medium
     - Open items, the bench's included, go into ``signoff/pending`` only. The project keeps no second list.
     - the lock check of every configuration in CI
   * - G5
     - The plan said that ``ID`` names the register map, but Rev A and Rev B (no ``STALL_MAX``) and Rev A1, B1 and B2 (with it) all read 0x43484E01, and the interface said that software tells the stepping from ``ID``. A driver written from it reports Rev B3 on a Rev C die.
     - low
     - The interface and the integration notes say that 0x43484E02 marks ``STALL_COUNT`` and is read on Rev B3 and Rev C alike, that 0x43484E01 does not tell release 1.0 from 1.1, and that ``ID`` does not identify the die.
     - the bench's ``ID`` read on Rev C's RTL and netlist (Rev C sign-off) and the four-state check of Rev C's routed netlist with 0x43484E02

Release 2.1 review
------------------

The plan for Rev D (Rev C's function and abstract laid out afresh at 8.00 ns) was reviewed before the first Rev D run, against the Rev C run and sign-off records, the synthesis record of release 2.0, the constraints, the twiddle unit's RTL and the flow's pin hooks. The review recomputed the utilization, the region areas and the port budgets. It reported four faults and one lesser error, and we changed the plan for all five.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - One point of utilization is 16,650 um\ :sup:`2` in this die. Rev C's netlist (63.6%) reads about +0.13 ns at 8.00 ns before recovery, under the flow's 0.2 ns margin. The release script's 0.15 ns of estimated slack cost 7,853 um\ :sup:`2` (0.47 points), more than the 0.4 points left under the 64% bar, and the free-clock builds cost 2.4 to 2.7 points. The plan promised synthesis at 8.00 ns without saying where its area would go.
     - high
     - Area is the binding budget. Rev C's netlist, closed by repair with no recovery on the critical units, is the first candidate, and any other netlist is measured at the floorplan against 64% before it is laid out further. Bars and die stay, and the three-attempt rule covers a bar as it covers the period.
     - the floorplan and scan check of Rev D at the floorplan (63.6%, Rev C's netlist), placed and routed, with the slack at placement and global routing in the Rev D run record (R19)
   * - H2
     - Under FD1, 412,803 of the 419,667 um\ :sup:`2` routed is ``u_fwd_fft``, so moving every other unit out frees 6,864 um\ :sup:`2`, and the west band beside it is at 82.1%. About 9,800 um\ :sup:`2` can leave in all. Under IW1 other units hold 4,369 of 130,519 um\ :sup:`2`. A density cap on IW1's region made placement diverge (C17).
     - high
     - Region budgets in um\ :sup:`2` come from a placement of the Rev D netlist with sizing counted where it lands, the plan names what leaves and where it goes, FD1 and IW1 are held to Rev C's routed densities unless global routing shows more routable, and no region gets a cap.
     - the region table at placement and routed in each Rev D run record, and the overflow at global routing (R19)
   * - H3
     - The plan suggested moving a table lookup a cycle earlier, but the twiddle unit already registers the coefficient (``coef_cos``), and the worst path is the 17 x 16 multiply and the sums into ``result``. A register inside the multiply-add costs about 107 scan flip-flops a unit (about 20,000 um\ :sup:`2` for three, 1.2 points) and needs a register removed elsewhere to keep the latency. The inverse engine's pass has no spare stage.
     - medium
     - The plan names the cut that would help, its area, and the condition that the budgets carry it before its first run. The inverse engine's multipliers close by sizing.
     - no third patch was needed: repair closed 8.00 ns on Rev C's netlist (R19, Rev D sign-off)
   * - H4
     - The flow places pins after a first global placement (``PRE_IO_PLACEMENT_TCL`` fixes only each edge's span), so a new netlist moves them within the spans, and moving a macro moves the spans. The frozen pins and pin order against Rev C's final DEF would then fail.
     - medium
     - Rev D's pins are read from Rev C's final DEF and fixed at the floorplan, and the pin placer is not run.
     - the sign-off's frozen check of ports, pins, pin order, outline and TopMetal1 against Rev C's final DEF; the pin hook seen to fail on a DEF with one pin left out
   * - H5
     - The plan gave 4.60 ns and 3.70 ns inside the block, the period less the outside delay, where the specification's rule also takes off the 0.2655 ns setup uncertainty.
     - low
     - 4.33 ns west and 3.43 ns east and on ``m_ready``.
     - the sign-off's port budgets and setup at slow in the functional mode (Rev D sign-off)

Release 2.2 review
------------------

The plan for Rev E (Rev D's function, clock and abstract within Rev C's 101.9 mW) was reviewed before the third patch was written, against the RTL of the configuration registers, the output formatter and its FIFO, the crossbar, the carrier scheduler and the existing clock gates, the constraints, the R14 and Rev D records, the mutant record and the kit's typical libraries. The review recomputed the energy per cycle, the register counts and the savings. It reported two serious faults and four lesser ones, and we changed the plan for all six.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The plan counted power recovery at 1%, but R14 ran one netlist at 8.85 ns with and without recovery, with about 1 ns of slack to spend, and drew 98.496 against 98.391 mW (0.107%, 0.9 pJ a cycle) for 1,803 resized cells. Rev E keeps 0.2 ns in hand and may not resize the units that set the clock, so about 8 of the 59.7 pJ a cycle to be saved had no source, and the gated banks alone reached 101.4 to 102.1 mW.
     - high
     - Recovery is counted at no more than 0.1%. A second means worth at least 1% is added: stage 4's delay line written as an addressed line, chosen from the measured breakdown by its saving and the area that the budgets carry. Rev E runs no recovery.
     - the breakdown of Rev C, Rev D and Rev E by group, unit and bank from the sign-off's power runs (runs/power_breakdown.txt), and ``power_mw`` among the sign-off's goals
   * - J2
     - The gating list held registers that the core updates or that load every edge. Gated on the APB write decode, ``BLOCK_COUNT`` would stay 0, the workload's poll of 0x00C would never see a block and the run would measure no forward points. ``STATUS``, the stall count, 91 of the crossbar's registers and the scheduler's 76 entry copies load every edge.
     - high
     - Banks are gated group by group, each with its own enable (``BLOCK_COUNT`` on ``blk_done``, ``OVERRUN_COUNT`` on its event or write, ``STALL_MAX`` on a rise or its write), and every-edge registers stay ungated. The saving is counted from that list.
     - the locked bench on the patched RTL, the port record of every run against release 1.2's, and the gate checks (``make gate-checks``)
   * - J3
     - Each ``sg13g2_slgcp_1`` takes about 22 fJ a cycle open or closed and 31 um\ :sup:`2`, so about 80 gates cost 1.7 pJ a cycle and 2,470 um\ :sup:`2`, not a few hundred um\ :sup:`2`. The hold multiplexers freed are about 21,770 um\ :sup:`2`, not 0.5 points.
     - medium
     - Each bank's saving is counted net of its gate and the tree above it, and the area of the gates and of the freed multiplexers is counted in points against the 64% bar.
     - Rev E's netlist at the floorplan (62.4%) and its area by synthesis (runs/synthesis.rst), and the measured saving of each bank in the breakdown
   * - J4
     - The rule for the existing gates asks each gate to be seen running and stopped in every run. The workload writes only carriers 0, 1, 4 and 9 and profiles 1 and 2, so 28 carrier gates, six profiles' gates and the ``OVERRUN_COUNT`` gate never open in it.
     - medium
     - Each new gate must be seen stopped in every run and running in at least one, and the record names the runs. The ``registers`` run writes all 32 carriers and both words of all eight profiles.
     - the gate checks over the 13 runs, with the table of runs in which each gate ran, and their failure on a copy with one enable stuck at 0 and one stuck at 1
   * - J5
     - With its gate stuck open, the crossbar's side address stage still holds the request of the cycle before, and the memory stage loads only after its valid, so every port shows the same as with a working gate. The plan said that the bench sees every stuck enable, and the 30-mutant draw stood one above its bar with the bench locked.
     - medium
     - The crossbar's three side stages share one gate enabled as the mask lanes' gates are, and each stage keeps its own load condition. A stuck-open enable there is answered by the gate checks, and a drawn survivor by a gate check or a trace, and is listed.
     - the gate checks on a copy with the side gate's enable stuck at 1 (all 13 runs fail with equal port records), and the mutant record of release 2.2, whose draw missed its bar by one with the locked testbench alone and met it (26 of 30) with the extra bench that binds a clock check into every clock-gate cell
   * - J6
     - A breakdown scaled from estimates, within 2%, can't rank the means: 2% of 874.9 pJ is 17.5 pJ, 29% of the saving sought and more than any single bank saves but the configuration registers.
     - low
     - The breakdown sums the sign-off's own power run, its group figures and each instance's power, by unit and bank, so that its total equals the sign-off's figure.
     - the breakdown's totals and groups against the sign-off's figures, to 0.001 mW (``scripts/power_breakdown.py`` stops otherwise, and on a run without the instance table)

Release 2.3 review
------------------

The plan for Rev E1 (the register bridge's reset mend, laid into Rev E by a functional ECO) was reviewed after the first Rev E1 layout, against the bridge's RTL before and after the fourth patch, the interface and integration notes and the constraints. The review worked ``presetn`` through every phase of a transfer with three kinds of master (not reset, reset at the next edge, cleared at once), ran zero-delay sweeps of the bridge alone and timed the first patched bridge at the slow corner. K1 and K2 are the fault that started the release. The review reported one serious fault (K3) and three lesser ones (K4 to K6), and we changed the patch, the plan and the notes for all four. K7 came from the latency measurements for the interface note, on the patch that followed the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A write to ``CARRIER[3]`` completes, and the master starts a read of ``STATUS``. ``presetn`` falls a fraction of a nanosecond before the edge that ends the setup phase and clears ``settle``, ``active``, ``core_alive``, ``core_ready`` and the acknowledge synchronizer at once, so ``start`` falls while its 45 loads sample it. The request can load 1 while ``held_write`` keeps the write's 1 and ``held_addr`` is part old and part new: the core writes the earlier data to ``STATUS`` or to a mixed address.
     - high
     - The transfer logic is reset from a copy of the APB reset taken through two more ``pclk`` flip-flops. Only ``pready``, ``pslverr`` and ``prdata`` keep the raw clear.
     - ``make apb-reset-check`` (fails on release 2.2's bridge, passes on release 2.3's) and Rev E1's sign-off
   * - K2
     - ``presetn`` falls in the cycle in which ``pready`` is high. Clearing ``pready`` and the acknowledge synchronizer raises ``start`` while clearing ``settle``, ``core_alive`` and ``core_ready`` lowers it, so ``start`` can pulse at the next edge and raise the request again with the finished write's words.
     - high
     - The decode reads ``done``, a copy of ``pready`` under the transfer reset, and the acknowledge synchronizer has no reset.
     - ``make apb-reset-check``
   * - K3
     - A master that ``presetn`` clears at once drops ``psel`` untimed into the same decode. In 300 falls of ``presetn`` 0.1 ns before an edge, ``start`` changed within 0.5 ns of the edge 52 times on the first patched bridge. The notes told the chip that Rev E1 needs no care with ``presetn``.
     - high
     - Release 2.4 (L1): the held words load while the bridge is idle and the request rises one edge after the take.
     - ``make apb-reset-check`` (a master cleared at once by ``presetn``) and every revision's sign-off
   * - K4
     - With the copy of the reset on the asynchronous clears, its path to the request and the held words runs through clear-to-output arcs, which OpenSTA does not time by default: a hold report from ``u_transfer_reset`` to ``held_addr[2]`` found no path.
     - low
     - The transfer logic is reset synchronously, so the path is timed as data, and the decode takes no transfer while the copy is asserted.
     - Rev E1's sign-off (setup and hold at slow and fast)
   * - K5
     - The notes counted the edges after ``presetn`` falls wrongly ("from the second edge no transfer is taken", while a transfer was taken at the second edge, and at the third if the first stage resolves late), gave chain 7 as 94 flip-flops where Rev E1 has 97, and did not say that ``ID`` does not tell Rev E1 from Rev E.
     - medium
     - The interface note gives the edges for the synchronous reset (taken at the first two edges, three if late, none after), and the integration notes give Rev E1's chains and ``ID``.
     - ``make apb-reset-check`` (transfers whose setup phase ends at the first edges after ``presetn`` falls) and Rev E1's scan shift through all 8 chains
   * - K6
     - The plan said that every register that ``presetn`` does not clear at once loads only from logic that changes at ``pclk`` edges. The request's own clear comes from the core-status synchronizer that the core reset clears at once.
     - low
     - The plan names that clear. It can only hold the request low, and the held words are loaded again by the next transfer that is taken.
     - the review's sweep (2,400 pulses of either reset, no access that the master did not issue)
   * - K7
     - A ``presetn`` pulse across a single ``pclk`` edge, and a master that sets up a write at once when the pulse ends, so that its setup phase ends at the first edge after it. The copy of the reset still shows the bridge out of reset at that edge, so the bridge takes the write, then its delayed transfer reset drops it, and after the release the bridge takes the master's waiting write again. A bridge-only sweep of 1,800 pulses performed 51 writes twice; release 2.2's bridge performed none twice.
     - high
     - A transfer stays active while the master presents it, the transfer reset keeps it, and every decision of the decode waits for the reset to end, so the write is answered once after the release. A transfer is dropped at the first edge at which the master has left it.
     - ``make apb-reset-check`` (a pulse across one edge with a transfer set up at once after it) and the same sweep on release 2.3's bridge (no access performed twice)

Release 2.4 review
------------------

The fifth patch and the bridge ECO of every revision were reviewed against the bridge's RTL before and after the patch, the locked testbenches of each release, the interface and integration notes, and two benches of the bridge alone written for the review by authors of no RTL: the extended reset check, whose master ``presetn`` clears at once, and a sweep of transfer lengths and resets at 8.85, 8.51, 8.00 and 23.6 ns with masters that ``presetn`` resets and that it does not. L1 is the fault that started the release. L2 is open, L3 to L5 are weaknesses that stay, and L6 was mended in the ECO scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A master that ``presetn`` clears at once changes ``psel``, ``paddr``, ``pwdata`` and ``pwrite`` in the last nanosecond before the edge that ends a setup phase. On release 2.3's bridge the request and the 44 held bits load on ``start`` at that edge, so the core can perform an access that the master never issued (the extended check: 31 faults in 9 cases, the first a write of the held ``CARRIER[3]`` data to ``ID`` while the bus held a read of ``PROFILE_B[7]``). Release 2.2's bridge fails the same way and at every edge near a fall of ``presetn``.
     - high
     - The held words load at every edge while the bridge is idle, a condition of its own flip-flops, and the request rises one edge after the take (``taken``), once the previous acknowledge has fallen and only while the master presents the access phase. Every revision takes the change by functional ECO.
     - ``make apb-reset-check`` (release 2.4's bridge passes, 2.3's and 2.2's fail) and every revision's sign-off
   * - L2
     - Release 1.1's locked testbench ran its same-edge trial with the second phase-locked write the calibration write's length plus one cycle after the first. With the request an edge later the calibration write takes seven ``pclk`` cycles at 8.85 ns, the trial left 15 ``clk`` cycles with ``m_ready`` high before the counted stalls, the output FIFO ran dry in 8 of them, and two planned stalls were not counted ("STALL_MAX write not on the 17th stall of the count").
     - high
     - None in the design, which meets the specification there. The locked testbench patches of releases 1.1 and 1.2 now count the stalls as one run that ends at the target edge, and move the target on while the FIFO is empty at the run's first edge (release 2.5).
     - the sign-offs of Rev A1, Rev B1 and Rev B2 (bench 16 of 16)
   * - L3
     - A master that ``presetn`` does not reset goes on presenting a transfer whose ``pready`` the reset cleared in the last three ``pclk`` cycles before the master would have seen it. The core may already have performed it, and the bridge takes and performs it again after the release (768 of 2,400 such trials on release 2.3's bridge and on the mended one). The interface note said "performed once".
     - medium
     - The interface note now says when a transfer is performed a second time. The bridge cannot know whether the master saw a ``pready`` that ``presetn`` cleared at once.
     - the review's sweep (not kept in the tree)
   * - L4
     - ``taken`` has no reset, like ``active``: held under the transfer reset only while the master presents an access phase, it stays unknown in a four-state run whose master holds ``psel`` and ``penable`` high through the power-up reset.
     - low
     - None. Every revision's four-state reset check, whose master is idle during reset, passes.
     - ``make xprop-sim`` on every routed netlist and on the RTL of releases 1.1 and 1.2
   * - L5
     - The extended check derives splits from the RTL expressions of the decode over a fixed 1.0 ns window, reads only single-line assignments, and lets ``held_addr`` stand for all three held words.
     - low
     - None. A copy of the mended bridge with the held words on ``start`` fails it, and one with the request on ``start`` fails it.
     - ``make apb-reset-check``
   * - L6
     - The first Rev A1 ECO on the mended Rev A stopped at the patch's fourth cell, whose name (``eco_cell_4``) the bridge ECO had already taken.
     - medium
     - The netlist patch names cells and nets from a prefix (the bridge ECO takes ``bridge_``), and the layout script gives split and leaf buffers the next free number.
     - ``make signoff`` (Rev A1, Rev B1 and the bridge ECO on Rev E1, each a second ECO)

Release 2.5 review
------------------

The sixth patch was reviewed against the bridge's RTL before and after it, the interface note and the plan's "Clocks", with a sweep bench of the bridge alone written for the review by an author of no RTL: core resets of 0.3 to 400 ns with their fall every 0.9 ns over two transfers (back to back or one idle cycle apart) at ``clk`` 8.85, 8.51, 8.00 and 31 ns, 15,760 cases a run, and the same with ``presetn`` pulses of 12, 40 and 110 ns at eight phases, with a master that ``presetn`` resets and one that it does not, 28,560 cases a run. The mended bridge passed every case of the first kind, where release 2.4's left 19 transfers without ``pready`` at 8.85 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Back-to-back transfers at 8.85 or 8.51 ns, with a core reset of a few nanoseconds early in the second setup cycle whose E2 comes before the setup edge. Release 2.4's bridge takes the transfer with the core status of before the reset, the request waits for the previous acknowledge, and at the launch its asynchronous clear still holds it low while ``core_alive`` is high again, so ``active`` stays set with no request and ``pready`` never comes (25 of 244 cases of the bridge's reset check).
     - high
     - A flip-flop (``reset_seen``) marks a core reset that the out-of-reset synchronizer shows while a transfer is taken or active, and keeps the mark through the transfer reset until the transfer ends. ``abandon`` covers taken transfers too, and a transfer is launched only with the core seen alive and no mark. Every revision takes the change by functional ECO.
     - ``make apb-reset-check`` (case j; release 2.5's bridge passes, 2.4's, 2.3's and 2.2's fail) and every revision's sign-off
   * - M2
     - A master that ``presetn`` does not reset, its transfer launched, and the acknowledge back on the APB side while the transfer logic is held by ``presetn``. A core reset then comes before the logic runs again. The bridge ends the transfer with ``pslverr`` although the core performed it (2,443 of 28,560 cases at 8.85 ns). Release 2.4's bridge did the same, or left the transfer without ``pready``. The interface note promised the core's own result once the acknowledge had reached the APB side.
     - low
     - The interface note now says that the bridge does not see an acknowledge while its transfer logic is held by ``presetn``. The outcome is one the note already allows for a core reset, which may come after the core performed the access. Holding the acknowledge in one more flip-flop would give the core's result, but changes the layouts for a case that needs both resets at once.
     - the review's sweep (not kept in the tree)
   * - M3
     - With ``scan_mode`` high the request is cleared by the ``rst_n`` pin. A core reset that falls and rises between the take and the next edge lets the request rise at that edge and stay high, and the bridge takes no transfer until the next core reset (352 faults in the sweep's run in scan mode, 574 on release 2.4's bridge).
     - low
     - None. APB transfers in scan mode are not functional use, the integration notes hold ``scan_mode`` low in functional mode, and any later core reset clears the request. The RTL comment now says that the request stays low after a seen core reset in functional mode.
     - the review's sweep (not kept in the tree)
   * - M4
     - ``reset_seen`` samples the out-of-reset synchronizer itself, beside ``core_alive``, so a core reset that falls near an edge can reach the two at different edges.
     - low
     - None. The review forced both mismatches at the edge of the fall (about 650 each at 8.85, 8.00 and 31 ns), and every case passed: a mismatch moves the abandon by one edge, or lets ``finish`` win where the acknowledge was already seen.
     - the review's sweep (not kept in the tree)
   * - M5
     - The reset check's case j hits the window of M1 only in the ``clk`` phases where the previous acknowledge is still falling at the take, about 15% of the cases that see the core reset at the take, and covers a transfer found in reset in only two decided cases.
     - low
     - None. The check fails unless some case sees the core reset at the take with E2 before it and the acknowledge still falling, and release 2.4's bridge fails it at both clocks.
     - ``make apb-reset-check``

