Integration notes
=================

The channelizer is delivered as a hard block with its own supply straps on TopMetal1. The chip routes to its pins on Metal2 to Metal5 from the four edges and feeds its supply from TopMetal2. This note lists what the chip must provide and what it can rely on. Port behaviour is in doc/interface.rst and the block's internal budgets are in doc/plan.rst.

Views
-----

``make handoff`` writes the views of the signed-off layout into ``build/handoff/``:

====================================  ==============================================================
view                                  content
====================================  ==============================================================
``channelizer.gds``                   layout, standard cells and SRAMs merged
``channelizer.lef``                   abstract with signal pins on Metal3 and Metal4 and TopMetal1
                                      supply pins
``channelizer_<corner>.lib``          timing views at slow_1p08V_125C, typ_1p20V_25C and
                                      fast_1p32V_m40C
``channelizer.v``                     final netlist with the scan chains
``channelizer_<corner>.spef``         parasitics of the final layout at each corner
``channelizer.sdc``                   functional constraints as signed off
``channelizer_shift.sdc``             scan shift constraints as signed off
====================================  ==============================================================

The constraints load the sign-off tool's port-budget helper (``/opt/signoff/sdc.tcl``), so the integrator needs it too, or must replace ``at_mean_arrival`` by the clock and reference pin it stands for. The platform's extraction rules have one model, so the three SPEF files hold the same values. The sign-off tool scales the capacitance by 1.12 at slow and 0.88 at fast.

Each timing view is written in a session with one corner loaded, from constraints without the driving cells of the port budgets, so that the fast view carries fast delays and the clock port's driver is not counted twice.

Pins
----

==========  ======  ==========================================================
edge        pins    signals
==========  ======  ==========================================================
west        25      ``s_valid``, ``s_data_i``, ``s_data_q``
east        32      ``m_*``
north       83      ``pclk``, ``presetn`` and the APB3 signals
south       20      ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
==========  ======  ==========================================================

Every input drives a single buffer near its pin and every output comes from a buffer driven by a flip-flop, except the scan outputs, which come from the last flip-flop of each chain.

Timing at the boundary
----------------------

The block is closed against the budgets below, counted from the mean clock arrival at its registers, with 5% derates and the uncertainties of the specification. The chip must meet the other side of each budget.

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

``clk`` and ``pclk`` are asynchronous and need no skew balancing between them. ``clk`` runs at 8.85 ns (113 MHz) on Rev A and 8.51 ns (117.5 MHz) on Rev B. In scan shift both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and released asynchronously, because each is synchronized inside the block. Either may be used alone. In test mode (``scan_mode`` = 1) the synchronizers are bypassed and the reset pins reach the flip-flops directly, so the tester must hold both high while it shifts.

Power
-----

The block has two supply nets, VDD (1.2 V) and VSS. Its supply pins are the TopMetal1 straps, which run north to south over the whole core. The SRAM array supply is joined to VDD inside the block.

The chip feeds the block from TopMetal2 straps running east to west across it, with a via array at every crossing of a TopMetal2 strap and a TopMetal1 strap of the same net. The sign-off IR-drop figure takes those crossings as its feed points, for chip straps of each net every 150 um, the first VDD strap 50 um above the core's south edge and each VSS strap half a pitch above a VDD strap (``scripts/feed_points.py`` lists the points: 243 on VDD and 252 on VSS). The block's TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um, VDD and VSS alternating. The static drop inside the block is at most 3% per rail from those points, and sign-off measured 0.104% (1.25 mV at 98.4 mW, run R13). A chip with sparser TopMetal2 straps must feed at least one point of each net every 150 um along each TopMetal1 strap, or repeat the check with its own points. Drops in the chip grid add to it, so the chip's own budget must leave room for the block's.

Test
----

Eight scan chains run between ``scan_in[i]`` and ``scan_out[i]``. Chains 0 to 6 are on ``clk`` and chain 7 is on ``pclk``. The flip-flops behind the clock gates are clocked in shift mode because ``scan_en`` also drives the gates' test enable. The SRAMs are not scanned and their BIST inputs are tied off inside the block.
