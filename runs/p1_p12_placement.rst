P1 and P12: placement and region densities
==========================================

P1 placed the first full RTL (commit 672b00e) on the planned floorplan, with the die
sized from the netlist (2098.08 um by 1398.60 um, 55.7% by the plan's definition at the
floorplan). P12 is the placement under the routed layout R12. Both are at the slow corner
with ideal clocks, 5% derates and the setup uncertainty.

==========  ===========  ===========  ==========  =================
run         WNS 8.85 ns  WNS 8.51 ns  under 0.34  utilization
==========  ===========  ===========  ==========  =================
P1          +0.581       +0.241       0           58.6% after place
P12         +0.689       +0.349       0           58.7% after place
==========  ===========  ===========  ==========  =================

The worst paths are the overlap buffer's reads, one or two cells behind the 512x32
macro's 6.9 ns access::

    slack    cells  start -> end
      0.689     2  u_overlap_buffer.u_ovb.u_macro/B_DOUT[18] -> u_overlap_buffer.ob_data[18]$_DFF_PP0_/D

Region densities of P12 (``make place-report``), the figures that review finding R6 asked
for. No region is above 70%, and the pin channels stay nearly empty::

    region                           rows um2    cells um2    cells  density
    forward stages, under FD1          541966       377130    17716    69.6%
    west channel                        47912         5064      633    10.6%
    north strip                        146672        89354     4671    60.9%
    middle band, west                  377180       257438    14742    68.3%
    middle band, east                  374812       241056    15306    64.3%
    east channels                      143537        13639     1842     9.5%
    east column, under IW1             188725       129436     9986    68.6%

The regions are above the plan's 60% because the core is sized for 56% over all rows, and
the pin channels, which take only the read-data registers, leave the rest of the cells
to the other regions. Global routing of P1 had no overflow. P12 overflowed along the inner
edge of the west column until that edge was held to half density (R10).
