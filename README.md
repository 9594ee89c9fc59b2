# Collinsite-CHN channelizer

A fast-convolution, variable-bandwidth channelizer in IHP SG13G2 for the return-link demodulator of a regenerative payload. Complex 12-bit samples enter on the west edge at half the core clock, are cut into 512-sample windows that advance by 256 and go through a 512-point forward transform. For each of up to 32 carriers (8 to 128 points, any center bin, eight mask profiles) the block picks the carrier's bins, shapes them with a real frequency-sampled mask, transforms them back and sends the valid half on the east edge as a valid/ready stream with a carrier tag. Software programs the carriers over APB3 on its own 40 MHz clock. Nine two-port SRAMs hold the overlap buffer, the forward delay lines, the bin store and the inverse working banks. The block ships in two revisions: Rev A at 113 MHz, and Rev B at 117.5 MHz, reached by timing ECO rounds on Rev A's routed database. Release 1.1 adds a back-pressure monitor to both by a functional ECO on their signed-off databases, which gives Rev A1 and Rev B1. Release 1.2 readies the Rev B stepping for late fixes in metal: Rev B2 is Rev B1 with 123 groups of spare cells in its filler space, and Rev B3 is Rev B2 with a read-only stall count (`STALL_COUNT`) and a new `ID`, made by rewiring spares only. Release 2.0 adds Rev C, Rev B3's function laid out afresh at 117.5 MHz in a die 8.4% smaller than Rev A's, release 2.1 adds Rev D, a 125 MHz grade of Rev C in Rev C's die with Rev C's pins and grid, release 2.2 adds Rev E, Rev D's function, clock and abstract within Rev C's workload power of 101.9 mW, by clock gates on the register banks that load rarely and an addressed delay line in the forward transform's stage 4, release 2.3 adds Rev E1, Rev E's layout with the register bridge's transfer logic reset from a synchronized copy of the APB reset, and release 2.4 re-issues all ten revisions with a register bridge under which no fall of the APB reset, with or without the APB master, makes the core perform an access that the master did not issue.

<img src="doc/layout_routed.png" width="400" alt="Routed layout of Rev A"> <img src="doc/layout_revc.png" width="383" alt="Routed layout of Rev C"> <img src="doc/layout_revd.png" width="383" alt="Routed layout of Rev D"> <img src="doc/layout_reve.png" width="383" alt="Routed layout of Rev E">

The specification is doc/plan.rst (data flow, arithmetic, budgets, floorplan, clocks, power and the revisions) and doc/interface.rst (ports, registers, resets and the rules where requests meet). doc/design_review.rst lists the review findings and the test or run behind each, doc/integration.rst is for chip integration, and doc/release_1.0.rst to doc/release_2.5.rst give the releases.

## Targets and results

All figures come from release 2.5's runs in one build folder (run R23, runs/r23_release_2.5.rst): the bridge ECO on the release 2.2 and 2.3 layouts of Rev A, Rev C, Rev D, Rev E and Rev E1, the other revisions made again from the mended Rev A, and one whole sign-off of each revision, one at a time, on the layouts built from commit c934a5b with the RTL of e6b1f2b (a patch comment reworded, reference netlists unchanged). Later commits change records and documents. Timing is the sign-off's, with extracted parasitics and 5% OCV. Releases 1.0 to 2.3 are tagged v1.0 to v2.3 (doc/release_1.0.rst to doc/release_2.5.rst).

| target | specification | Rev A | Rev B | Rev A1 | Rev B1 | Rev B2 | Rev B3 | Rev C | Rev D | Rev E | Rev E1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core clock | 8.85 ns (A, A1), 8.51 ns (B, B1, B2, B3, C), 8.00 ns (D, E, E1); setup at slow | +0.382 ns | +0.042 ns | +0.382 ns | +0.042 ns | +0.037 ns | +0.037 ns | +0.310 ns (8.51 ns) | +0.471 ns (8.00 ns) | +0.053 ns (8.00 ns) | +0.053 ns (8.00 ns) |
| hold | slow and fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast | +0.145 ns slow, +0.040 ns fast | +0.221 ns slow, +0.074 ns fast | +0.204 ns slow, +0.070 ns fast | +0.204 ns slow, +0.070 ns fast |
| change | Rev B: timing ECO, at most 5% of cells; A1, B1, E1: functional ECO, at most 1%; B2: spares, at most 4.5%; B3: metal only; release 2.5: bridge ECO on A, C, D, E, E1 | bridge ECO on release 1.0's Rev A: 247 cells added, 168 removed, 0.624% of 66,464 | Rev B's rounds on the mended Rev A: 0.003% of 66,543 | 223 added, 47 removed, 0.405% of 66,543 against the mended Rev A | 223 added, 47 removed, 0.405% of 66,543 against Rev B | 2,337 spare cells added, 3.21% by the sign-off's count | no cell changed, fill included; 112 nets rerouted | release 2.0's layout, then the bridge ECO: 242 added, 165 removed, 0.613% | release 2.1's layout, then the bridge ECO: 238 added, 167 removed, 0.610% | release 2.2's layout, then the bridge ECO: 234 added, 168 removed, 0.621% | release 2.2's Rev E with two functional ECOs (releases 2.3 and 2.5): 262 cells added, 169 removed, 0.665% by the sign-off's count |
| frozen check | ports, clock tree, pins, pin order, outline; logic for Rev B; netlist and placement for B2; base layers and TopMetal1/TopVia1 for B3; ports, pins, pin order, outline and TopMetal1 against Rev C for D and E; ports, clock tree, pins, pin order, outline and TopMetal1 against release 2.2's Rev E for E1 |  | passed, against the mended Rev A | passed, 22 flip-flops and 4 leaf buffers as exceptions | same | passed, `spare_*` as the only exception | passed, no exception | none | passed against the mended Rev C | passed against the mended Rev C | passed against release 2.2's Rev E, the bridge's 5 new flip-flops and their leaf buffers as exceptions |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| throughput | 512 forward, 200 inverse points per 512 cycles | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 | 512.0 and 200.0 |
| quality | at least 60 dB against floating-point fast convolution | 61.2 to 67.1 dB over N = 8 to 128 (model) | same datapath | same datapath | same datapath | same datapath | same datapath | same datapath | same datapath | same datapath | same datapath |
| size | about 32,000 cells, nine SRAMs | sign-off 55,090 logic cells; 66,543 placed | sign-off 55,090 logic cells; 66,543 placed | sign-off 55,373 logic cells; 66,719 placed | sign-off 55,373 logic cells; 66,719 placed | sign-off 55,373 logic cells; 69,056 placed | sign-off 55,477 logic cells; 69,056 placed | sign-off 54,265 logic cells; 66,498 placed | sign-off 54,265 logic cells; 66,472 placed | sign-off 51,758 logic cells; 64,803 placed | sign-off 51,758 logic cells; 64,830 placed |
| outline | 3:2; 56% at the floorplan (A to B3); at most 2,700,000 um² (C, D, E, E1) | 2098.08 x 1398.60 um, 55.8% at the floorplan, 58.5% placed | same | same | same | same | same | 2007.84 x 1338.12 um (2,686,731 um²); 63.6% at the floorplan, 66.8% placed | Rev C's die and pins; 63.6% at the floorplan, 67.0% placed | Rev C's die and pins; 62.4% at the floorplan, 65.9% placed | Rev E's die and pins |
| utilization routed | ours (sign-off's) | 59.6% (72.8%) | 59.6% (72.8%) | 59.8% (72.9%) | 59.8% (72.9%) | 60.9% (73.6%) | 60.9% (73.6%) | 68.9% (80.0%) | 69.3% (80.2%) | 68.5% (79.7%) | 68.5% (79.7%) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | same | same | same | same | same | same | same | same | same |
| static IR drop | 3% per rail | 0.094% | 0.098% | 0.094% | 0.098% | 0.098% | 0.098% | 0.108% | 0.122% | 0.099% | 0.099% |
| power | at most 101.9 mW for Rev E and E1, workload at 8.00 ns | 98.2 mW | 102.1 mW | 98.3 mW | 102.2 mW | 102.2 mW | 102.2 mW | 101.8 mW | 109.1 mW | 91.4 mW | 91.4 mW |
| clock tree | SRAM pins lead the registers; clock-pin slew at most 0.15 ns at typical (sign-off) | register skew 0.18 ns; slew 0.063 ns | register skew 0.18 ns; slew 0.063 ns | register skew 0.18 ns; slew 0.116 ns | register skew 0.18 ns; slew 0.116 ns | register skew 0.18 ns; slew 0.116 ns | register skew 0.18 ns; slew 0.116 ns | register skew 0.17 ns; slew 0.059 ns | register skew 0.17 ns; slew 0.060 ns | register skew 0.22 ns; slew 0.063 ns | register skew 0.22 ns; slew 0.063 ns |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100.00% lines, 100.00% branches; 27 of 30, 19 of 20 | 100.00% lines, 100.00% branches; 27 of 30, 19 of 20 | 100.00% lines, 100.00% branches; 27 of 30, 19 of 20 | 100.00% lines, 100.00% branches; 27 of 30, 19 of 20 | 100.00% lines, 100.00% branches; 27 of 30, 19 of 20 | 99.64% lines, 99.63% branches; 27 of 30, 19 of 20 | 99.64% lines, 99.63% branches; 27 of 30, 19 of 20 | 99.64% lines, 99.63% branches; 27 of 30, 19 of 20 | 99.65% lines, 99.63% branches; 27 of 30, 19 of 20 | 99.65% lines, 99.63% branches; 27 of 30, 19 of 20 |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |

## Status

- **Closed.** Release 2.5 is signed off on all ten revisions, each by a whole sign-off (SIGNOFF PASS), and the project's own checks passed on all ten: scan shift through all 8 chains (chain 7 with 99 flip-flops), the four-state reset check on Rev A's, Rev C's, Rev D's, Rev E's and Rev E1's routed netlists and on the RTL of the release 1.1 and 1.2 designs, the floorplan and scan check (placed Rev A; routed Rev A1, Rev B1, Rev B2, Rev B3, Rev C, Rev D, Rev E and Rev E1), utilization, the clock reports, the unit checks of the 1.0, 1.1 and 1.2 designs (13 of 13 each), the gate checks of Rev E's design against release 1.2's (13 of 13, every port record equal), the power breakdown of Rev C, Rev D and Rev E (runs/power_breakdown.txt), the bridge's reset check (release 2.5's bridge passes, release 2.4's, 2.3's and 2.2's fail) and the hand-off views of all ten revisions with their checks (runs/handoff.rst).
- **Rev A** is repaired against its own 8.85 ns and then recovers power with 0.1 ns of setup kept in hand (runs/r14_reva_recovery.rst). Synthesis stays at 8.51 ns for both revisions, so Rev B can be reached by sizing alone.
- **Rev B** is one round on Rev A's routed layout, which sized up one NOR2 to bring two endpoints to the 0.1 ns margin (runs/r15_revb_rounds.rst, runs/signoff_rev_b.rst).
- **Rev A1 and Rev B1** (release 1.1) add `STALL_MAX` and `STATUS.stall_budget` by a functional ECO on each revision's signed-off database: the patched netlist's cones copied where the layout lacks their function, 22 scan flip-flops stitched into the nearest chain on four new clock leaf buffers, electrical repair on the new nets alone, incremental routing. The RTL, constraints and scripts of 1.0 are unchanged, and the patch stands in eco/ (runs/r16_release_1.1_eco.rst).
- **Rev B2 and Rev B3** (release 1.2) are the Rev B line's spares and first metal-only change. Rev B2 places 123 groups of 19 combinational cells with their own tie cells in Rev B1's filler space, off existing wiring so that no existing net is rerouted, and keeps every cell, place and connection of Rev B1 (doc/layout_spares.png shows the groups). Rev B3 reads `STALL_COUNT` in `STALL_MAX` bits 25:16 and `ID` 0x43484E02: the cones that Rev B2 lacks were mapped onto the spare types, and 39 spare gates and one spare buffer were rewired, with no cell of the base layers changed (runs/r17_release_1.2_spares_metal.rst). The second patch in eco/ holds the RTL and testbench change.
- **Rev C** (release 2.0) is Rev B3's function laid out afresh from its own synthesis at 8.51 ns in the largest 3:2 die under 2,700,000 um², 346 rows by 4,119 sites (`make revc`, flow/revc/). It starts at 63.6% by our definition, where Rev A started at 55.8%, and routes at 68.8% with the middle band and the regions under the columns at 74% to 83%. The channels are sized by the nets at their mouths, the grid straps keep clear of the corridors beside the macro columns, Metal2 gives those corridors the tracks that Rev A held back, the SRAM ties are shared, synthesis runs at high effort, and 124 spare groups go in before the clock tree (runs/r18_revc_layout.rst, doc/congestion_revc.png). `ID` reads 0x43484E02 as on Rev B3, since `ID` marks `STALL_COUNT`, not the die.
- **Rev D** (release 2.1) is Rev C's netlist laid out afresh at 8.00 ns in Rev C's floorplan, with Rev C's pins read from its final layout and fixed at the floorplan, so that outline, pins, pin order and the TopMetal1 grid are Rev C's (the sign-off's frozen check passes against Rev C's final layout) and the chip takes either die (`make revd`, flow/revd/). Repair closes 8.00 ns with 0.2 ns kept in hand and no power recovery, so no other synthesis and no third RTL patch were needed. At the shorter clock the placer draws the output formatter under IW1 and spreads the inverse engine into the middle band, so the global-route adjustments are lower where IW1's corner ran over with tracks free, the inverse engine's clock gate stands at its banks' channel, SRAM inputs whose drivers stand behind a macro get a buffer beside the pin, and electrical repair runs again on the routed wires (runs/r19_revd_layout.rst, doc/congestion_revd.png). Rev D routes at 69.2% against Rev C's 68.8% and draws 109.1 mW on the workload at 8.00 ns against Rev C's 101.8 mW at 8.51 ns. The congestion pictures of Rev C and Rev D are drawn from the router's own gcell grid.
- **Rev E** (release 2.2) is Rev D's function, clock and abstract within the supply budget set with Rev C's 101.9 mW (`make reve`, flow/reve/, runs/r20_reve_layout.rst). The power breakdown of Rev C and Rev D (runs/power_breakdown.txt) put 21.6 mW of Rev D's 109.4 (release 2.1) into the shift-register delay lines of the forward transform's stages 3 and 4 and 9.9 mW into register banks that load rarely, so a third RTL patch (eco/low_power.patch) clocks 70 such banks through gates (carrier table, profiles, three counters, the FIFO entries, the crossbar's side stages, the scheduler's tables) with their hold multiplexers removed, and makes stage 4's delay line 30 gated rows read through a multiplexer. Stage 3's line, the larger, was left as it is: its rows would have added some 21,000 um² to the forward transform's region, already over its budget in Rev D, and stage 4's line with the banks was expected to meet the limit. Every port shows what release 1.2 shows: the gate checks compare the port record of each bench run with release 1.2's, and hold each gate to its load condition. Rev E draws 91.4 mW on the workload at 8.00 ns, 17.8 mW under Rev D (banks 9.0, stage 4 4.9, the clock tree below closed gates 3.6), with setup +0.053 ns at 8.00 ns, and takes 62.4% at the floorplan against Rev D's 63.6%.
- **Rev E1** (release 2.3) is release 2.2's Rev E layout with the register bridge's transfer logic reset synchronously from a copy of `presetn` taken through two more `pclk` flip-flops (eco/apb_reset.patch), laid in by release 1.1's functional ECO, now able to clock and stitch registers on `pclk` (`make reve1`, runs/r21_reve1_eco.rst). Release 2.5 lays the fifth and sixth patches into it by a second ECO, so its function is now Rev E's and only its layout differs: 431 cells touched against release 2.2's Rev E (0.665%, goal 1%).
- **Releases 2.4 and 2.5** re-issue all ten revisions with the bridge of doc/plan.rst ("Clocks"). Up to release 2.3 the request and the held address, data and direction loaded at the same `pclk` edge, on a decode that a master cleared at once by `presetn` changes in the last nanosecond before that edge, so the core could perform an access that the master never issued. The fifth patch (eco/apb_request.patch) lets the held words follow the bus while the bridge is idle and raises the request one edge after the take, only while the master presents the access phase, at one `pclk` cycle more per transfer after an idle cycle. The sixth patch (eco/apb_core_reset.patch) ends with `pslverr` every transfer that meets a core reset at or after its take, however short the reset, by a flip-flop that marks the reset and keeps the mark through the transfer reset (review finding M1, the bridge's reset check's case j). Each released design gets a copy with the fourth to sixth patches, and each layout takes them by one functional ECO with the reference netlist synthesized as its own was: Rev A, Rev C, Rev D and Rev E touch 0.61% to 0.62% of their cells, Rev E1 0.44% against release 2.3's, and Rev B, Rev A1, Rev B1, Rev B2 and Rev B3 are made again from the mended Rev A by their own steps (`make reva`, `revc`, `revd`, `reve`, `reve1`; runs/r23_release_2.5.rst). Ports, pins, outline, grid, macros, `ID` and the `clk` tree are unchanged, and five new flip-flops join chain 7. The testbench patches of releases 1.1 and 1.2 now count the same-edge trial's stalls as one run that ends at the target edge, so Rev A1, Rev B1 and Rev B2 pass release 1.1's testbench on this bridge. Transfer lengths are release 2.4's, and the chip need not drive either reset in any particular way (doc/integration.rst).
- **Open.** A master that `presetn` does not reset, and that goes on presenting a transfer whose `pready` the reset cleared, has it performed a second time (L3, stated in the interface note). No release run and no clean-checkout `make signoff` were run for release 2.5. An acknowledge that comes back while `presetn` holds the bridge's transfer logic is not seen, so a core reset after it ends the transfer with `pslverr` although the core performed it (review finding M2, stated in the interface note), and in scan mode a core reset between the take and the next edge can leave the request high until the next core reset (M3, test mode only). The cell count is 57,478 (1.0 design), 57,659 (1.1), 57,654 (1.2), 56,384 (Rev C and Rev D) and 53,409 (Rev E and Rev E1) in the synthesis report, with 55,090, 55,373, 55,477, 54,265 and 51,758 logic cells by the sign-off's count for Rev A, Rev A1, Rev B3, Rev C and Rev E, against the planned 32,000 (inside the limit of 64,000; runs/synthesis.rst). Rev C's regions stand above the plan's budget density of 70%, which global routing showed routable, and three regions of Rev D end over the routed budgets of its plan (under FD1 at 84.1% against 83.1%, under IW1 at 81.0% against 80.5%, the west half of the band by 581 um²), routable with no gcell over capacity; Rev E's region under IW1 ends 686 um² over its routed budget, the others within. The kit's extra DRC decks and the density check are left out of the sign-off, as a release run leaves them out at this size; the block carries no metal fill, which the chip's fill must supply (doc/integration.rst). The testbench is locked, so its weaknesses stand: the sign-off's draws keep mutant 17 (caught by the unit checks and the extra bench's clock check), 24 on Rev E's design (caught by the gate checks), registers never reset and loaded again before use (22, 28 or 29), and the control draw's 91, which the bridge's reset check now catches (runs/mutants.rst); the draw with seed 3 still fails its first bar at 23 of 30 on the 1.0 logic. The monitor's checks in the bench carry the latency of a window start as a band of about 15 edges, since no port shows it. Rev B2 and Rev B3 keep 5 ps less setup than Rev B1 at 8.51 ns. signoff/pending lists the open items.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model tests, applies the fourth to sixth patches after each release's own (release 2.5's copies, which every sign-off configuration reads), runs the sign-off tool's lock, design, bench, mutant and coverage checks on the 1.0 design, the lock, design and bench checks of the release 1.1 and 1.2 designs, Rev C's lock check, the unit checks and the area report's own test, synthesizes and places the 1.0 design, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and checks the floorplan and scan targets, then runs Rev E's lock, design and bench checks and the gate checks, Rev E1's lock check (its design is Rev E's) and the bridge's reset check, synthesizes Rev E and places it with Rev C's pins (flow/reve/revc_pins.def, the PINS section of Rev C's final DEF, which `make revc-pins-check` compares with a Rev C layout), and runs its early sign-off and floorplan checks against Rev C's bars. CI passed on 60a5d04 in 19.1 minutes (clean clone, empty home folder), beside the sign-offs of release 2.5: front end 5.4 minutes, the release 1.1 and 1.2 designs 2.5, the unit checks 0.1, the block's synthesis, placement, equivalence, early sign-off and floorplan check 3.2, Rev E's checks and gate checks 1.4, the bridge's reset check under 0.1, Rev E's synthesis and placement 4.6, its early sign-off 1.3 and floorplan check 0.5. The layouts and their ECOs are left to `make signoff`.

    make final        # synthesis, then Rev A's floorplan, placement, clock tree, routing and GDS
    make reva         # release 2.5: the bridge ECO on Rev A after its hold ECO (make eco-hold)
    make revb         # Rev B's rounds on the mended Rev A layout
    make reva1        # release 1.1 on Rev A: patch applied to a copy, synthesis, functional ECO
    make revb1        # the same on Rev B
    make revb2        # release 1.2: spare groups on Rev B1
    make revb3        # release 1.2: both patches applied, synthesis, metal-only change on Rev B2
    make revc         # release 2.0: Rev C from its own synthesis to GDS, its ECO rounds, the bridge ECO
    make revd         # release 2.1: Rev D from Rev C's netlist and pins to GDS, its rounds, the bridge ECO
    make reve         # release 2.2: third patch, synthesis, Rev E in Rev C's floorplan and pins, the bridge ECO
    make gate-checks  # release 2.2: the new gates and delay lines checked, port records against release 1.2
    make reve1        # release 2.3: fourth patch, functional ECO on Rev E, then the bridge ECO
    make apb-reset-check  # the bridge's reset check: release 2.5's bridge must pass, 2.4's, 2.3's and 2.2's fail
    make signoff      # all of the above, ten sign-offs, the own checks and ten hand-offs
    make handoff      # GDS, LEF, Liberty, netlist, SPEF and SDC of each revision in build/handoff/

Every ECO and metal-change script still runs in `make signoff`. The copies of the release 1.1 and 1.2 designs without the bridge patches and their default syntheses (`make eco-sources`, `eco-synth`, `eco12-synth`) left the build and CI with release 2.4, as every revision takes the bridge releases' copies; they last ran in it at 29f2284 (v2.3). Release 1.2's copy without the bridge patches still feeds Rev C's synthesis, and release 2.2's Rev E's, since those layouts are rebuilt first and then take the bridge ECO.

Needed on the machine: the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD with OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy (for the model only), and the sign-off command `signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and the steps each runs are listed in tools/README.rst. `build/` is a link to a scratch folder outside the checkout, made by hand.

## Repository

| folder | content |
|---|---|
| rtl/ | RTL, one module per file, and the twiddle table generator |
| tb/ | the self-checking top-level testbench |
| eco/ | the RTL and testbench patches of release 1.1 and release 1.2, the RTL patches of release 2.2 (low_power.patch), release 2.3 (apb_reset.patch), release 2.4 (apb_request.patch) and release 2.5 (apb_core_reset.patch), and the patched designs' descriptions; every revision takes the last three after its own, and eco/design_2.5_*.json describe those designs |
| model/ | bit-exact reference model, quality comparison, vector generator |
| tests/ | generated bench vectors (tests/cases/), unit checks, the gate checks of release 2.2 (tests/gate_checks/), the bridge's reset check (tests/apb_reset/), gate-level benches and the area report's own test |
| constraints/ | func.sdc and shift.sdc |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing, power recovery, hold ECO, Rev B rounds, functional ECO, spare groups, metal-only change; flow/revc/ for Rev C, flow/revd/ for Rev D, flow/reve/ for Rev E |
| scripts/ | own checks and reports: floorplan, clocks, scan shift, four-state, utilization, hand-off, cell area by unit and region, congestion picture, gate checks, power breakdown, the bridge's reset check; the netlist patch and change list of the functional ECO, the spare keep-out and spare choice of release 1.2 |
| tools/ | synthesis script, tool make includes and notes |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, integration notes, release notes |
