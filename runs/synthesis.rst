Synthesis counts
================

Every count is from the synthesis script in tools/ at the slow corner, with registers kept
under their RTL names and the clock at Rev B's 8.51 ns. Synthesis works against 8.51 ns for
both revisions, although the Rev A layout is repaired against 8.85 ns. The two revisions
share the netlist's structure, and Rev B's rounds may only resize and buffer, so an adder or
multiplier tree chosen for 8.85 ns could never be brought to 8.51 ns there. Scan flip-flops
are swapped in after the floorplan, so the flip-flops below are plain ones.

========================================  ======  ==========  =======  ===============
netlist                                   cells   flip-flops  buffers  cell area, um2
========================================  ======  ==========  =======  ===============
first full synthesis, FWD_POINTS = 512    71,948  11,461      4,650    1,132,733
forward twiddles rebuilt (7635906)        56,990  9,695       2,044    919,584
RTL freeze (4cb0942)                      57,342  9,695                921,581
========================================  ======  ==========  =======  ===============

The first count put the forward transform at 33,500 cells, of which each of its four
twiddle multipliers took about 6,100 (written as 16 x 5 partial products) and their
pipeline 1,700 flip-flops. Rebuilding them from an octant table, in the three-multiply
form, with the last unit reduced to exact special cases, took the transform to 23,500
cells with the same output bits, and the whole block to 57,000.

We keep ``FWD_POINTS`` at 512. A 256-point transform would save about 6,000 cells, still
far from the planned 32,000, but it would halve the block length, and the 200-point mix
could no longer be served (doc/plan.rst, "Size"). The count stays open against the plan
and is inside the specification's limit of 64,000.

The estimate of the synthesis tool at RTL freeze met 8.51 ns with 0.15 ns to spare, the
latest path running through the third forward twiddle unit (its report line is among the
excerpts in tools/README.rst).

Release 1.1
-----------

The patched copy of the RTL (eco/) is synthesized with the same script and settings against 8.51 ns. In the clean-checkout run of 60237fe it gave 57,536 cells with 9,729 registers (22 more than 1.0) and 1,846,128 um2 of cell area (0.05% more), and the synthesis estimate met 8.51 ns with 0.16 ns to spare. The cell count is 5 lower than 1.0's 57,541 although the monitor adds logic, since the netlist is synthesized afresh and its structure elsewhere moves a little; the functional ECO copies only the cones whose function the layout lacks. The sign-off counts 57,527 synthesized cells and 55,307 logic cells (1.0: 57,532 and 55,306).

The first patch wrote the monitor with the write of ``STALL_MAX`` ahead of the increment and the magnitude compare. Its netlist met 8.51 ns in synthesis, but on the Rev B layout its paths from the held APB address missed by 3.2 ns, and the RTL patch was rewritten with the same function (runs/r16_release_1.1_eco.rst).

Release 1.2
-----------

The doubly patched copy (both patches of eco/) is synthesized with the same script and settings against 8.51 ns. It gave 57,601 cells with 9,729 registers, as many as release 1.1, since ``STALL_COUNT`` reads registers that exist, and 1,846,263 um2 of cell area. The estimate met 8.51 ns with 0.16 ns to spare (tools/README.rst has the line).

The sign-off counts 57,592 synthesized cells and 55,424 logic cells, 117 more than release 1.1, because the read multiplexer of bits 16 to 25 is built afresh. That netlist is what the sign-off proves Rev B3 against. The layout itself takes none of it: Rev B3's change is 39 gates and one buffer on spare cells (runs/r17_release_1.2_spares_metal.rst).

Release 2.0
-----------

Rev C is synthesized from the same doubly patched copy with ``tools/synth_area.tcl`` (``make revc-synth``), the release script with four builds at high effort from different seeds, of which the best by the estimate stands. The settings tried on the release 1.2 sources, with standard-cell area counting every flip-flop as its scan twin:

==================================  ================  ==========================  =========================
setting                             cells             cell area, scan (um²)       estimated slack at 8.51
==================================  ================  ==========================  =========================
release script                      57,601            1,067,307                   +0.16 ns
goal area                           57,601            1,067,307                   +0.16 ns (balanced kept)
high effort                         56,713            1,061,475                   +0.000 ns
high effort, goal area              56,877            1,063,745                   +0.001 ns
high effort, four seeds             56,344            1,059,454                   +0.009 ns
three trade-offs, free clock        58,515 to 59,106  1,099,003 to 1,104,515      period 8.51 to 8.59 ns  
==================================  ================  ==========================  =========================

Eight seeds gave the same netlist as four, and maximum effort the same as high. Keeping the larger units apart, with or without their ports, renamed registers (``u_x/...``), which the register checks against the RTL cannot follow, and did not save area. The tool has no goal or trade-off per module, and the units with slack are small in logic: the area lies in the flip-flops (58%) and in the twiddle units and multipliers that set the clock.

The chosen netlist has 56,344 cells with the same 9,729 registers under the same names and polarity (``registers.tsv`` unchanged), 0.74% less cell area than release 1.2's, and the estimate meets 8.51 ns with 0.009 ns to spare. The equivalence check against the doubly patched RTL passed; a copy of the netlist with one NAND2 swapped for a NOR2 failed it. The sign-off counts 56,335 synthesized cells and 54,268 logic cells. At placement (R18, C13 against C19) the netlist took the layout from 67.3% to 66.8%, and its worst setup at placement from +0.275 ns to +0.147 ns, which repair and recovery restored.

Release 2.1
-----------

Rev D is laid out from Rev C's netlist unchanged (``build/revc/synth/channelizer.v``, 56,344 cells), as the plan's first candidate. It is 63.6% at the floorplan by the floorplan and scan check against the bar of 64%, and placed in Rev C's floorplan at 8.00 ns it reads -0.060 ns at placement before repair and +0.459 ns at global routing after repair (R19, D13). No other synthesis target or effort was tried, since repair closed 8.00 ns with no power recovery and every other setting of release 2.0 costs area that the floorplan bar no longer has.

Release 2.2
-----------

Rev E's netlist is the third patch's RTL (``eco/low_power.patch`` after the other two) synthesized as Rev C's netlist is, by ``tools/synth_area.tcl`` at 8.51 ns (``make reve-synth``, ``build/reve/synth/channelizer.v``). It was measured at the floorplan and placement before the layout went further (R20, run E1):

======================================  ======  =========  ===================  ================
netlist                                 cells   registers  area (um\ :sup:`2`)  at the floorplan
======================================  ======  =========  ===================  ================
Rev C (Rev C and Rev D)                 56,344  9,729      1,838,576            63.6%
gated banks alone (trial)               52,380  9,729      1,804,931            -
Rev E (gated banks and stage 4's line)  53,327  9,734      1,815,627            62.4%
======================================  ======  =========  ===================  ================

The 70 bank gates and the hold multiplexers that they replace took 33,645 um\ :sup:`2` (2.0 points) off Rev C's netlist, and stage 4's addressed line put 10,696 um\ :sup:`2` back (30 gates, the AND-OR read and the pointer). Synthesis' own estimate read -1.68 ns with ideal clocks (Rev C's netlist: -1.75 ns). Placed in Rev C's floorplan at 8.00 ns it reads -0.177 ns at detailed placement before repair and +0.165 ns at the route gate after repair (Rev C's netlist in D13: -0.060 and +0.459 ns). The gate checks and the locked bench passed on the patched RTL before synthesis.

Release 2.3
-----------

The release 2.3 netlist is the fourth patch's RTL (``eco/apb_reset.patch`` after the other three) synthesized as Rev E's netlist is (``make reve1-synth``, ``build/reve1/synth/channelizer.v``). It serves as the functional ECO's reference for Rev E1 and as the sign-off's ``synth`` netlist, and is not laid out itself.

======================================  ======  ===================
netlist                                 cells   area (um\ :sup:`2`)
======================================  ======  ===================
Rev E                                   53,327  1,815,627
release 2.3 (Rev E1's reference)        53,485  1,816,883
======================================  ======  ===================

The sign-off counts 51,782 logic cells in this netlist (53,476 with buffers and ties). Rev E1's layout holds 64,787 placed cells, 50 more than Rev E's.

Release 2.4
-----------

Each release 2.4 design is its release's RTL with the fourth and fifth patches, synthesized as the netlist of the layout that the bridge ECO changes (``make r24-synth``): the default script for Rev A's line, Rev C's script for Rev C and Rev D, and the same for Rev E and Rev E1. These netlists are the ECOs' references and the sign-off's ``synth`` files.

==========================================  ======  ===================  ==========================
netlist                                     cells   area (um\ :sup:`2`)  without the bridge patches
==========================================  ======  ===================  ==========================
1.0 design (Rev A, Rev B)                   57,548  1,845,416            57,541, 1,845,179
1.1 design (Rev A1, Rev B1, Rev B2)         57,704  1,846,813
1.2 design (Rev B3's cones)                 57,742  1,848,072
Rev C's reference (Rev C, Rev D)            56,449  1,839,745            56,344, 1,838,576
Rev E's reference (Rev E, Rev E1)           53,443  1,816,816            53,327, 1,815,627
==========================================  ======  ===================  ==========================

The bridge patches add 7 to 116 cells and at most 1,190 um\ :sup:`2` where both netlists were built. The sign-off counts 55,242 logic cells for Rev A, 55,533 for Rev B3, 54,096 for Rev C and 51,736 for Rev E.


Release 2.5
-----------

Each release 2.5 design is its release's RTL with the fourth, fifth and sixth patches, synthesized as in release 2.4 (``make r25-synth``). These netlists are the ECOs' references and the sign-off's ``synth`` files.

==========================================  ======  ===================
netlist                                     cells   area (um\ :sup:`2`)
==========================================  ======  ===================
1.0 design (Rev A, Rev B)                   57,478  1,844,543
1.1 design (Rev A1, Rev B1, Rev B2)         57,659  1,847,210
1.2 design (Rev B3's cones)                 57,654  1,847,550
Rev C's reference (Rev C, Rev D)            56,384  1,838,918
Rev E's reference (Rev E, Rev E1)           53,409  1,815,816
==========================================  ======  ===================

Each netlist is 34 to 88 cells smaller than release 2.4's, and 522 to 1,000 um\ :sup:`2` smaller but for the 1.1 design's, 397 um\ :sup:`2` larger. The sixth patch adds one flip-flop and a few gates; where the cells were saved was not traced. Rewording the patch's comment at e6b1f2b left all five netlists byte for byte the same.
