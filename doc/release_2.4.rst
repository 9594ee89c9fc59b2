Release 2.4
===========

Release 2.4 re-issues all ten revisions with a register bridge under which no fall of ``presetn`` makes the core perform an access that the APB master did not issue, whether or not ``presetn`` also clears the master at once. Up to release 2.3 the request and the held address, data and direction loaded at the same edge, on a decode that such a master's ``psel`` changes in the last nanosecond before that edge, and on Rev A to Rev E also on a decode that ``presetn`` cleared at once. The held words now follow the bus while the bridge is idle, and the request rises no earlier than one ``pclk`` edge after the take, only while the master presents the access phase, which costs one ``pclk`` cycle per transfer after an idle cycle. Every revision keeps its ports, registers, ``ID``, clock, outline, pins, grid and macros. The chip no longer needs to drive ``presetn`` in any particular way.

Contents
--------

- The fifth patch, ``eco/apb_request.patch``, applied after the fourth, and a copy of each released design with both (``make r24-sources``, ``eco/design_2.4_1.0.json`` to ``eco/design_2.4_2.2.json``), which every sign-off configuration reads.
- The bridge's reset check with a master that ``presetn`` clears at once, judged by what a split load can lead to (``make apb-reset-check``): release 2.4's bridge must pass, and release 2.3's and 2.2's must fail.
- The layouts, each by release 1.1's functional ECO with the reference netlist synthesized as the layout's own: Rev A, Rev C, Rev D and Rev E from the layouts of their releases, Rev E1 from release 2.3's (``make reva``, ``revc``, ``revd``, ``reve``, ``reve1``), and Rev B, Rev A1, Rev B1, Rev B2 and Rev B3 made again from the mended Rev A by their own steps. The ECO scripts name a second ECO's cells apart from the first's.
- The interface note's transfer lengths and edges after either reset as the mended bridge has them, without the conditions on ``presetn``, and the integration notes' release 2.4 entry.
- The ten hand-off folders, each with its change list where a bridge ECO made it.

Sign-off
--------

Each revision was signed off by one whole run of ``signoff run``, one at a time, on the layouts built from 8f4dfba in one build folder (run R22). Setup is at slow, hold at fast, power on the workload run at the revision's clock, mutants over all modules and in control.

========  ======================  ========  ================  ========  ========  ========  ==================
revision  verdict                 clock     setup, hold fast  power     IR drop   placed    mutants, control
========  ======================  ========  ================  ========  ========  ========  ==================
Rev A     SIGNOFF PASS            8.85      +0.382, +0.071    98.2 mW   0.094%    66,536    27/30, 19/20
Rev B     SIGNOFF PASS            8.51      +0.042, +0.071    102.1 mW  0.098%    66,536    27/30, 19/20
Rev A1    SIGNOFF FAIL (bench)    8.85      +0.382, +0.071    98.3 mW   0.094%    66,724    not drawn
Rev B1    SIGNOFF FAIL (bench)    8.51      +0.042, +0.071    102.2 mW  0.098%    66,724    not drawn
Rev B2    SIGNOFF FAIL (bench)    8.51      +0.037, +0.071    102.2 mW  0.098%    69,080    not drawn
Rev B3    SIGNOFF PASS            8.51      +0.037, +0.071    102.2 mW  0.098%    69,080    27/30, 19/20
Rev C     SIGNOFF PASS            8.51      +0.310, +0.040    101.8 mW  0.108%    66,494    27/30, 19/20
Rev D     SIGNOFF PASS            8.00      +0.471, +0.074    109.1 mW  0.122%    66,460    27/30, 19/20
Rev E     SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,792    27/30, 19/20
Rev E1    SIGNOFF PASS            8.00      +0.053, +0.070    91.4 mW   0.099%    64,813    27/30, 19/20
========  ======================  ========  ================  ========  ========  ========  ==================

Rev A1, Rev B1 and Rev B2 fail only on the back-pressure run of release 1.1's locked testbench, in the bench, the gate-level runs, and the coverage and mutant checks, which need every run to pass. Their other 26 checks pass, the frozen check and timing included. The project's own checks passed on all ten revisions, but the unit checks of the release 1.1 design fail the same run (12 of 13). CI passed on 337b438 in 23.4 minutes. Records: runs/r22_release_2.4.rst, runs/interface_bounds.rst ("Release 2.4's bridge"), runs/handoff.rst, runs/mutants.rst, doc/design_review.rst ("Release 2.4 review").

What the chip must do
---------------------

- Nothing about ``presetn``: it may fall at any time, and the APB master may be reset by it with its outputs cleared at once.
- Allow one ``pclk`` cycle more per APB transfer after an idle cycle (doc/interface.rst, "APB transfers").
- Time the chip again with the revision's new views, and record which release it carries, since ``ID`` is unchanged.

Known limits
------------

- Rev A1, Rev B1 and Rev B2 are not signed off in release 2.4 (review finding L2, ``signoff/pending``): the locked limits say that release 1.1's testbench passes a bridge that raises the request an edge later, and it does not.
- A master that ``presetn`` does not reset, and that goes on presenting a transfer whose ``pready`` the reset cleared, has it performed a second time (L3).
- No release run and no clean-checkout ``make signoff`` were run for release 2.4.
- The items of release 2.3 stand: setup +0.053 ns at 8.00 ns on Rev E and Rev E1, the region under IW1 686 um² over its routed budget, no metal fill in the block, the kit's extra decks not run, the cell count over the planned 32,000, the testbench's weaknesses, and Rev B2 and Rev B3 5 ps behind Rev B1.
