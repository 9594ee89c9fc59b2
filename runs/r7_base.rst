R7: routed base layout, netlist of 23:31
========================================

The netlist that synthesis gave after the inverse engine's clean-up went through the
tree, global and detailed routing, fill cells and the GDS in the base variant, with the
SRAM clock chains of R2 to R6. From the placed database it took 4 to 6 minutes on 8
threads. R8 repeats it on the committed RTL and is the layout that we hand on.

Figures
-------

Setup is at slow. Hold is the worse of slow and fast, both given in brackets. Endpoints
under 0.34 ns are counted at 8.85 ns, and none was under it at 8.51 ns after global
routing either.

========  ========  ========  ========================  ==========  ========  ===
stage     WNS 8.85  WNS 8.51  hold (slow, fast)         under 0.34  overflow  DRC
========  ========  ========  ========================  ==========  ========  ===
tree      +0.647    +0.307    +0.086 (+0.187, +0.086)   0
global    +0.763    +0.423    +0.099 (+0.134, +0.099)   0           0
routed    +0.770    +0.430    +0.042 (+0.060, +0.042)   0           0         0
========  ========  ========  ========================  ==========  ========  ===

TNS is zero at both periods in every stage. The standard cells take 1,158,906 um2, 60.7 %
of the core less the macros. The SRAM read paths now have room: the OVB read into
``ob_data`` was the worst path of the placement at +0.24 ns, and is at +0.75 ns at 8.51 ns
after routing.

A partial sign-off run on this layout (placement, grid, antenna, macros, electrical,
slack, clocks and routing) passed all eight checks::

    PASS  slack        39 of 39 items passed, 450 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  routing      6 of 6 items passed, 786 s
    figures: ... period_ns=8.85 setup_slack_ns=0.68459 hold_slack_ns=0.076217

Its hold at fast is 34 ps better than our own report, and its setup 85 ps worse.

Clocks
------

``clk`` has 1,442 tree buffers and ``pclk`` 15, each leaf driving 8 sinks at most. The
clock gates of the mask lanes and the inverse engine are sinks of the ``clk`` tree, with
trees of their own behind them.

=====  ======  ==========  ==========  ==========
clock  corner  mean, ns    skew, ns    slew, ns
=====  ======  ==========  ==========  ==========
clk    slow    1.396       0.187       0.087
clk    fast    0.613       0.082       0.039
pclk   slow    0.433       0.004       0.047
pclk   fast    0.187       0.002       0.021
=====  ======  ==========  ==========  ==========

The SRAMs lead the register mean at slow by:

=================  =====  =======================
SRAMs              lead   chain
=================  =====  =======================
OVB, FD0           0.661  4 buffers from level 1
BS0, BS1           0.611  4 buffers from level 1
BS2, BS3           0.575  3 buffers from level 2
FD1                0.576  2 buffers from level 3
IW0, IW1           0.216  2 buffers from the gate
=================  =====  =======================

At fast the leads are 0.24 to 0.28 ns, and 0.09 ns behind the gate. The slew column is the
largest at any register or SRAM clock pin.

The clock report passes on this layout and fails as it should on two bad inputs. On the
placed layout, whose clocks are not yet buffered, it reports 20 faults::

    clk    slow       9605    67.048   124.471    90.231    57.424
    fault: u_overlap_buffer.u_ovb.u_macro/A_CLK leads by 5.761 ns at slow, outside 0.4 to 0.8
    FAIL, 20 faults
    Error: clock_report.tcl, ... clock report: 20 faults

and on this layout with a lead window of 0.7 to 0.9 ns it finds the 14 pins of ``clk``
outside it and exits with an error as well.

Repair in the tree step
-----------------------

Before its repair the tree step finds 5,261 setup violations, WNS -1.34 ns, nearly all
from ``rst_n`` to the reset pins of the flip-flops::

    4.255    5.865 ^ input external delay
    ...
    8.510    8.510   max_delay
                    -1.338   slack (VIOLATED)

The flow reads the constraints with ``scan_mode`` free, so the path from ``rst_n``
through the reset synchronizer's test bypass to every reset pin is timed. Once the tree
is built, the input delay counts from the mean clock arrival (1.61 ns) while the bound of
``set_max_delay -ignore_clock_latency`` does not, and the reset fan-out gets 2.6 ns in
place of 4.3 ns. The repair met it with 2,991 new buffers, 1,277 removed ones and 5,965
resized cells. Sign-off times that path only in shift mode, with 20 ns to spare. Holding
``scan_mode`` at 0 in the flow as well (the ``set_case_analysis 0`` on ``scan_mode``
moved out of the ``SCAN_PORTS_FREE`` condition in the functional constraints, leaving
``scan_en`` free) would spare that work. We have not changed the constraints.

Not checked
-----------

DRC and LVS of this GDS, power and IR drop were not run. The open items are in the R8
record.
