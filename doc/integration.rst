Integration notes
=================

The channelizer is delivered as a hard block in ten revisions. Rev A to Rev B3 share one outline, pins, power grid and macros, Rev C has its own smaller outline, and Rev D, Rev E and Rev E1 have Rev C's. The chip routes to its pins on Metal3 and Metal4 from the four edges and feeds its supply from TopMetal2. This note lists what the chip must provide and what it can rely on. Port behaviour is in doc/interface.rst and the block's internal budgets are in doc/plan.rst.

Revisions
---------

==========  ============================  ======================================================
revision    ``clk``                       layout
==========  ============================  ======================================================
Rev A       8.85 ns (113 MHz)             ``build/handoff/reva``, the routed layout after the
                                          hold ECO (release 1.0)
Rev B       8.51 ns (117.5 MHz)           ``build/handoff/revb``, Rev A's layout after the Rev B
                                          timing rounds (release 1.0)
Rev A1      8.85 ns (113 MHz)             ``build/handoff/reva1``, Rev A with the back-pressure
                                          monitor added by functional ECO (release 1.1)
Rev B1      8.51 ns (117.5 MHz)           ``build/handoff/revb1``, Rev B with the back-pressure
                                          monitor added by functional ECO (release 1.1)
Rev B2      8.51 ns (117.5 MHz)           ``build/handoff/revb2``, Rev B1 with spare groups in
                                          its filler space (release 1.2)
Rev B3      8.51 ns (117.5 MHz)           ``build/handoff/revb3``, Rev B2 with ``STALL_COUNT``
                                          and the new ``ID`` in metal only (release 1.2)
Rev C       8.51 ns (117.5 MHz)           ``build/handoff/revc``, Rev B3's function laid out
                                          afresh in a die 8.4% smaller (release 2.0)
Rev D       8.00 ns (125 MHz)             ``build/handoff/revd``, Rev C's function laid out
                                          afresh at 8.00 ns in Rev C's abstract (release 2.1)
Rev E       8.00 ns (125 MHz)             ``build/handoff/reve``, Rev D's function within Rev C's
                                          power, by clock gating (release 2.2)
Rev E1      8.00 ns (125 MHz)             ``build/handoff/reve1``, Rev E's layout with the
                                          register bridge mended in two ECOs (releases 2.3, 2.5)
==========  ============================  ======================================================

Each GDS is signed off only at its own clock, and the chip must use a GDS of the Rev B line (Rev B, B1, B2, B3 or C) to run ``clk`` at 8.51 ns, and Rev D's, Rev E's or Rev E1's to run it at 8.00 ns. Rev B differs from Rev A only in the standard cells that its change list names (``revb_changes.txt``, each cell with its old and new master and place, and ``revb_touched.txt`` with the counts). In the current build one NOR2 on a path of the first twiddle table is sized up and moved by one row. Ports, pins, outline, grid, macros, registers and the clock tree are the same, so a chip floorplan made for one revision takes the other unchanged. README gives every revision's sign-off figures and the commit they come from.

Release 1.1 adds ``STALL_MAX`` (0x010) and ``STATUS.stall_budget`` (bit 3), see doc/interface.rst, "Back-pressure monitor". Rev A1 and Rev B1 keep the ports, pins, outline, grid and macros of Rev A and Rev B. They add 22 flip-flops and the logic around them, four clock leaf buffers, and change the register bridge's read path, as their change lists name (``release_1.1_changes.txt`` with every cell added, resized, moved or removed and every net whose wires changed, clock nets marked, and ``release_1.1_touched.txt`` with the counts). Their timing views are written from their own layouts, and a chip timed with Rev A or Rev B views must be timed again with the release 1.1 views, since ``m_ready`` now also feeds the stall flip-flop.

Release 1.2 prepares the Rev B stepping for a late fix in metal. Rev B2 is Rev B1 with spare groups (19 combinational cells and their own tie cells each, named ``spare_*``) in filler space. Every cell, place and connection of Rev B1 is kept, no existing net was rerouted, and the function is Rev B1's. Rev B3 is Rev B2 with ``STALL_COUNT`` in ``STALL_MAX`` bits 25:16 and ``ID`` 0x43484E02, made by rewiring spares: Rev B2 and Rev B3 share every base layer (the same cells in the same places, fill included, and the same grid) and differ only in the wires and vias of the nets that the change list names. Software tells Rev B3 from Rev B2 by ``ID``: Rev B3 reads 0x43484E02, Rev B2 and every earlier revision 0x43484E01. ``release_1.2_changes.txt`` and ``release_1.2_touched.txt`` of Rev B2 list the spare cells and their tie nets against Rev B1, and ``spares.rpt`` gives each group's place and region and the tiles that had no room. Those of Rev B3 list every rerouted net with the layers it touches against Rev B2, and ``spares.txt`` names every spare used (group, type, place) and counts the spares left in each region.

Release 2.0 adds Rev C, the next all-layer stepping of the Rev B line. It has Rev B3's function, ports, registers and clocks, and reads ``ID`` 0x43484E02 as Rev B3 does. ``ID`` marks the register map, not the die: 0x43484E02 means that ``STALL_COUNT`` is present and is read on Rev B3 and Rev C alike, 0x43484E01 is read on every earlier revision and does not tell release 1.0 (no ``STALL_MAX``) from release 1.1, and the chip must know which die it carries. Everything physical differs from Rev B3, and a chip floorplan made for the other revisions must be redone for Rev C:

- **Outline.** Die 2007.84 um by 1338.12 um (2,686,731 um\ :sup:`2`, 8.4% under Rev A's), core 1977.12 um by 1307.88 um, 15.36 um inside the die east and west and 15.12 um north and south.
- **Pins.** The same edges, layers and order, at new places: ``s_*`` on the west edge from y = 1035.3 to 1089.9 um, ``m_*`` on the east edge from y = 25.6 to 243.2 um, APB on the north edge from x = 729.1 to 1020.0 um and the south pins from x = 25.4 to 1947.4 um.
- **Grid.** TopMetal1 straps 2.2 um wide, each rail every 75.6 um, 27 VSS straps from x = 19.84 um and 26 VDD straps from x = 57.64 um (centre lines, die coordinates). With the chip's TopMetal2 straps as described under "Power", the sign-off took 234 feed points on VDD and 216 on VSS.
- **Macros.** The same nine SRAMs in the same two columns and orientations, with channels of 71 to 80 um instead of 80 um.
- **Scan.** Eight chains, chains 0 to 2 with 1,377 flip-flops, 3 to 6 with 1,376, chain 7 on ``pclk`` with 99.
- **Spares.** 124 spare groups of Rev B2's make, named ``spare_<column>_<row>_<n>_<cell>``, placed by the flow before the clock tree, 103 in the 150 um grid and 21 over the control units, 2,356 cells. ``spares.rpt`` gives each group's place and region. Rev C's base layers can therefore take a metal-only fix as Rev B3's can.
- **Views.** Rev C's timing views, LEF, netlist and SPEF are its own, and the chip must be timed again with them.

Release 2.1 adds Rev D, a 125 MHz grade of Rev C for a front end whose converter runs at 62.5 MS/s. It has Rev C's function, ports, registers and clocks, and reads ``ID`` 0x43484E02, so software cannot tell it from Rev C by ``ID`` either. Its abstract is Rev C's: outline, pin shapes, places and order, and the TopMetal1 straps are the same, which the sign-off's frozen check confirms against Rev C's final layout, so a chip floorplan made for Rev C takes Rev D unchanged, with the same feed points. What differs for the chip:

- **Clock.** Rev D is signed off with ``clk`` at 8.00 ns. The port budgets keep their outside delays, so the block's inside share shrinks by 0.51 ns: 4.33 ns for the west inputs and 3.43 ns for the east outputs and ``m_ready``. The APB, reset and scan budgets are those of Rev C, scaled with the period where the constraints say so. The mean register arrival at slow, from which the budgets count, is 1.521 ns after ``clk``'s pin (registers from 1.468 to 1.648 ns), and the SRAM leads are 0.57 to 0.58 ns, 0.44 ns behind the inverse engine's clock gate.
- **Views.** Rev D's timing views, LEF, netlist and SPEF are its own, written at 8.00 ns. A chip timed with Rev C's views must be timed again with Rev D's, since every cell below the top metal is new and the clock arrivals at the registers differ.
- **Power.** The workload at 8.00 ns draws 109.1 mW, against Rev C's 101.8 mW at 8.51 ns, and the sign-off's static drop from the same 234 VDD and 216 VSS feed points is 0.122% (1.46 mV). The chip's supply and its grid budget must allow for Rev D's figure.
- **Spares.** Rev D carries 125 spare groups of Rev B2's make (2,375 cells), placed by its own flow, so their places differ from Rev C's. ``spares.rpt`` in its hand-off gives them.
- **Scan.** The chains are Rev C's in length (1,377 flip-flops in chains 0 to 2, 1,376 in chains 3 to 6, 99 in chain 7 on ``pclk``), and they are stitched on Rev D's own first placement, with the bridge's five flip-flops of releases 2.4 and 2.5 added to chain 7.

Release 2.2 adds Rev E, the 125 MHz grade within the supply budget that the payload set with Rev C's workload power, 101.9 mW. Its ports, registers, clocks and ``ID`` (0x43484E02) are those of Rev C and Rev D, and every port shows what release 1.2 shows, cycle for cycle. Inside, 70 register banks that load rarely are clocked through gates and stage 4's delay line is an addressed line, so software can't tell Rev E from Rev C or Rev D. Its abstract is Rev C's, which the sign-off's frozen check confirms against Rev C's final layout, so a chip floorplan made for Rev C or Rev D takes Rev E unchanged, with the same feed points. What differs for the chip:

- **Power.** The workload at 8.00 ns draws 91.4 mW, under the 101.9 mW of Rev C's release 2.0 figure on which the chip's supply was set, so that supply and its grid budget hold for Rev E with no change (Rev D draws 109.1 mW at the same clock). The sign-off's static drop from the same 234 VDD and 216 VSS feed points is 0.099% (1.19 mV).
- **Clock.** Rev E is signed off with ``clk`` at 8.00 ns, with Rev D's port budgets. The mean register arrival at slow is 1.570 ns after ``clk``'s pin (registers from 1.465 to 1.681 ns), and the SRAM leads are 0.57 to 0.60 ns, 0.42 ns behind the inverse engine's clock gate.
- **Views.** Rev E's timing views, LEF, netlist and SPEF are its own, written at 8.00 ns, and a chip timed with Rev C's or Rev D's views must be timed again with them.
- **Spares.** 123 spare groups of Rev B2's make (2,337 cells), placed by Rev E's own flow. ``spares.rpt`` in its hand-off gives them.
- **Scan.** Eight chains stitched on Rev E's own first placement: 1,378 flip-flops in chain 0, 1,377 in chains 1 to 6 and 99 in chain 7 on ``pclk`` (five more registers than Rev C). ``scan_en`` opens every clock gate, so a shift moves every register as before.

Release 2.3 adds Rev E1, Rev E's layout with the register bridge's transfer logic reset from a copy of ``presetn`` synchronized to ``pclk``. It keeps Rev E's ports, pins, outline, grid, macros and clock.

- **Change.** A functional ECO on release 2.2's Rev E layout, and the bridge ECO of release 2.5 on its result, 431 cells touched in all against release 2.2's Rev E (0.665%), as ``release_2.3_changes.txt`` and ``release_2.5_changes.txt`` and their ``touched`` lists in its hand-off name. Its function is now Rev E's.
- **Scan.** Rev E's chains, with the bridge's five new flip-flops in chain 7, which holds 99 flip-flops on ``pclk``. Chains 0 to 6 are unchanged.
- **Views.** Rev E1's timing views, LEF, netlist and SPEF are its own. The APB paths differ from Rev E's, so a chip timed with Rev E's views must be timed again with them.
- **ID.** ``ID`` stays 0x43484E02, as ``ID`` marks the register map. Software cannot tell Rev E1 from Rev E, so the chip must record which it carries.

Release 2.4 re-issued all ten revisions with the register bridge of doc/plan.rst ("Clocks"), under which ``presetn`` needs no care from the chip (see "Clocks and resets"), at one ``pclk`` cycle more per APB transfer (doc/interface.rst, "APB transfers"). Release 2.5 re-issues them again with a bridge that also ends with ``pslverr`` a transfer that meets a core reset after its take, however short the reset, where release 2.4's could leave it without ``pready``. Transfer lengths are those of release 2.4. Each layout takes both changes by one functional ECO on the layout of its earlier release and keeps its ports, pins, outline, grid, macros and clock tree but for five new flip-flops on ``pclk``, which join chain 7.

- **Change.** Rev A, Rev C, Rev D and Rev E touch 0.61% to 0.62% of their cells against their earlier release (for example Rev A 247 added and 168 removed of 66,464), listed in ``release_2.5_changes.txt`` and ``release_2.5_touched.txt`` in each hand-off. Rev B, Rev A1, Rev B1, Rev B2 and Rev B3 are made again from the mended Rev A by their own steps, so their change lists are against the mended revisions before them.
- **Views.** Every revision's timing views, LEF, netlist and SPEF are new, and a chip timed with an earlier release's views must be timed again with them, since the APB paths differ.
- **ID.** ``ID`` is unchanged in every revision, as ``ID`` marks the register map, so the chip must record which release it carries.

The spares serve combinational fixes only. A group holds no flip-flop, since it would sit on no scan chain and its clock pin could not join a ``clk`` leaf without a new leaf buffer, so a fix that needs a new register is an all-layer change, as release 1.1 was. Rev A1 has no spares, and any fix there is an all-layer change too.

Views
-----

``make handoff`` writes the views of all ten revisions, each into its own folder, and ``make handoff-reva``, ``handoff-revb``, ``handoff-reva1``, ``handoff-revb1``, ``handoff-revb2``, ``handoff-revb3``, ``handoff-revc``, ``handoff-revd``, ``handoff-reve`` or ``handoff-reve1`` writes one of them:

====================================  ==============================================================
view                                  content
====================================  ==============================================================
``channelizer.gds``                   layout, standard cells and SRAMs merged
``channelizer.lef``                   abstract with signal pins on Metal3 and Metal4 and TopMetal1
                                      supply pins
``channelizer_<corner>.lib``          timing views at slow_1p08V_125C, typ_1p20V_25C and
                                      fast_1p32V_m40C
``channelizer.v``                     final netlist with the scan chains and antenna diodes
``channelizer_<corner>.spef``         parasitics of the final layout at each corner
``channelizer_func.sdc``              functional constraints at the revision's clock
``channelizer_shift.sdc``             scan shift constraints
``revb_changes.txt``                  Rev B only, the change list against Rev A
``revb_touched.txt``                  Rev B only, the touched-cell counts
``release_1.1_changes.txt``           Rev A1 and Rev B1, the change list against Rev A or Rev B
``release_1.1_touched.txt``           Rev A1 and Rev B1, the touched-cell counts
``release_1.2_changes.txt``           Rev B2 and Rev B3, the change list against Rev B1 or Rev B2,
                                      rerouted nets with their layers
``release_1.2_touched.txt``           Rev B2 and Rev B3, the touched-cell, fill and net counts
``spares.rpt``                        Rev B2, the spare groups by tile and region
``spares.txt``                        Rev B3, the spares used and those left in each region
====================================  ==============================================================

The constraints are plain SDC and read in any STA tool. Each port budget names its clock and a reference pin, the clock pin of the register whose arrival lies nearest the mean register arrival, as measured on that revision's routed layout. The clocks are propagated, and the Rev B functional copy holds its 8.51 ns period itself.

The platform's extraction rules have one model, so the three SPEF files hold the same values. The sign-off tool scales the capacitance by 1.12 at slow and 0.88 at fast. Each timing view is written in a session with one corner loaded, from the functional constraints without the driving cells of the port budgets, so that the fast view carries fast delays and the clock port's driver is not counted twice. A view keeps no exception given with ``-to``, so its hold arcs from ``scan_en`` into ``pclk`` are timed, although the block's constraints leave that crossing without a hold check. ``checks/`` in each folder holds the hand-off checks: pins and ports against the pin plan, each SDC read in OpenSTA with the netlist, SPEF and the kit's Liberty, and each timing view's arcs against flat timing of the layout.

Pins and layers
---------------

==========  ======  =======  ==========================================================
edge        pins    layer    signals
==========  ======  =======  ==========================================================
west        25      Metal3   ``s_valid``, ``s_data_i``, ``s_data_q``
east        32      Metal3   ``m_*``
north       83      Metal4   ``pclk``, ``presetn`` and the APB3 signals
south       20      Metal4   ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
==========  ======  =======  ==========================================================

Every input drives a single buffer near its pin and every output comes from a buffer driven by a flip-flop, except the scan outputs, which come from the last flip-flop of each chain. The block's signals use Metal2 to Metal5 and its grid uses Metal5 and TopMetal1, so the chip may route over the block on TopMetal2 only.

Timing at the boundary
----------------------

The block is closed against the budgets below, with 5% derates and the uncertainties of the specification. The chip must meet the other side of each budget.

================================  =====================  ==========================
ports                             clock                  outside the block
================================  =====================  ==========================
``s_*``                           ``clk``                3.4 ns input delay
``m_*`` outputs, ``m_ready``      ``clk``                4.3 ns
APB inputs and outputs            ``pclk``               11 ns of the 25 ns period
``scan_*``                        ``clk`` (chain 7       40% of the period
                                  ``pclk``)
``rst_n``, ``presetn``            own clock              50% of the period
================================  =====================  ==========================

Each budget counts from the mean clock arrival at the block's registers, not from the clock pin. At slow that arrival is 1.357 ns after ``clk``'s pin (registers from 1.293 to 1.478 ns) and 0.458 ns after ``pclk``'s, in both revisions. A chip that balances its own registers against the block's clock pin must take this latency into account, as the timing views do. ``clk`` and ``pclk`` are asynchronous and need no skew balancing between them.

Clocks and resets
-----------------

``clk`` clocks the whole datapath and ``pclk`` only the APB half of the register bridge. The inverse engine and the two mask lanes run on gated copies of ``clk``. The SRAMs are clocked ahead of the registers: buffer chains inside the block give their clock pins a lead of 0.53 to 0.63 ns at slow over the mean register arrival, and 0.26 ns behind the inverse engine's clock gate. The lead is built into the block and needs nothing from the chip but a clock at the pin with a slew within the timing view's limit. The chip's clock tree must take the block's clock pin as one sink, with the insertion delay that the timing views give, and must not balance to the SRAMs' own clock pins.

``rst_n`` and ``presetn`` may be asserted at any time and released asynchronously, and the APB master may be reset by ``presetn`` with its outputs cleared at once. Each reset is released through a two-flip-flop synchronizer on its own clock. The APB request and acknowledge cross through two-flip-flop synchronizers as well, with the address and data held steady while they cross.

Either reset may be used alone:

- ``rst_n`` alone resets the core, its registers included. An APB transfer that finds the core in reset waits up to five ``pclk`` edges and is served if the core has left reset by then, or else ends with ``pslverr``. One that a core reset cuts, however short the reset, ends with ``pslverr`` unless the bridge had already seen the core's answer, which it does not see while ``presetn`` holds its transfer logic.
- ``presetn`` alone resets only the APB side. The core keeps running with its registers, and the next transfer after the release is served normally.

In test mode (``scan_mode`` = 1) the synchronizers are bypassed and the reset pins reach the flip-flops directly, so the tester must hold both high while it shifts.

Scan
----

Eight scan chains run between ``scan_in[i]`` and ``scan_out[i]``. Chains 0 to 6 are on ``clk``, with 1,374 flip-flops in chains 0 and 1 and 1,373 in chains 2 to 6, and chain 7 is on ``pclk`` with 99 flip-flops. In Rev A1 and Rev B1 the monitor's 22 new flip-flops are stitched into the nearest ``clk`` chain, which is chain 4 in both, so chain 4 holds 1,395 flip-flops there and the others are unchanged. Rev B2 and Rev B3 have Rev B1's chains. In shift mode both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1. The flip-flops behind the clock gates are clocked in shift mode because ``scan_en`` also drives the gates' test enable. No chain mixes clocks or ends on a synchronizer's first stage. The SRAMs are not scanned, and their BIST inputs are tied off inside the block. In functional mode ``scan_en`` and ``scan_mode`` must be held low.

Power
-----

The block has two supply nets, VDD (1.2 V) and VSS. Its supply pins are the TopMetal1 straps, which run north to south over the whole core, 2.2 um wide at a pitch of 75.6 um, VDD and VSS alternating. The SRAM array supply is joined to VDD inside the block.

The chip feeds the block from TopMetal2 straps running east to west across it, with a via array at every crossing of a TopMetal2 strap and a TopMetal1 strap of the same net. The sign-off IR-drop figure takes those crossings as its feed points, for chip straps of each net every 150 um, the first VDD strap 50 um above the core's south edge and each VSS strap half a pitch above a VDD strap (``scripts/feed_points.py`` lists the points: 243 on VDD and 252 on VSS). A chip with sparser TopMetal2 straps must feed at least one point of each net every 150 um along each TopMetal1 strap, or repeat the check with its own points.

The block's own static drop from those points must stay under 3% per rail, and the sign-off measured 0.094% in Rev A (1.13 mV at 98.2 mW on the workload run) and 0.098% in Rev B (1.18 mV at 102.1 mW). Rev C, with the same straps on a smaller core and its own feed points, measured 0.108% (1.29 mV at 101.8 mW). The drop in the chip's grid up to the feed points adds to the block's, so the chip's budget must leave room for it.

The block carries filler cells but no metal fill. The kit's density rules, which the sign-off leaves out at this size, were run on Rev E's GDS: active area (35.3%) and poly (16.6%) meet their minimums, and Metal1 to TopMetal2 (32.6% down to 0%) are under theirs (35% for Metal1 to Metal5, 25% for the top metals). The chip's metal fill must cover the block on every metal layer, outside its pins and straps.

Liberty corners
---------------

=================  =====================================  ======================================
corner             cells                                  SRAMs
=================  =====================================  ======================================
slow_1p08V_125C    sg13g2_stdcell_slow_1p08V_125C         slow_1p08V_125C
typ_1p20V_25C      sg13g2_stdcell_typ_1p20V_25C           typ_1p20V_25C
fast_1p32V_m40C    sg13g2_stdcell_fast_1p32V_m40C         fast_1p32V_m55C
=================  =====================================  ======================================

Setup is signed off at slow and hold at slow and fast. The SRAMs have no fast view at -40 C, so their -55 C view stands in at the fast corner.
