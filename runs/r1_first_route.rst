R1: first route of the placed netlist
=====================================

The placed netlist (57,000 cells, 9,695 flip-flops, nine SRAMs, three clock gates) went
through the new tree, routing and finishing stages in one pass, on 8 threads, in about
four minutes. The SRAM clock pins were taken off the clock nets before the tree was built
and hung on it afterwards, each through a chain of buffers that starts at a tree net
chosen for its arrival.

Figures
-------

Setup is at slow, hold the worse of slow and fast. Endpoints under 0.34 ns are counted
at 8.85 ns.

========  ========  ========  ======  ==========  ========  ===  ===========
stage     WNS 8.85  WNS 8.51  hold    under 0.34  overflow  DRC  utilization
========  ========  ========  ======  ==========  ========  ===  ===========
tree      +0.548    +0.208    +0.096  0                          60.0 %
global    +0.781    +0.441    +0.099  0           0              60.2 %
routed    +0.781    +0.441    +0.047  0           0         0    60.2 %
========  ========  ========  ======  ==========  ========  ===  ===========

The global router reached no overflow after four extra passes, and the detailed router
ended with no violation. Signal wires stay on Metal2 to Metal5::

    Total wire length on LAYER Metal5 = 543336 um.
    Total wire length on LAYER TopMetal1 = 0 um.

What it decided
---------------

The flow closes with margin, so we kept the stage settings and turned to the SRAM clocks.
Two things were wrong there:

- The leads at slow spread from 0.43 to 0.62 ns on the SRAMs of ``clk`` and came to 0.30
  ns on IW0 and IW1, behind the inverse engine's clock gate.
- The single small buffer that drove IW0 over some 500 um left 0.144 ns of slew at its
  clock pins at typical, against the sign-off limit of 0.15 ns.

Both are taken up in R2 to R7. The tree step's repair also found 5,243 setup
violations before it started (WNS -1.34 ns), nearly all from ``rst_n`` to the reset
pins. It mended them with about 3,500 buffers. R7 explains the cause.
