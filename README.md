# Collinsite-CHN channelizer

A fast-convolution, variable-bandwidth channelizer in IHP SG13G2 for the return-link demodulator of a regenerative payload. Complex 12-bit samples enter on the west edge at half the core clock, are cut into 512-sample windows that advance by 256 and go through a 512-point forward transform. For each of up to 32 carriers (8 to 128 points, any center bin, eight mask profiles) the block picks the carrier's bins, shapes them with a real frequency-sampled mask, transforms them back and sends the valid half on the east edge as a valid/ready stream with a carrier tag. Software programs the carriers over APB3 on its own 40 MHz clock. Nine two-port SRAMs hold the overlap buffer, the forward delay lines, the bin store and the inverse working banks. The block ships in two revisions: Rev A at 113 MHz, and Rev B at 117.5 MHz, reached by timing ECO rounds on Rev A's routed database. Release 1.1 adds a back-pressure monitor to both by a functional ECO on their signed-off databases, which gives Rev A1 and Rev B1. Release 1.2 readies the Rev B stepping for late fixes in metal: Rev B2 is Rev B1 with 123 groups of spare cells in its filler space, and Rev B3 is Rev B2 with a read-only stall count (`STALL_COUNT`) and a new `ID`, made by rewiring spares only. Release 2.0 adds Rev C, Rev B3's function laid out afresh at 117.5 MHz in a die 8.4% smaller than Rev A's, release 2.1 adds Rev D, a 125 MHz grade of Rev C in Rev C's die with Rev C's pins and grid, release 2.2 adds Rev E, Rev D's function, clock and abstract within Rev C's workload power of 101.9 mW, by clock gates on the register banks that load rarely and an addressed delay line in the forward transform's stage 4, and release 2.3 adds Rev E1, Rev E with a reset race of the register bridge mended by a functional ECO on its signed-off database.

<img src="doc/layout_routed.png" width="400" alt="Routed layout of Rev A"> <img src="doc/layout_revc.png" width="383" alt="Routed layout of Rev C"> <img src="doc/layout_revd.png" width="383" alt="Routed layout of Rev D"> <img src="doc/layout_reve.png" width="383" alt="Routed layout of Rev E">

The specification is doc/plan.rst (data flow, arithmetic, budgets, floorplan, clocks, power and the revisions) and doc/interface.rst (ports, registers, resets and the rules where requests meet). doc/design_review.rst lists the review findings and the test or run behind each, doc/integration.rst is for chip integration, and doc/release_1.0.rst to doc/release_2.3.rst give the releases.

## Targets and results

All figures come from one `make signoff` on a clean checkout of commit 29f2284, which built and signed off all ten revisions in 2 h 56 min, with a CI run beside its first layout steps (layouts R14 to R21, runs/), and whose figures for Rev A to Rev E equal those of releases 1.0 to 2.2 and for Rev E1 those of its development layout; Rev E1's final DEF is byte for byte the development one. Later commits change records, documents, tool notes, the list of open items and the picture of Rev E1 only. Timing is the sign-off's, with extracted parasitics and 5% OCV. Releases 1.0 to 2.3 are tagged v1.0 to v2.3 (doc/release_1.0.rst to doc/release_2.3.rst).

| target | specification | Rev A | Rev B | Rev A1 | Rev B1 | Rev B2 | Rev B3 | Rev C | Rev D | Rev E | Rev E1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core clock | 8.85 ns (A, A1), 8.51 ns (B, B1, B2, B3, C), 8.00 ns (D, E, E1); setup at slow | +0.382 ns | +0.042 ns | +0.382 ns | +0.042 ns | +0.037 ns | +0.037 ns | +0.310 ns (8.51 ns) | +0.471 ns (8.00 ns) | +0.053 ns (8.00 ns) | +0.053 ns (8.00 ns) |
| hold | slow and fast | +0.227 ns slow, +0.071 ns fast | same | same | same | same | same | +0.145 ns slow, +0.040 ns fast | +0.221 ns slow, +0.074 ns fast | +0.204 ns slow, +0.070 ns fast | +0.204 ns slow, +0.070 ns fast |
| change | Rev B: timing ECO, at most 5% of cells; A1, B1, E1: functional ECO, at most 1%; B2: spares, at most 4.5%; B3: metal only; C, D, E: new layout | | 1 cell resized and moved, 0.003% of 66,464 | 225 added, 46 removed, 0.407% of 66,643 | 226 added, 46 removed, 0.408% of 66,644 | 2,214 spare cells added by the sign-off's count (2,337 with the diodes), 3.21% of 68,981 | no cell changed, fill included; 40 spares rewired, 100 nets rerouted | laid out afresh from its own synthesis | laid out afresh at 8.00 ns from Rev C's netlist | laid out afresh at 8.00 ns from the synthesis of the third patch (clock gates, addressed delay line) | functional ECO on Rev E: 217 cells added, 167 removed, 0.593% of 64,737 |
| frozen check | ports, clock tree, pins, pin order, outline; logic for Rev B; netlist and placement for B2; base layers and TopMetal1/TopVia1 for B3; ports, pins, pin order, outline and TopMetal1 against Rev C for D and E; ports, clock tree, pins, pin order, outline and TopMetal1 against Rev E for E1 | | passed | passed, 22 flip-flops and 4 leaf buffers as exceptions | same | passed, `spare_*` as the only exception | passed, no exception | none, every layer is new | passed: ports, pins, pin order, outline and TopMetal1 against Rev C's final layout | passed: ports, pins, pin order, outline and TopMetal1 against Rev C's final layout | passed: ports, clock tree, pins, pin order, outline and TopMetal1 against Rev E, the bridge's 3 new flip-flops and 1 leaf buffer as exceptions |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| throughput | 512 forward, 200 inverse points per 512 cycles | 512 and 200 (bench, workload run) | same RTL | 512 and 200 | same RTL as A1 | same as B1 | 512 and 200 | 512 and 200 | 512 and 200 | 512 and 200 | 512 and 200 |
| quality | at least 60 dB against floating-point fast convolution | 61.2 to 67.1 dB over N = 8 to 128 (model) | same | same datapath | same | same | same | same datapath | same datapath | same datapath | same datapath |
| size | about 32,000 cells, nine SRAMs | synthesis report 57,541 cells; sign-off 55,306 logic cells; 66,464 placed | 66,464 placed | synthesis report 57,536 cells; sign-off 55,307 logic cells; 66,643 placed | 66,644 placed | 68,981 placed | synthesis report 57,601 cells; sign-off 55,424 logic cells; 68,981 placed | synthesis report 56,344 cells; sign-off 54,268 logic cells; 66,421 placed | Rev C's netlist; 66,401 placed | synthesis report 53,327 cells; sign-off 51,644 logic cells; 64,737 placed | synthesis report 53,485 cells; sign-off 51,782 logic cells; 64,787 placed |
| outline | 3:2; 56% at the floorplan (A to B3); at most 2,700,000 um² (C, D, E, E1) | 2098.08 x 1398.60 um, 55.8% at the floorplan, 58.5% placed, 59.6% routed (sign-off's figure 72.7%) | same | same die, 59.7% routed (72.8%) | same | 60.8% routed (73.6%) | same as B2 | 2007.84 x 1338.12 um (2,686,731 um², bound 2,700,000); 63.6% at the floorplan, 66.8% placed, 68.8% routed (sign-off's figure 79.9%), bars 64% and 70% | Rev C's die and pins; 63.6% at the floorplan, 67.0% placed, 69.2% routed (sign-off's figure 80.2%), bars 64% and 70% | Rev C's die and pins; 62.4% at the floorplan, 65.9% placed, 68.4% routed (sign-off's figure 79.7%), bars 64% and 70% | Rev E's die and pins; 68.4% routed (sign-off's figure 79.7%) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | same | same | same | same | same | same | same | same | same |
| static IR drop | 3% per rail | 0.094% worst rail | 0.098% | 0.094% | 0.098% | 0.098% | 0.098% | 0.108% | 0.122% | 0.100% | 0.100% |
| power | at most 101.9 mW for Rev E and E1, workload at 8.00 ns | 98.4 mW, workload run, typical corner | 102.3 mW | 98.5 mW | 102.4 mW | 102.4 mW | 102.4 mW | 101.9 mW | 109.4 mW | 91.6 mW at 8.00 ns, limit 101.9 mW | 91.6 mW at 8.00 ns, limit 101.9 mW |
| clock tree | SRAM pins lead the registers; clock-pin slew at most 0.15 ns at typical (sign-off) | 0.53 to 0.63 ns at slow; register skew 0.18 ns; slew 0.064 ns | frozen, same | 4 leaf buffers added; skew 0.18 ns; slew 0.115 ns (stall flip-flop) | same as A1, slew 0.114 ns | frozen, same as B1 | frozen, same as B1 | SRAM leads 0.52 to 0.60 ns at slow; register skew 0.17 ns; slew 0.059 ns | SRAM leads 0.57 to 0.58 ns at slow, 0.44 ns gated; register skew 0.18 ns; slew 0.061 ns | SRAM leads 0.57 to 0.60 ns at slow, 0.42 ns gated; register skew 0.22 ns; slew 0.064 ns | Rev E's, with 1 leaf buffer on `pclk` for the bridge; register skew 0.22 ns; slew 0.063 ns |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | same | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | same as A1 | same as A1 | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | same as B3 | same as B3 | 100% lines, 99.6% branches; 26 of 30 with the extra bench (25 of 30 by the testbench alone), 20 of 20 | 99.7% lines, 99.6% branches; 27 of 30 with the extra bench (26 of 30 by the testbench alone), 19 of 20 |
| DRC, LVS | clean | clean by the kit's main decks and LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean |

## Status

- **Closed.** All ten revisions are signed off, and the project's own checks passed in the same run: scan shift through all 8 chains of each revision, the four-state reset check on the 1.0 netlist, on the RTL of both patched releases and on Rev C's, Rev D's, Rev E's and Rev E1's routed netlists, the floorplan and scan check (placed 1.0 layout; routed Rev A1, Rev B1, Rev B2, Rev B3 and Rev E1; Rev C, Rev D and Rev E at the floorplan, placed and routed against Rev C's bars), utilization, the clock reports, the unit checks of all three earlier RTL releases (13 runs each), the gate checks of release 2.2 (13 runs, every port record equal to release 1.2's), the power breakdown of Rev C, Rev D and Rev E, the bridge's reset check (release 2.3's bridge passes, release 2.2's fails), and the hand-off views of all ten revisions with their checks. The sign-off's release run (`signoff run --release`) passed on Rev C's layout in release 2.0 and on Rev D's in release 2.2, each with the record 18 of 18; on Rev E it fails only the mutant bar, which a release judges by the locked testbench alone (25 of 30 against 85%), with 30 checks passed and the record 18 of 18 (runs/signoff_rev_e.rst); on Rev E1 it passed with 31 checks, the record 19 of 19 and 26 of 30 mutants by the locked testbench alone (runs/signoff_rev_e1.rst).
- **Rev A** is repaired against its own 8.85 ns and then recovers power with 0.1 ns of setup kept in hand (runs/r14_reva_recovery.rst). Synthesis stays at 8.51 ns for both revisions, so Rev B can be reached by sizing alone.
- **Rev B** is one round on Rev A's routed layout, which sized up one NOR2 to bring two endpoints to the 0.1 ns margin (runs/r15_revb_rounds.rst, runs/signoff_rev_b.rst).
- **Rev A1 and Rev B1** (release 1.1) add `STALL_MAX` and `STATUS.stall_budget` by a functional ECO on each revision's signed-off database: the patched netlist's cones copied where the layout lacks their function, 22 scan flip-flops stitched into the nearest chain on four new clock leaf buffers, electrical repair on the new nets alone, incremental routing. The RTL, constraints and scripts of 1.0 are unchanged, and the patch stands in eco/ (runs/r16_release_1.1_eco.rst).
- **Rev B2 and Rev B3** (release 1.2) are the Rev B line's spares and first metal-only change. Rev B2 places 123 groups of 19 combinational cells with their own tie cells in Rev B1's filler space, off existing wiring so that no existing net is rerouted, and keeps every cell, place and connection of Rev B1 (doc/layout_spares.png shows the groups). Rev B3 reads `STALL_COUNT` in `STALL_MAX` bits 25:16 and `ID` 0x43484E02: the cones that Rev B2 lacks were mapped onto the spare types, and 39 spare gates and one spare buffer were rewired, with no cell of the base layers changed (runs/r17_release_1.2_spares_metal.rst). The second patch in eco/ holds the RTL and testbench change.
- **Rev C** (release 2.0) is Rev B3's function laid out afresh from its own synthesis at 8.51 ns in the largest 3:2 die under 2,700,000 um², 346 rows by 4,119 sites (`make revc`, flow/revc/). It starts at 63.6% by our definition, where Rev A started at 55.8%, and routes at 68.8% with the middle band and the regions under the columns at 74% to 83%. The channels are sized by the nets at their mouths, the grid straps keep clear of the corridors beside the macro columns, Metal2 gives those corridors the tracks that Rev A held back, the SRAM ties are shared, synthesis runs at high effort, and 124 spare groups go in before the clock tree (runs/r18_revc_layout.rst, doc/congestion_revc.png). `ID` reads 0x43484E02 as on Rev B3, since `ID` marks `STALL_COUNT`, not the die.
- **Rev D** (release 2.1) is Rev C's netlist laid out afresh at 8.00 ns in Rev C's floorplan, with Rev C's pins read from its final layout and fixed at the floorplan, so that outline, pins, pin order and the TopMetal1 grid are Rev C's (the sign-off's frozen check passes against Rev C's final layout) and the chip takes either die (`make revd`, flow/revd/). Repair closes 8.00 ns with 0.2 ns kept in hand and no power recovery, so no other synthesis and no third RTL patch were needed. At the shorter clock the placer draws the output formatter under IW1 and spreads the inverse engine into the middle band, so the global-route adjustments are lower where IW1's corner ran over with tracks free, the inverse engine's clock gate stands at its banks' channel, SRAM inputs whose drivers stand behind a macro get a buffer beside the pin, and electrical repair runs again on the routed wires (runs/r19_revd_layout.rst, doc/congestion_revd.png). Rev D routes at 69.2% against Rev C's 68.8% and draws 109.4 mW on the workload at 8.00 ns against Rev C's 101.9 mW at 8.51 ns. The congestion pictures of Rev C and Rev D are drawn from the router's own gcell grid.
- **Rev E** (release 2.2) is Rev D's function, clock and abstract within the supply budget set with Rev C's 101.9 mW (`make reve`, flow/reve/, runs/r20_reve_layout.rst). The power breakdown of Rev C and Rev D (runs/power_breakdown.txt) put 21.6 mW of Rev D's 109.4 into the shift-register delay lines of the forward transform's stages 3 and 4 and 9.9 mW into register banks that load rarely, so a third RTL patch (eco/low_power.patch) clocks 70 such banks through gates (carrier table, profiles, three counters, the FIFO entries, the crossbar's side stages, the scheduler's tables) with their hold multiplexers removed, and makes stage 4's delay line 30 gated rows read through a multiplexer. Stage 3's line, the larger, was left as it is: its rows would have added some 21,000 um² to the forward transform's region, already over its budget in Rev D, and stage 4's line with the banks was expected to meet the limit. Every port shows what release 1.2 shows: the gate checks compare the port record of each bench run with release 1.2's, and hold each gate to its load condition. Rev E draws 91.6 mW on the workload at 8.00 ns, 17.8 mW under Rev D (banks 9.0, stage 4 4.9, the clock tree below closed gates 3.6), with setup +0.053 ns at 8.00 ns, and takes 62.4% at the floorplan against Rev D's 63.6%.
- **Rev E1** (release 2.3) is Rev E with a reset race of the register bridge mended (`make reve1`, runs/r21_reve1_eco.rst). In every earlier revision the APB reset clears the logic that decides when the request and the held address, data and direction load, so a `presetn` that falls in the last nanosecond before a `pclk` edge can make the core perform an access that the master never issued, or repeat a finished write. A fourth RTL patch (eco/apb_reset.patch) resets that logic synchronously from a copy of `presetn` taken through two more `pclk` flip-flops, gives the decode its own copy of `pready`, and keeps a transfer through that reset while the master still presents it, so that a transfer taken in the reset's last edges is answered once. It is laid into Rev E's signed-off layout by release 1.1's functional ECO, now able to clock and stitch registers on `pclk`: 217 cells added and 167 removed, with Rev E's ports, pins, outline, grid and clock tree. The bridge's reset check (`make apb-reset-check`, tests/apb_reset) holds the load conditions stable before every `pclk` edge and checks that every core access is one the master issued, once: release 2.3's bridge passes, release 2.2's fails. The mend does not cover a master whose outputs `presetn` clears at once, since its `psel` then falls untimed into the same decode, so the integration notes ask for `presetn` from a `pclk` flip-flop wherever it resets the master, and on Rev A to Rev E in every case.
- **Open.** The bridge of Rev A to Rev E keeps the reset race, which the integration notes answer by the way the chip drives `presetn` (signoff/pending). The cell count is 57,541 (1.0), 57,536 (1.1), 57,601 (1.2), 56,344 (Rev C and Rev D), 53,327 (Rev E) and 53,485 (release 2.3, Rev E1's reference) in the synthesis report, 55,306, 55,307, 55,424, 54,268, 51,644 and 51,782 logic cells by the sign-off's count, against the planned 32,000 (inside the limit of 64,000; runs/synthesis.rst). Rev C's regions stand above the plan's budget density of 70%, which global routing showed routable, and three regions of Rev D end over the routed budgets of its plan (under FD1 at 84.1% against 83.1%, under IW1 at 81.0% against 80.5%, the west half of the band by 581 um²), routable with no gcell over capacity; Rev E's region under IW1 ends 686 um² over its routed budget, the others within. The kit's extra DRC decks and the density check are left out of the sign-off, as a release run leaves them out at this size; the density rules run once on Rev E's GDS pass Activ and poly and leave every metal under its minimum, since the block carries no metal fill, which the chip's fill must supply (doc/integration.rst). Rev E's release run fails the mutant bar, which a release judges by the locked testbench alone (25 of 30 against 26; the sign-off counts 26 with the project's extra bench, whose clock check catches mutant 17), so Rev E is signed off but has no passing release run (signoff/pending, runs/mutants.rst). The testbench is locked for releases 2.0 to 2.3, so its weaknesses stand: mutants 17 and 108 survive in the sign-off's draw of the three earlier RTL releases (the unit checks catch them), mutants 22, 24, 28 and 31 survive in Rev E's draw and 22, 24, 29 and the control draw's 91 in Rev E1's (24 is caught by the gate checks and 91 by the bridge's reset check; the others are registers never reset and loaded again before use), and the draw with seed 3 still fails its first bar at 23 of 30, its seven survivors in the 1.0 logic answered by unit checks (1, 19, 21) or by traces that show them unseen at the ports (15, 26, 29, 30), but caught by no testbench run (runs/mutants.rst). The monitor's checks in the bench carry the latency of a window start as a band of about 15 edges, since no port shows it. Rev B2 and Rev B3 keep +0.037 ns of setup at 8.51 ns, 5 ps less than Rev B1. signoff/pending lists the open items.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off tool's lock, design, bench, mutant and coverage checks, applies the release 1.1 patch and runs the lock, design and bench checks of the patched design, does the same with both patches for release 1.2, runs Rev C's lock check, runs the unit checks and the area report's own test, synthesizes and places the block, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and checks the floorplan and scan targets, then applies the release 2.2 patch and runs Rev E's lock, design and bench checks and the gate checks, applies the release 2.3 patch and runs Rev E1's lock, design and bench checks and the bridge's reset check, synthesizes Rev E and places it with Rev C's pins (flow/reve/revc_pins.def, the PINS section of Rev C's final DEF, which `make revc-pins-check` compares with a Rev C layout), and runs its early sign-off and floorplan checks against Rev C's bars. CI passed on 29f2284 in 11.2 minutes (clean clone, empty home folder), beside the first layout steps of `make signoff`: front end 2.8 minutes, the release 1.1 and 1.2 patches 1.3, the unit checks 0.1, the block's synthesis, placement, equivalence, early sign-off and floorplan check 2.0, the release 2.2 patch's checks and gate checks 0.9, the release 2.3 patch's checks and the bridge's reset check 0.8, Rev E's synthesis and placement 2.5, its early sign-off 0.8 and floorplan check 0.2. Rev C's and Rev D's synthesis and placement have left CI to make room (`make signoff` builds them); Rev C's and Rev D's design and testbench are release 1.2's, which CI checks on Rev B3's configuration.

    make final        # synthesis, then Rev A's floorplan, placement, clock tree, routing and GDS
    make revb         # Rev B's rounds on the Rev A layout after its hold ECO (make eco-hold)
    make reva1        # release 1.1 on Rev A: patch applied to a copy, synthesis, functional ECO
    make revb1        # the same on Rev B
    make revb2        # release 1.2: spare groups on Rev B1
    make revb3        # release 1.2: both patches applied, synthesis, metal-only change on Rev B2
    make revc         # release 2.0: Rev C from its own synthesis to GDS, then its ECO rounds
    make revd         # release 2.1: Rev D from Rev C's netlist and pins to GDS, then its ECO rounds
    make reve         # release 2.2: third patch, synthesis, Rev E in Rev C's floorplan and pins to GDS, ECO
    make gate-checks  # release 2.2: the new gates and delay lines checked, port records against release 1.2
    make reve1        # release 2.3: fourth patch, synthesis, functional ECO on Rev E
    make apb-reset-check  # the bridge's reset check: release 2.3's bridge must pass, release 2.2's fail
    make signoff      # all of the above, ten sign-offs, the own checks and ten hand-offs
    make handoff      # GDS, LEF, Liberty, netlist, SPEF and SDC of each revision in build/handoff/

Needed on the machine: the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD with OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy (for the model only), and the sign-off command `signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and the steps each runs are listed in tools/README.rst. `build/` is a link to a scratch folder outside the checkout, made by hand.

## Repository

| folder | content |
|---|---|
| rtl/ | RTL, one module per file, and the twiddle table generator |
| tb/ | the self-checking top-level testbench |
| eco/ | the RTL and testbench patches of release 1.1 and release 1.2, the RTL patches of release 2.2 (low_power.patch) and release 2.3 (apb_reset.patch), and the patched designs' descriptions; Rev C and Rev D take the first two, Rev E three, Rev E1 all four |
| model/ | bit-exact reference model, quality comparison, vector generator |
| tests/ | generated bench vectors (tests/cases/), unit checks, the gate checks of release 2.2 (tests/gate_checks/), the bridge's reset check (tests/apb_reset/), gate-level benches and the area report's own test |
| constraints/ | func.sdc and shift.sdc |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing, power recovery, hold ECO, Rev B rounds, functional ECO, spare groups, metal-only change; flow/revc/ for Rev C, flow/revd/ for Rev D, flow/reve/ for Rev E |
| scripts/ | own checks and reports: floorplan, clocks, scan shift, four-state, utilization, hand-off, cell area by unit and region, congestion picture, gate checks, power breakdown, the bridge's reset check; the netlist patch and change list of the functional ECO, the spare keep-out and spare choice of release 1.2 |
| tools/ | synthesis script, tool make includes and notes |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, integration notes, release notes |
