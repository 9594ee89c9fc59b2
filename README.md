# Collinsite-CHN channelizer

A fast-convolution, variable-bandwidth channelizer in IHP SG13G2 for the return-link demodulator of a regenerative payload. Complex 12-bit samples enter on the west edge at half the core clock, are cut into 512-sample windows that advance by 256 and go through a 512-point forward transform. For each of up to 32 carriers (8 to 128 points, any center bin, eight mask profiles) the block picks the carrier's bins, shapes them with a real frequency-sampled mask, transforms them back and sends the valid half on the east edge as a valid/ready stream with a carrier tag. Software programs the carriers over APB3 on its own 40 MHz clock. Nine two-port SRAMs hold the overlap buffer, the forward delay lines, the bin store and the inverse working banks. The block ships in two revisions: Rev A at 113 MHz, and Rev B at 117.5 MHz, reached by timing ECO rounds on Rev A's routed database.

<img src="doc/layout_routed.png" width="520" alt="Routed layout of Rev A">

The specification is doc/plan.rst (data flow, arithmetic, budgets, floorplan, clocks, power and the two revisions) and doc/interface.rst (ports, registers, resets and the rules where requests meet). doc/design_review.rst lists the review findings and the test or run behind each, doc/integration.rst is for chip integration, and doc/release_1.0.rst gives the release.

## Targets and results

All figures come from one `make signoff` on a clean checkout of commit 8035c1e (layouts R14 and R15, runs/), and the release runs of the sign-off on the same layouts passed too. Timing is the sign-off's, with extracted parasitics and 5% OCV. Later commits change records, documents and comments only. Release 1.0 is tagged v1.0 (doc/release_1.0.rst).

| target | specification | Rev A | Rev B |
|---|---|---|---|
| core clock | 8.85 ns (A), 8.51 ns (B); setup at slow | setup +0.382 ns | setup +0.042 ns |
| hold | slow and fast | +0.227 ns slow, +0.071 ns fast | +0.227 ns slow, +0.071 ns fast |
| Rev B change | timing ECO, at most 5% of cells touched; tree, macros, pins, grid frozen | | 1 cell resized and moved, 0.003% of 66,464; frozen check passed |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| throughput | 512 forward, 200 inverse points per 512 cycles | 512 and 200 (bench, workload run) | same RTL |
| quality | at least 60 dB against floating-point fast convolution | 61.2 to 67.1 dB over N = 8 to 128 (model) | same RTL |
| size | about 32,000 cells, nine SRAMs | 57,541 cells at synthesis, 66,464 placed; nine SRAMs | 66,464 placed |
| outline | 3:2, 56% at the floorplan | 2098.08 x 1398.60 um, 55.8% at the floorplan, 59.6% routed (sign-off's figure 72.7%) | same |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | same |
| static IR drop | 3% per rail | 0.091% VDD, 0.094% VSS | 0.098% worst rail |
| power | | 98.4 mW, workload run, typical corner | 102.3 mW |
| clock tree | SRAM pins lead the registers | 0.53 to 0.63 ns at slow, 0.26 ns behind the inverse engine's gate; register skew 0.18 ns | frozen, same |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | same |
| DRC, LVS | clean | clean by the kit's main decks and LVS | clean |

## Status

- **Closed.** Both revisions are signed off, and the project's own checks passed in the same run: scan shift through all 8 chains of both revisions, the four-state reset check, the floorplan and scan check, utilization, the clock reports, the unit checks (13 runs) and the hand-off views of both revisions with their checks. The RTL has not changed since d2458be.
- **Rev A** is repaired against its own 8.85 ns and then recovers power with 0.1 ns of setup kept in hand (runs/r14_reva_recovery.rst). Synthesis stays at 8.51 ns for both revisions, so Rev B can be reached by sizing alone.
- **Rev B** is one round on Rev A's routed layout, which sized up one NOR2 to bring two endpoints to the 0.1 ns margin (runs/r15_revb_rounds.rst, runs/signoff_rev_b.rst).
- **Open.** The cell count is 57,541 against the planned 32,000 (inside the limit of 64,000; runs/synthesis.rst). The kit's extra DRC decks and the density check are left out of the sign-off, as a release run leaves them out at this size. Mutants 17 and 108 survive in the sign-off's draw: they are caught only by the unit checks, which reach inside the design where the sign-off's testbench may not (runs/mutants.rst). Power recovery saved only 0.1% of the workload's power. signoff/pending lists the open items.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off tool's lock, design, bench, mutant and coverage checks, synthesizes and places the block, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and checks the floorplan and scan targets (about 8 minutes).

    make final        # synthesis, then Rev A's floorplan, placement, clock tree, routing and GDS
    make revb         # Rev B's rounds on the Rev A layout after its hold ECO (make eco-hold)
    make signoff      # all of the above, both sign-offs, the own checks and both hand-offs
    make handoff      # GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions in build/handoff/

Needed on the machine: the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD with OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy (for the model only), and the sign-off command `signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and the steps each runs are listed in tools/README.rst. `build/` is a link to a scratch folder outside the checkout, made by hand.

## Repository

| folder | content |
|---|---|
| rtl/ | RTL, one module per file, and the twiddle table generator |
| tb/ | the self-checking top-level testbench |
| model/ | bit-exact reference model, quality comparison, vector generator |
| tests/ | generated bench vectors (tests/cases/), unit checks and gate-level benches |
| constraints/ | func.sdc and shift.sdc |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing, power recovery, hold ECO, Rev B rounds |
| scripts/ | own checks and reports: floorplan, clocks, scan shift, four-state, utilization, hand-off |
| tools/ | synthesis script, tool make includes and notes |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, integration notes, release notes |
