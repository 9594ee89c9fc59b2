R17: release 1.2 spare groups (Rev B2) and metal-only change (Rev B3)
=====================================================================

Rev B2 was made from Rev B1's signed-off database (``base_revb1``) by ``make revb2``, and Rev B3 from Rev B2's by ``make revb3``. The spare insertion took three attempts, the cone extraction four. All attempts ran in the development tree on the Rev B1 layout of the clean-checkout run of 60237fe.

Rev B2: spare groups
--------------------

- **Attempt 1: groups in any filler space.** With the groups placed into filler runs alone, 131 groups went in (108 in the grid, 23 over the control units), 2,489 cells. The tie nets routed without violations after two router passes, but the change list against Rev B1 counted 767 nets with new wires: the 262 tie nets and 505 existing nets, 27 of them clock leaves. The moved wires lay a median of 2.2 um from the nearest spare (90% within 4.6 um), on Metal2 in 504 of the 505 nets, Metal3 in 253 and Metal4 in 74. The router had moved Metal2 wires that ran over the fillers to reach the new pins. This broke the plan's rule that no existing net is rerouted, although the sign-off's frozen check would have passed, since wires are not a kept item.
- **Attempt 2: keep-out of existing wiring.** ``scripts/spare_keepout.py`` lists, from Rev B1's DEF, the stretches of each row within 0.5 um of a signal net's Metal2 wire or of a Via1 or Via2 cut, and the spare script takes them out of the free runs. Free row length fell from 167,006 um to 90,845 um. No existing net was rerouted, but only 105 groups fitted within 30 um of their first cell, and only 8 of the 28 groups over the control units (none over ``config_regs``).
- **Attempt 3: a reach of 45 um.** With the rest of a group within 45 um of its first cell, 123 groups went in, 17 of them over the control units, and still no existing net was rerouted. This is Rev B2.

================================  =============  ===========  =============
figure                            attempt 1      attempt 2    attempt 3
================================  =============  ===========  =============
groups (grid, control units)      131 (108, 23)  105 (97, 8)  123 (106, 17)
spare cells                       2,489          1,995        2,337
spare area                        22,580 um²     18,099 um²   21,201 um²
fillers taken out                 6,610          5,625        6,626
tiles without room, without rows  14, 24         39, 24       21, 24
existing nets rerouted            505            0            0
================================  =============  ===========  =============

The groups over ``config_regs`` and ``apb_bridge`` are fewer than their tiles because the north of the middle band is dense in cells and in Metal2: of the 16 extra groups planned there, 7 fitted. The grid groups around them make up the difference, and Rev B3 found its spares within 224 um of their targets.

Rev B3: cones
-------------

The doubly patched netlist changes 12 registers of the layout: ``rdata_core[0]``, ``[1]`` and ``[16]`` to ``[25]`` of the register bridge, all on their data input.

- **Attempt 1: whole cones.** Copying the cones of the new netlist down to nets that the layout carries gave 65 gates with 96 cut nets, because synthesis had rebuilt the read multiplexer of bits 16 to 25 and merged the new term into AOI gates with ``BLOCK_COUNT``'s.
- **Attempt 2: present data merged with one net.** The new data input is the present one ORed with "read of 0x010 and ``stall_count[i]``", but the new netlist has no such net. No merge with a single net of its cone was found.
- **Attempt 3: a product of layout nets.** A product of up to three layout nets, matched on the random patterns, gave the same net (``~_015776_``) for nine of the ten count bits, which cannot be right. Only a handful of the 16,384 patterns read 0x010 with the core taking an access, and an unrelated net matched there. Two mistakes made it possible: the check that a product reads only the function's sources compared the source sets as integers, and nothing required the product to read ``stall_count[i]`` at all.
- **Attempt 4: focused patterns.** A second pair of simulations draws every pattern from one of those in which a changed register differs, with each source bit flipped at a rate of 1 in 8, so that the read condition holds in about a tenth of them. A product must now match on both pattern sets, read only sources of the two functions, and read every source that the new function reads and the present one does not. Nets of the same function (buffers and repeaters) count once, and up to four terms are tried. Eight registers take a product and four keep their whole cone, which is smaller there:

  ============================  ===============================================================
  register                      new data input
  ============================  ===============================================================
  ``rdata_core[0]``             present data and not (``_007017_`` and not ``_037801_``)
  ``rdata_core[1]``             present data or (``_007017_`` and not ``_037801_``)
  ``rdata_core[16]`` to         present data or (``stall_count[i]`` and ``eco_net_66`` and
  ``[25]`` but four             ``_007017_``)
  ``[19]``, ``[22]``,           whole cone, three gates each
  ``[24]``, ``[25]``
  ============================  ===============================================================

  ``_007017_`` is the access of the register block, ``eco_net_66`` the release 1.1 decode of 0x010 and ``_037801_`` a decode of address 0. The sign-off's equivalence with the doubly patched netlist and the RTL proves the result.

Synthesis mapped the cones onto the spare types in 39 cells (12 A21OI, 14 inverters, 4 A22OI, 4 NAND3, 4 NAND2, 1 AND2). Each took the nearest free spare of its type, from the register back, in 12 groups (7 spares over ``apb_bridge``, 14 over ``config_regs``, 18 in the grid). The A21OI, one to a group, went furthest, up to 224 um from its target.

- **Fanout (routing attempt 1).** Each cut input first took the nearest net of its function. The whole sign-off of that layout passed equivalence with the doubly patched netlist and the RTL, the frozen check and timing, but electrical failed on four nets over the Liberty fanout limit of 8::

      fail fanout/func/slow_1p08V_125C: 4 pins over; worst rebuffer5459/X 11 (at most 8), _085615_/Y 10 (at most 8)

  The decode net ``_037801_`` went from 5 loads to 10, and three nets of a buffered access strobe from 8 to 11, 9 and 10. A cut input now takes the nearest net of its function that has room under the limit, and where the nets of one function lack room for all, a spare buffer beside the remaining loads drives them, fed from a net with room, one place being kept for it (or with one existing load moved onto the buffer when none is left). In Rev B3 one spare buffer drives three loads of ``_037801_``, and no net is over the limit.

Rev B3: routing and guard
-------------------------

In routing attempt 2 the nets that gained or lost a pin (40 new and 59 existing, 14 of these tie nets) took one pass of global routing, which fixed one antenna violation by a layer jump, and detailed routing to no violation. The router moved the wires of one more net. Four nets of the old read path were left with a driver and no load, as a metal-only change must leave them. The changed registers have +1.977 ns of setup at slow and +0.296 ns of hold, far from the 0.1 ns margin, so no path needed a nearer spare or a spare of higher drive.

The guard was run on a deliberately wrong input: the same cones mapped with every cell type of the library allowed. Eight gates then had no spare of their type, the mapping asked for eight new cells, and the stage stopped before writing anything::

    Error: metal_eco.tcl, 129 metal-only ECO: 8 base cells would change, first: added eco12_added_1 (sg13g2_nand2b_1)
    base cells changed: 8
      added eco12_added_1 (sg13g2_nand2b_1)

Result
------

Figures of the flow at 8.51 ns and of the change lists:

====================================  ==============  ===================  ==============
figure                                Rev B1          Rev B2               Rev B3
====================================  ==============  ===================  ==============
spare groups, spares used             -               123, 0               123, 40
standard cells (change list)          66,644          68,981               68,981
utilization, ours (sign-off's)        59.7% (72.8%)   60.8% (73.6%)        60.8% (73.6%)
setup at slow (ns)                    +0.118          +0.114               +0.114
hold at slow, fast (ns)               +0.178, +0.079  +0.178, +0.079       +0.178, +0.079
cells added, moved, resized, removed  -               2,337, 0, 0, 0       0, 0, 0, 0
fill cells                            -               6,626 out, refilled  unchanged
new nets, their wire                  -               246, 19.7 mm         40, 3.5 mm
existing nets rerouted                -               0                    60
====================================  ==============  ===================  ==============

The whole sign-offs of both revisions are recorded in runs/signoff_rev_b2.rst and runs/signoff_rev_b3.rst.

Own checks
----------

The four-state check of the doubly patched RTL first failed on its fixed ``ID`` (``ID read 43484e02, pslverr 0, expected 43484e01``). It now takes the revision's value (``XPROP_ID``), passes with 0x43484E02 and fails again when run on the same RTL without it. The routed floorplan and scan check measured 60.8% against 62% on both layouts, with the chain lengths of Rev B1, and the scan shift passed through all 8 chains of both. Not run on these layouts: the kit's extra DRC decks and the density check, as for every revision.
