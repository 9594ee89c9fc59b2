R8 and R9: routed base layout, committed RTL
============================================

R9 is the layout that we hand on. The make call synthesized the committed RTL afresh
(57,342 cells, 9,695 flip-flops), and R8 took the netlist from the floorplan to the GDS
in the base variant with the flow of R7, apart from the first fix below. R9 repeated
R8's routing with the second.

Overflow beside the flush SRAMs
-------------------------------

The first global route ended with 19 tracks of overflow on Metal2, and the route gate
stopped the flow before detailed routing::

    Route gate: overflow 19, setup WNS 0.383 ns
    comment: capacity:24 usage:25 congestion:1
    bbox = (2088.0000, 288.0000) - (2098.0800, 295.2000) on Layer -

All 19 gcells lie in the 15 um margin between IW1 and the east edge of the die. IW1
stands flush with the core's edge, and some 25 nets from the logic under it to the IW
channel ran upright through that margin. R7's netlist happened to fit, with one track to
spare. We tried four fixes, each a global route of about 15 s:

=====================================================  ========
global routing                                         overflow
=====================================================  ========
Metal2 at 0.65, as in R7                               19
Metal2 at 0.5                                          19
all margins cut by region adjustment                   2
a region beside each flush macro                       78
obstructions in the margin beside each flush macro     0
=====================================================  ========

More capacity on Metal2 only drew more wires into the margin. The region adjustments
showed that only the last one given for a layer holds, so the east margin cleared and
the west one, beside FD0, did not. The flow now puts obstructions on the layers that run
along the margin (Metal2 and Metal4 at the sides, Metal3 at the north edge) wherever a
macro stands flush with the core's edge. The final DEF drops them again.

Capacitance at sign-off
-----------------------

A partial sign-off run on R8 failed one item, in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_overlap_buffer.sample_q[4]$_DFF_PP0_/Q 302.8 fF (at most 300)

Our own report of R8 had no limit violation, because sign-off extracts with the slow
corner's maximum RC, some 10 % above the flow's rules. Repair now keeps 15 % off the
capacitance and slew limits (CAP_MARGIN and SLEW_MARGIN). R9 ran global routing, its
repair and everything after again with them.

Figures
-------

The rows are R8's tree and R9's routes. Setup is at slow. Hold is the worse of slow and fast, both given in brackets. No endpoint
has less than 0.34 ns at 8.85 ns, and none misses 8.51 ns, in any stage.

========  ========  ========  ========================  ========  ===  ===========
stage     WNS 8.85  WNS 8.51  hold (slow, fast)         overflow  DRC  utilization
========  ========  ========  ========================  ========  ===  ===========
tree      +0.766    +0.426    +0.100 (+0.174, +0.100)                  60.1 %
global    +0.976    +0.636    +0.099 (+0.234, +0.099)   0              60.4 %
routed    +1.049    +0.709    +0.072 (+0.225, +0.072)   0         0    60.4 %
========  ========  ========  ========================  ========  ===  ===========

TNS is zero throughout. The standard cells take 1,151,814 um2. The router left no
violation and, after one round of diode repair, no antenna violation. Signal wires lie on
Metal2 to Metal5 (2.79 m, none on TopMetal1 or TopMetal2). The tree step's repair again
met the reset paths of the test bypass (4,711 violations before it, see R7).

A partial sign-off run on R9 passed all seven checks that it ran (grid, antenna, macros,
electrical, slack, clocks and routing)::

    PASS  electrical   19 of 19 items passed, 282 s
    PASS  slack        39 of 39 items passed, 284 s
    figures: wire_length_um=2.7854e+06 period_ns=8.85 setup_slack_ns=1.0013 hold_slack_ns=0.079332

Its setup slack at 8.85 ns is 48 ps under ours, its hold at fast 7 ps over, and it reads
the clock skew as 0.175 ns and the port skew as 0.104 ns.

At 8.51 ns the SRAM reads into their data registers have 0.86 ns (OVB) to 2.68 ns (FD1)
to spare, and the inputs of every SRAM meet hold at fast by 0.072 ns or more.

Clocks
------

``clk`` has 1,435 tree buffers (latency 1.36 to 1.43 ns at slow as built, 65 ps of skew)
and ``pclk`` 15. The clock gates of the mask lanes and the inverse engine hang on the
``clk`` tree, with trees of their own behind them.

=====  ======  ========  ========  ========
clock  corner  mean, ns  skew, ns  slew, ns
=====  ======  ========  ========  ========
clk    slow    1.351     0.176     0.088
clk    fast    0.600     0.085     0.040
pclk   slow    0.458     0.006     0.048
pclk   fast    0.197     0.002     0.022
=====  ======  ========  ========  ========

The slew is the largest at any register or SRAM clock pin, and 0.058 ns at typical.

==========  =============  =============  =====================================
SRAMs       lead at slow   lead at fast   chain
==========  =============  =============  =====================================
OVB, FD0    0.567          0.235          4 buffers from ``clknet_0_clk``
BS0, BS1    0.549          0.226          4 buffers from ``clknet_0_clk``
BS2, BS3    0.504          0.213          3 buffers from ``clknet_leaf_0_clk``
FD1         0.611          0.258          2 buffers from ``clknet_leaf_0_clk``
IW0, IW1    0.274          0.114          2 buffers from the gate's output
==========  =============  =============  =====================================

The clock report passes on the tree and on the routed layout.

Open
----

- The SRAMs behind the inverse engine's clock gate lead by 0.27 ns at slow, not 0.6.
  Their read paths have 1.85 ns to spare, and hold repair covers their inputs. Moving the
  gate next to the IW channel before the tree is built would give them more.
- The leads of the others came out at 0.50 to 0.61 ns after routing, against 0.55 to
  0.63 ns estimated at the tree.
- Hold at fast is +0.072 ns, less than the 0.1 ns that repair keeps before routing.
- The reset paths through the test bypass cost 1,724 new buffers, 2,098 removed ones and
  6,807 resized cells in the tree step, for a path that sign-off times only in shift
  mode (R7).
- Metal density fill was not added. The sign-off decks check density only when asked.
- DRC and LVS of the GDS, power and IR drop were not run here.
- The GDS carries the pins on datatype 2 with their labels on 25, as the kit's map
  gives, and every pin shape lies on drawn metal of its layer. No copy to other
  datatypes is needed for this kit.
