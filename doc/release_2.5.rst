Release 2.5
===========

Release 2.5 re-issues all ten revisions with a register bridge that answers every APB transfer after a core reset as the interface note says. On release 2.4's bridge a core reset of a few nanoseconds, seen at the edge that takes a transfer or between the take and the request, could be over before the request rose while the request was still held clear by it, and the transfer then never got ``pready``. The sixth RTL patch marks a core reset seen while a transfer is taken or active, keeps the mark until the transfer ends, launches no marked transfer and ends it with ``pslverr``. Transfer lengths and edges are those of release 2.4. Every revision keeps its ports, registers, ``ID``, clock, outline, pins, grid and macros.

Release 1.1's and 1.2's testbench patches come from the locked limits again: their same-edge trial counts its stalls as one run that ends at the target edge, so Rev A1, Rev B1 and Rev B2 pass their testbench on the bridge that raises its request an edge after the take.

Contents
--------

- The sixth patch, ``eco/apb_core_reset.patch``, applied after the fourth and fifth, and a copy of each released design with all three (``make r25-sources``, ``eco/design_2.5_1.0.json`` to ``eco/design_2.5_2.2.json``), which every sign-off configuration reads.
- The testbench patches of releases 1.1 and 1.2 (``eco/monitor.patch``, ``eco/stall_count.patch``), with testbench hunks changed and every RTL hunk as before.
- The bridge's reset check with core resets between back-to-back transfers at 8.85 and 8.51 ns (``make apb-reset-check``): release 2.5's bridge must pass, and the bridges of releases 2.4, 2.3 and 2.2 must fail.
- The layouts, each by release 1.1's functional ECO with the reference netlist synthesized as the layout's own: Rev A, Rev C, Rev D and Rev E from the layouts of their releases, Rev E1 from release 2.3's (``make reva``, ``revc``, ``revd``, ``reve``, ``reve1``), and Rev B, Rev A1, Rev B1, Rev B2 and Rev B3 made again from the mended Rev A by their own steps.
- The interface note's rule for a core reset at the take, and for an acknowledge that comes while ``presetn`` holds the transfer logic, and the integration notes' release 2.5 entry.
- The ten hand-off folders, each with its change list where a bridge ECO made it.

Sign-off
--------

Each revision was signed off by one whole run of ``signoff run``, one at a time, on the layouts built from c934a5b in one build folder, with the RTL of e6b1f2b (run R23). Setup is at slow, hold at fast, power on the workload run at the revision's clock, mutants over all modules and in control.

========  ======================  ========  ================  ========  ========  ========  ==================
revision  verdict                 clock     setup, hold fast  power     IR drop   placed    mutants, control
========  ======================  ========  ================  ========  ========  ========  ==================
Rev A     SIGNOFF PASS            8.85      +0.382, +0.071    98.2 mW   0.094%    66,543    27/30, 19/20
Rev B     SIGNOFF PASS            8.51      +0.042, +0.071    102.1 mW  0.098%    66,543    27/30, 19/20
Rev A1    SIGNOFF PASS            8.85      +0.382, +0.071    98.3 mW   0.094%    66,719    27/30, 19/20
Rev B1    SIGNOFF PASS            8.51      +0.042, +0.071    102.2 mW  0.098%    66,719    27/30, 19/20
Rev B2    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,056    27/30, 19/20
Rev B3    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,056    27/30, 19/20
Rev C     SIGNOFF PASS            8.51      +0.310, +0.040    101.8 mW  0.108%    66,498    27/30, 19/20
Rev D     SIGNOFF PASS            8.00      +0.471, +0.074    109.1 mW  0.122%    66,472    27/30, 19/20
Rev E     SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,803    27/30, 19/20
Rev E1    SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,830    27/30, 19/20
========  ======================  ========  ================  ========  ========  ========  ==================

The project's own checks passed on all ten revisions, the unit checks of the release 1.1 design included (13 of 13). CI passed on 60a5d04 in 19.1 minutes. Records: runs/r23_release_2.5.rst, runs/handoff.rst ("Release 2.5"), runs/mutants.rst, runs/synthesis.rst, doc/design_review.rst ("Release 2.5 review").

What the chip must do
---------------------

- Nothing more about either reset: both may fall at any time, and every APB transfer gets ``pready``.
- Time the chip again with the revision's new views, and record which release it carries, since ``ID`` is unchanged.

Known limits
------------

- An acknowledge that comes back while ``presetn`` holds the bridge's transfer logic is not seen, so a core reset after it ends the transfer with ``pslverr`` although the core performed it (review finding M2, stated in the interface note).
- With ``scan_mode`` high, a core reset between the take and the next edge can leave the request high until the next core reset (M3). APB transfers in scan mode are not functional use.
- A master that ``presetn`` does not reset, and that goes on presenting a transfer whose ``pready`` the reset cleared, has it performed a second time (L3).
- No release run and no clean-checkout ``make signoff`` were run for release 2.5.
- The items of release 2.3 stand: setup +0.053 ns at 8.00 ns on Rev E and Rev E1, the region under IW1 686 um² over its routed budget, no metal fill in the block, the kit's extra decks not run, the cell count over the planned 32,000, the testbench's weaknesses, and Rev B2 and Rev B3 5 ps behind Rev B1.
