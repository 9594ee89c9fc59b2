# Collinsite-CHN channelizer

A fast-convolution, variable-bandwidth channelizer in IHP SG13G2 for the return-link demodulator of a regenerative payload. Complex 12-bit samples enter on the west edge at half the core clock, are cut into 512-sample windows that advance by 256 and go through a 512-point forward transform. For each of up to 32 carriers (8 to 128 points, any center bin, eight mask profiles) the block picks the carrier's bins, shapes them with a real frequency-sampled mask, transforms them back and sends the valid half on the east edge as a valid/ready stream with a carrier tag. Software programs the carriers over APB3 on its own 40 MHz clock. Nine two-port SRAMs hold the overlap buffer, the forward delay lines, the bin store and the inverse working banks.

![Routed layout](doc/layout_routed.png)

The specification is doc/plan.rst (data flow, arithmetic, budgets, floorplan, clocks and power) and doc/interface.rst (ports, registers, resets and the rules where requests meet). doc/design_review.rst lists the review findings and the test or run behind each, and doc/integration.rst is for chip integration.

## Status

Figures below come from commit 6c86e59, rebuilt from a clean checkout by `make signoff` (layout R13, recorded in runs/). The overload run's vectors were strengthened after it (acb974c), and the bench, coverage, mutant and gate-level checks passed again on that commit.

- **Closed.** Specification, bit-exact reference model, full-size RTL of every unit with the nine SRAMs, the self-checking testbench (12 runs, bit-exact, 512 forward and 200 inverse points per 512 cycles), mutants and coverage in CI, constraints by mode, synthesis, floorplan, scan (8 chains), clock trees with the SRAM clock lead, routing, GDS, the hold ECO stage, the project's own checks and the hand-off views. The RTL was frozen at 4cb0942 and changed once, at d2458be, for two faults of the second review (doc/design_review.rst): the scheduler now starts at most 200 points of carriers a block, and the APB bridge keeps the core's read data through a core reset. The die stayed at 2098.08 um by 1398.60 um.
- **Rev A at 8.85 ns (113 MHz) is signed off.** The whole sign-off of the clean checkout gave SIGNOFF PASS (runs/signoff_rev_a.rst), and the project's own checks passed: scan shift through all 8 chains, four-state reset check, floorplan and scan check, utilization, clock report and hand-off views.
- **Rev B at 8.51 ns (117.5 MHz) is not signed off.** The Rev B round on the Rev A layout found nothing to mend and changed no cell, and the whole Rev B sign-off of the same clean checkout gave SIGNOFF OPEN: every check passed but the frozen check, which refuses a start equal to the final layout (as an empty ECO gives), and the touched-cell goal that depends on it. Both stand as `tool:` rows in signoff/pending, with scripts/eco_diff.py in their place (0 of 66,697 cells touched). See runs/signoff_rev_b.rst.
- **Open.** The cell count is 57,541 against the planned 32,000 (inside the limit of 64,000; see runs/synthesis.rst). The kit's extra DRC decks are left out of the sign-off runs, as a release run leaves them out at this size. Mutant 108 (the inverse engine's choice of the older slot) survives. signoff/pending lists the open items.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, Rev A | 8.85 ns, setup at slow, hold at slow and fast | setup +0.941 ns, hold +0.220 ns slow, +0.057 ns fast (sign-off, extracted, 5% OCV) | R13 |
| core clock, flow target | repair against 8.51 ns | setup +0.679 ns at 8.51 ns (flow, extracted); 0 endpoints under 0.34 ns at 8.85 ns | R13 |
| core clock, Rev B | 8.51 ns by timing ECO, at most 5% of cells touched | setup +0.601 ns, hold +0.057 ns (sign-off); 0 cells touched; 102.3 mW; not signed off (frozen check refused, see status) | Rev B round |
| throughput | 512 forward, 200 inverse points per 512 cycles | 512 and 200 (bench, workload run); 200-point loads in their worst order and after 456-point blocks served whole | bench |
| quality | at least 60 dB against floating-point fast convolution | 61.2 to 67.1 dB over N = 8 to 128; kept half within the wrap bound of a direct linear filter | model |
| size | about 32,000 cells, nine SRAMs | 57,541 cells at synthesis, 66,697 placed with scan, tree and repair cells; nine SRAMs | synthesis, R13 |
| outline | 3:2, 56% at the floorplan | 2098.08 x 1398.60 um (1.5001), 55.8% at the floorplan, 59.8% routed (sign-off's figure 72.9%) | R13 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, none on TopMetal1 or TopMetal2 | R13 |
| static IR drop | 3% per rail | 0.089% VDD, 0.104% VSS (1.25 mV) from the TopMetal2 crossings | R13 |
| power | | 98.4 mW on the workload run, typical corner | R13 |
| clock tree | SRAM pins lead the registers | 0.49 to 0.61 ns at slow, 0.25 ns behind the inverse engine's gate; register skew 0.18 ns | R13 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | sign-off |
| DRC, LVS | clean | clean by the kit's main decks and LVS; the extra decks and density not run | R13 |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off tool's lock, design, bench, mutant and coverage checks, synthesizes and places the block, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and checks the floorplan and scan targets (about 10 minutes on 8 cores).

    make final        # synthesis, floorplan, placement, clock tree, routing and GDS (base variant)
    make signoff      # the above, the whole sign-off, the own checks and the hand-off views
    make handoff      # GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff/

Needed on the machine: the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, Python 3 with NumPy (for the model only), and the project's sign-off tool `signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools and the steps each runs are listed in tools/README.rst. `build/` is a link to a scratch folder outside the checkout, made by hand.

## Repository

| folder | content |
|---|---|
| rtl/ | RTL, one module per file, and the twiddle table generator |
| tb/ | the self-checking top-level testbench |
| model/ | bit-exact reference model, quality comparison, vector generator |
| tests/ | generated bench vectors (tests/cases/) and gate-level benches |
| constraints/ | func.sdc and shift.sdc |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing |
| scripts/ | own checks and reports: floorplan, clocks, scan shift, four-state, utilization, hand-off |
| tools/ | synthesis script, tool make includes and notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, integration notes |
