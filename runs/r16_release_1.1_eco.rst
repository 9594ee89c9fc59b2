R16: release 1.1 functional ECO on Rev A and Rev B
==================================================

The back-pressure monitor was added to the signed-off 1.0 databases of both revisions by the functional ECO (``make reva1``, ``make revb1``): the netlist patch against the patched netlist (``scripts/eco_netlist.py``), its placement, clock leaves, scan stitching, electrical repair and incremental routing (``flow/functional_eco.tcl``), then the Rev B rounds and the change list against the 1.0 DEF. It took ten attempts on Rev A and four on Rev B to a clean layout, and one change to the RTL patch. The attempts ran on the 1.0 layouts ``base_eco`` (Rev A) and ``base_revb`` (Rev B) of the development tree, which have the figures of the clean-checkout run of 8035c1e.

Netlist patch
-------------

The patched netlist has 22 new registers. Compared by simulated function (16,384 patterns in eight biases) and by structural sources, 11 registers of the layout change: ``rdata_core[0]`` to ``[9]`` and ``error_core`` of the register bridge. ``STATUS[0]`` to ``[2]`` keep their cones. A first version compared the simulated values alone and found only 3 of the 10 read-data bits changed, because the read of 0x010 with a given bit of ``STALL_MAX`` set came up in one to three patterns of 16,384. Comparing the sources as well (a cone that reads a new register differs) found all of them, and the final equivalence proves the result.

======================================  ===============  ===============
patch (final RTL patch)                 Rev A1           Rev B1
======================================  ===============  ===============
new registers, changed registers        22, 11           22, 11
cells copied from the patched netlist   161              161
nets of the layout reused               62, 16 inverted  62, 16 inverted
cells of the layout left without load   46               46
======================================  ===============  ===============

Attempts
--------

- **Clock leaves (attempts 1 to 3).** Of the 994 ungated ``clk`` leaves 982 had 8 sinks, and none with room lay within 120 um of a new flip-flop. Each flip-flop first got its own leaf buffer, and the branch of the first one ran out of room (``the branch clknet_7_87__f_clk of clknet_leaf_507_clk has no room for a leaf``). The flip-flops now go in groups of up to eight within reach of each other onto one leaf buffer beside the nearest leaf driver whose branch has room: four leaf buffers, three for the register block and one for the stall flip-flop.
- **Stall flip-flop placement (attempt 2).** Placed at the middle of all its pins, the stall flip-flop followed its 20 loads into the register block, 1.9 mm from the east pins. A new register is now placed by its data input alone, so the stall bit is registered beside ``m_ready``.
- **Legalization and chain lengths (attempt 3).** With fillers taken out within 30 um and a displacement limit of 60 by 20 um, detailed placement failed on 9 cells. The reach is now 50 um over two rows each side and the limit 100 by 40 um. The chain trace reported lengths of 0, because the chains pass through input buffers, hold delay cells and inverter pairs, which it now follows.
- **Electrical repair on full nets (attempt 5, the first complete layout).** The new reset and scan-enable pins were joined to full nets, and electrical repair rebuilt those trees: ``rebuffer8676`` went from buf_2 to buf_16 and moved 200 um, and the scan_en input buffer was sized down. Every input with a choice now takes the nearest net of its function with room under the fanout limit, and where none is within reach, a new buffer beside the pin is driven from the nearest one, which hands it one existing load so that its own count stays.
- **A chain of split buffers (attempts 6 and 7).** The scan_en tree passes through inverters, and the search followed buffers only, so the nearest net that carried scan_en was the root at the south edge. Twenty split buffers ended up in series, and ``stall_count[9]``'s scan enable missed by 7.93 ns (the timing report's line is among the excerpts in tools/README.rst). The search now follows inverters and keeps the nets of even parity, the split buffer goes beside the new pin, and later pins share it. Three splits remain, all on signal nets.
- **Untouchable marks (Rev B1 attempt 1).** Rev B's database keeps the marks that its rounds put on registers and clock nets, and the patch stopped at its first reconnection, the disconnection of ``rdata_core[0]``'s data input (log line in tools/README.rst). The script now clears them first, and the rounds set their own again.
- **Rev B1 misses at 8.51 ns (attempt 8, Rev B1 attempt 2).** Rev A1 closed at +0.421 ns, but Rev B1 started from -3.165 ns, all on ``stall_max`` and ``stall_count``. The write of 0x010 restarted the count ahead of the increment and the magnitude compare, so the held address from the APB side ran through decode, increment, compare and multiplexer under the crossing's 8.51 ns budget. One round sized 30 cells and buffered 318 more, and stopped at 0.76% of the cells touched with -2.226 ns::

      Rev B1 patch setup -3.165 (23 under 0.10)  hold slow +0.178  hold fast +0.079 (0 under 0.03)
      round 1   setup -2.226 (17 under 0.10)  hold slow +0.179  hold fast +0.079 (0 under 0.03)

  The RTL patch was changed, with the same function: the write only selects the restart value for the count and ``STALL_MAX``, and since the count never exceeds ``STALL_MAX``, the maximum rises exactly when a stall is counted with the count equal to it, so an equality compare replaces the magnitude compare. After it, neither revision has a new path near its margin.
- **Cells moved by electrical repair (attempt 9).** Both revisions met timing after the patch, but the change lists showed 4 existing cells resized and 7 moved, by the repair's own legalization. Every unchanged cell is now locked during electrical repair, and the touched cells are the added and removed ones only.
- **Names of the new registers (sign-off of attempt 9).** The whole sign-off of Rev A1 passed frozen, equivalence, RTL, timing, electrical, clocks, DRC, LVS and goals, but parasitics and power failed::

      fail slow_1p08V_125C: 77 of 67132 loaded nets have no or partial parasitics (unrouted or open?): _000062_, _000132_, _000134_, _000211_, clknet_leaf_eco_1 and 72 more
      error run: the parasitics do not fit the layout (instance u_config_regs.stall_count\[0\]$_DFF_PP0_:SCD not found)

  The new registers had been created with plain brackets, where the database keeps the bit index escaped. They now take the escaped form, and parasitics and power pass (attempt 10).

Result
------

Figures of the flow at the revision's clock, attempt 10 (Rev A1) and 4 (Rev B1):

=====================================  ==========  ==========  ==========  ==========
figure                                 Rev A       Rev A1      Rev B       Rev B1
=====================================  ==========  ==========  ==========  ==========
clock                                  8.85 ns     8.85 ns     8.51 ns     8.51 ns
setup, slow (flow)                     +0.421      +0.421      +0.118      +0.118
hold, slow / fast (flow)               +0.178 /    +0.178 /    +0.178 /    +0.178 /
                                       +0.079      +0.079      +0.079      +0.079
standard cells                         66,464      66,643      66,464      66,644
cells added / resized / moved /        -           225 / 0 /   -           226 / 0 /
removed                                            0 / 46                  0 / 46
touched share                          -           0.408%      -           0.409%
wire of the new nets                   -           22.3 mm     -           22.4 mm
longest new net                        -           1,152 um    -           1,146 um
leaf buffers added                     -           4           -           4
nets rerouted, clock nets among them   -           424, 19     -           418, 18
scan chain 4                           1,373       1,395       1,373       1,395
=====================================  ==========  ==========  ==========  ==========

The timing rounds found nothing to repair in either revision. Of the clock nets in the change lists, 7 gained a sink or a leaf buffer. The others are leaves beside them whose wires the router moved, which the frozen check does not hold. The sign-off figures of both are in runs/signoff_rev_a1.rst and runs/signoff_rev_b1.rst.

Checks of our own, seen to fail
-------------------------------

- The floorplan and scan check on Rev A1 without the ECO's allowance: ``FAIL clk chains are not balanced: 1374 1374 1373 1373 1395 1373 1373``.
- The same check had compared the measured utilization with itself, since the measured figure overwrote the plan's. With that mended, a placed DEF with 9,617 extra flip-flops fails: ``FAIL utilization 90.5 % is over 56 % + 4 points``. The 1.0 placement measures 58.5% against the bar of 60%.
- A patch with one wrong connection (``rdata_core[0]``'s data input on ``STALL_MAX[0]``'s output instead of its read multiplexer), placed and routed by the same script, fails the sign-off's equivalence: ``1 of 9730 registers' next states differ from the synthesised netlist: u_apb_bridge.rdata_core[0]``. A net matched wrongly by simulation cannot pass unseen.
- ``scripts/eco_changes.py`` on the 1.0 layouts of Rev A and Rev B reports the one NOR2 resized and moved, 2 of 66,464 cells, as the Rev B script and the sign-off do. It counts 5 nets with new wires where the sign-off counted 4.
