R13: layout of the RTL with the second review's fixes
=====================================================

R13 is the first layout after the RTL change at d2458be, which added the block point budget to the carrier scheduler and changed the APB bridge's read data and core-state sampling. The netlist grew from 57,342 to 57,541 cells and from 9,695 to 9,707 flip-flops, and the die from the netlist was the same, 2098.08 um by 1398.60 um (55.8% at the floorplan by our definition, 55.7% before). Every flow setting was left as in R12.

===========================  ==========  ==========
figure                       R12         R13
===========================  ==========  ==========
placement WNS at 8.85 ns     +0.689      +0.662
placement WNS at 8.51 ns     +0.349      +0.322
final WNS at 8.85 ns         +1.153      +1.019
final WNS at 8.51 ns         +0.813      +0.679
final hold, slow             -0.039      +0.176
final hold, fast             -0.006      +0.072
global-route overflow        0           0
router DRC                   0           0
standard-cell area (um2)     1,140,760   1,141,617
===========================  ==========  ==========

The worst setup paths are still the overlap buffer's read data into ``ob_data``, two cells from the macro pin. After the clock tree the flow read +0.700 ns, and +1.130 ns at global route. No endpoint had less than the 0.34 ns margin at 8.85 ns at any stage (the worst at placement was OVB ``B_DOUT[17]``, +0.662 ns, or +0.322 ns at 8.51 ns). The hold misses of R12 at the IW inputs did not come back, so the hold ECO stage found no endpoint under 0.03 ns and passed the layout on unchanged (it used to stop with an error in that case, fixed in 857ca24).

Sign-off's layout checks on this layout passed with ``--only`` (slack 39 of 39 with setup +0.941 ns and hold +0.057 ns, electrical, clocks, corners, parasitics, crossings, routing, antenna, grid, macros, placement), as did equiv and rtl. The Rev B round at 8.51 ns found no setup or hold miss and changed no cell.

The whole ``make signoff`` of a clean checkout of 6c86e59 rebuilt this layout and gave SIGNOFF PASS for Rev A (setup +0.941 ns, hold +0.057 ns at fast, IR drop 0.104%, 98.4 mW) and SIGNOFF OPEN for Rev B, on its two ``tool:`` rows only (runs/signoff_rev_a.rst, runs/signoff_rev_b.rst).
