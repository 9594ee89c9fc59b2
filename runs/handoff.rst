Hand-off views of both revisions
================================

``make handoff`` now builds the views of Rev A (variant ``base_eco``, 8.85 ns) and Rev B (``base_revb``, 8.51 ns) into ``build/handoff/reva`` and ``build/handoff/revb``, each with its checks and logs in ``checks/``. Rev B's folder also holds its change list and touched counts, and the target stops when either file is missing. The figures below are from the layouts of R14 and R15. The clean-checkout ``make signoff`` of 8035c1e built the same layouts, and its hand-off check reports were the same to the last digit.

Plain constraints
-----------------

The committed constraints source the sign-off tool's port-budget helper, which an integrator does not have. ``scripts/handoff_sdc.tcl`` runs each mode's SDC on the routed layout, with the tree built and the clocks propagated, and writes every command out with its worked-out arguments. The helper's result becomes a literal ``-clock`` and ``-reference_pin`` on each port delay, and the period is written as a number (8.51 ns in Rev B's functional copy). Apart from the period and the values derived from it, the two revisions' SDC files are the same.

``scripts/check_handoff_sdc.py`` reads each copy in OpenSTA with the hand-off netlist, the SPEF and the kit's Liberty, at slow and at fast. It fails on any object not found, on any unconstrained endpoint by ``check_setup``, on a ``source`` or an environment read, and when the worst slack differs from the flow's by more than 10 ps:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev A       +0.4217 (flow 0.4214)  +0.0787 (flow 0.0788)  15.7187 (flow 15.7233)
Rev B       +0.1187 (flow 0.1182)  +0.0787 (flow 0.0788)  15.7187 (flow 15.7233)
==========  =====================  =====================  =====================

The 4.6 ps in shift mode lies between the two timers, not between the SDC copies. OpenSTA takes a worse slew behind the reset multiplexer that ``scan_mode`` holds, and the plain shift SDC read back in the flow's timer gave the flow's figure exactly.

The netlist of the flow leaves out the seven antenna diodes, but the SPEF names their pins, which gave 43 objects not found. The hand-off netlist is therefore written from the routed database with only the fillers left out.

Timing views against the layout
-------------------------------

``scripts/check_handoff_arcs.py`` times each Liberty view on its own in OpenSTA, with the same clocks, derates and loads, and compares it with flat timing of the layout under the same SDC, at each of the three corners and on every port: 164 setup, 160 hold and 146 late and 146 early clock-to-output arcs. A view may be at most 5 ps optimistic and 50 ps pessimistic. Both revisions passed at all corners. The worst optimistic difference was 0.78 ps. The worst pessimistic ones were 3.75 ps for setup, 2.46 ps for clock-to-output and 9.33 ps for hold (``psel`` at typical). Six reset paths that ``set_max_delay`` bounds to pins without a clock check, and the views' hold arcs from ``scan_en`` into ``pclk``, are not compared and are listed in the report. The views keep those hold arcs because the timing model leaves out exceptions given with ``-to``.

The tolerances of 10 ps and 50 ps were set after the first runs. On a trial layout the views' hold arcs on the APB inputs were up to 40 ps pessimistic against OpenSTA, from the two timers' early delays through AOI cells. The 5 ps optimistic limit was set before any data.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed with exit 1:

- ``check_handoff.py`` on a LEF with ``s_valid`` moved to the east edge: ``fault: LEF pin s_valid on edge east, expected west``, and the pin count of both edges. On a typical view without ``m_first``: ``fault: channelizer_typ_1p20V_25C.lib lacks ports ['m_first']``.
- ``check_handoff_sdc.py`` on an SDC that names a port ``m_readyy``: ``unmatched object while reading (sdc): Warning 366: channelizer_func.sdc line 38, port 'm_readyy' not found``, at slow and at fast. On the committed ``func.sdc`` as the copy: ``line 44 is not plain SDC: source /opt/signoff/sdc.tcl``. With the input delay of ``m_ready`` removed: ``There is 1 input port missing set_input_delay``, and a setup slack of 3.4330 ns against the flow's 3.1003 ns for that path.
- ``check_handoff_arcs.py`` with the fast view passed off as the slow one: 611 faults, such as ``early m_data_i[0] fall for clk: view 0.9608 ns, flat 2.2921 ns``.
- ``make handoff-revb`` without the change list stops with no rule for ``6_revb_changes.txt``.

Not checked: the GDS beyond its copy, and LVS of the hand-off netlist with its antenna diodes. The three SPEF files hold the same values, because the kit's extraction rules have one model, and the sign-off scales them itself.

Release 1.1
-----------

``make handoff`` now writes Rev A1 and Rev B1 too, each with its change list and touched counts (``release_1.1_changes.txt``, ``release_1.1_touched.txt``). In the clean-checkout ``make signoff`` of 60237fe both passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev A1      +0.4217 (flow 0.4214)  +0.0787 (flow 0.0788)  15.4123 (flow 15.4162)
Rev B1      +0.1187 (flow 0.1182)  +0.0787 (flow 0.0788)  15.4231 (flow 15.4270)
==========  =====================  =====================  =====================

The timing views of both were at most 0.78 ps optimistic against flat timing of the layout, and at most 3.76 ps (setup), 2.47 ps (clock-to-output) and 7.59 ps (hold, ``psel`` at typical) pessimistic. The worst shift-mode setup slack is 0.3 ns lower than in Rev A and Rev B (the path was not traced), with more than 15 ns left at 40 ns.

Release 1.2
-----------

``make handoff`` now writes Rev B2 and Rev B3 too. Rev B2 carries its change list against Rev B1 and its spare groups (``release_1.2_changes.txt``, ``release_1.2_touched.txt``, ``spares.rpt``), and Rev B3 its change list against Rev B2 with the layers of each rerouted net and the spares used and left (``spares.txt``). In the clean-checkout ``make signoff`` of bc6608d both passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev B2      +0.1146 (flow 0.1140)  +0.0787 (flow 0.0788)  15.4224 (flow 15.4263)
Rev B3      +0.1146 (flow 0.1140)  +0.0787 (flow 0.0788)  15.4204 (flow 15.4242)
==========  =====================  =====================  =====================

The timing views of both were at most 0.78 ps optimistic against flat timing of the layout, and at most 6.87 ps (Rev B2) and 7.18 ps (Rev B3, hold of ``psel`` at typical) pessimistic. The four hand-offs of releases 1.0 and 1.1 passed again in the same run.

Release 2.0
-----------

``make handoff`` now writes seven folders. Rev C's (``build/handoff/revc``, from ``base_revc_eco`` at 8.51 ns) carries its spare report (``spares.rpt``), and its LEF abstract has Rev C's outline, pins and 27 VSS and 26 VDD straps. In the clean-checkout ``make signoff`` of 0d8fe13 it passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev C       +0.3425 (flow 0.3422)  +0.0369 (flow 0.0369)  14.5896 (flow 14.5943)
==========  =====================  =====================  =====================

Rev C's timing views were at most 0.78 ps optimistic against flat timing of the layout, and at most 15.96 ps pessimistic (hold of ``m_ready`` at slow). The six hand-offs of releases 1.0 to 1.2 passed again in the same run.

Release 2.1
-----------

``make handoff`` now writes eight folders. Rev D's (``build/handoff/revd``, from ``base_revd_eco`` at 8.00 ns) carries its spare report (``spares.rpt``), and its LEF abstract has Rev C's outline, pins and 27 VSS and 26 VDD straps. Each timing view is written in a session with that corner alone, so the fast view carries fast delays (``clk`` to ``m_valid`` 0.89 ns at fast against 2.05 ns at slow). In the clean-checkout ``make signoff`` of cf6449d it passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev D       +0.5304 (flow 0.5293)  +0.0709 (flow 0.0710)  16.5139 (flow 16.5192)
==========  =====================  =====================  =====================

Rev D's timing views were at most 0.92 ps optimistic against flat timing of the layout, and at most 7.58 (hold of ``pwdata[13]`` at slow) ps pessimistic. The seven hand-offs of releases 1.0 to 2.0 passed again in the same run.

Release 2.2
-----------

``make handoff`` now writes nine folders. Rev E's (``build/handoff/reve``, from ``base_reve_eco`` at 8.00 ns) carries its spare report (``3_spares.rpt``), and its LEF abstract has Rev C's outline and 160 signal pins (west 25, east 32, north 83, south 20) with 26 VDD and 27 VSS straps on TopMetal1, and antenna values on its pins. Each timing view is written in a session with that corner alone (``clk`` to ``m_valid`` 2.04 ns at slow, 1.31 ns at typical, 0.89 ns at fast). In the clean-checkout ``make signoff`` of e56659b it passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev E       +0.1551 (flow 0.1545)  +0.0577 (flow 0.0578)  16.7553 (flow 16.7557)
==========  =====================  =====================  =====================

Rev E's timing views were at most 0.99 ps optimistic against flat timing of the layout (hold of ``s_data_q[0]`` at typical), and at most 7.15 ps pessimistic (setup of ``penable`` at slow). The eight hand-offs of releases 1.0 to 2.1 passed again in the same run.

Release 2.3
-----------

``make handoff`` now writes ten folders. Rev E1's (``build/handoff/reve1``, from ``base_reve1`` at 8.00 ns) carries its change list against Rev E (``release_2.3_changes.txt``, ``release_2.3_touched.txt``) and Rev E's spare report, and its LEF abstract has Rev E's outline and 160 signal pins (west 25, east 32, north 83, south 20). In the clean-checkout ``make signoff`` of 29f2284 it passed every hand-off check with the same tolerances:

==========  =====================  =====================  =====================
revision    setup, slow            hold, fast             shift setup, slow
==========  =====================  =====================  =====================
Rev E1      +0.1551 (flow 0.1545)  +0.0577 (flow 0.0578)  16.7558 (flow 16.7561)
==========  =====================  =====================  =====================

Rev E1's timing views were at most 0.98 ps optimistic against flat timing of the layout (hold of ``s_data_q[0]`` at typical), and at most 6.72 ps pessimistic (hold of ``pwdata[7]`` at slow). The nine hand-offs of releases 1.0 to 2.2 passed again in the same run.

Release 2.4
-----------

``make handoff`` writes the ten folders from the layouts of release 2.4 (R22): Rev A from ``base_reva_bridge``, Rev C, Rev D, Rev E and Rev E1 from their ``_bridge`` variants, and the others from the variants that follow the mended Rev A. Each folder of a bridge ECO also carries ``release_2.4_changes.txt`` and ``release_2.4_touched.txt`` against the revision's earlier layout. The run took 70 minutes beside the sign-offs, and every check passed: the plain SDC against the flow (functional mode within 1.1 ps, shift mode within 6.0 ps), and the timing views against flat timing of the layout at the three corners.

==========  =======================  =======================  =======================  ========  ========
revision    setup, slow              hold, fast               shift setup, slow        opt. ps   pess. ps
==========  =======================  =======================  =======================  ========  ========
Rev A       +0.4217 (flow 0.4214)    +0.0787 (flow 0.0788)    15.7163 (flow 15.7214)   0.78      6.48
Rev B       +0.1187 (flow 0.1182)    +0.0787 (flow 0.0788)    15.7163 (flow 15.7214)   0.78      6.48
Rev A1      +0.4217 (flow 0.4214)    +0.0787 (flow 0.0788)    15.4031 (flow 15.4077)   0.78      6.59
Rev B1      +0.1187 (flow 0.1182)    +0.0787 (flow 0.0788)    15.3963 (flow 15.4010)   0.78      6.68
Rev B2      +0.1145 (flow 0.1140)    +0.0787 (flow 0.0788)    15.3955 (flow 15.4002)   0.78      6.68
Rev B3      +0.1145 (flow 0.1140)    +0.0787 (flow 0.0788)    15.3953 (flow 15.4000)   0.78      7.69
Rev C       +0.3425 (flow 0.3422)    +0.0369 (flow 0.0369)    14.5789 (flow 14.5847)   0.78      15.96
Rev D       +0.5305 (flow 0.5294)    +0.0709 (flow 0.0710)    16.5198 (flow 16.5258)   0.92      7.02
Rev E       +0.1551 (flow 0.1545)    +0.0577 (flow 0.0578)    16.7588 (flow 16.7596)   0.98      5.98
Rev E1      +0.1551 (flow 0.1545)    +0.0577 (flow 0.0578)    16.7558 (flow 16.7561)   0.98      6.13
==========  =======================  =======================  =======================  ========  ========

The setup and hold figures are the plain SDC's in OpenSTA against the flow's timer. The last two columns are the worst optimistic and pessimistic difference of a view against flat timing, at any corner and arc (limits 5 and 50 ps). Rev C's 15.96 ps is the hold of ``m_ready`` at slow, as in release 2.0.


Release 2.5
-----------

``make handoff`` writes the ten folders from the layouts of release 2.5 (R23), from the same variants as in release 2.4, whose bridge ECO folders now carry ``release_2.5_changes.txt`` and ``release_2.5_touched.txt``. The run took 69 minutes beside the sign-offs, on the layouts built from c934a5b, and every check passed: the plain SDC against the flow (functional mode within 1.1 ps, shift mode within 6.9 ps), and the timing views against flat timing of the layout at the three corners.

==========  =======================  =======================  =======================  ========  ========
revision    setup, slow              hold, fast               shift setup, slow        opt. ps   pess. ps
==========  =======================  =======================  =======================  ========  ========
Rev A       +0.4217 (flow 0.4214)    +0.0787 (flow 0.0788)    15.7175 (flow 15.7227)   0.78      7.12
Rev B       +0.1187 (flow 0.1182)    +0.0787 (flow 0.0788)    15.7175 (flow 15.7227)   0.78      7.12
Rev A1      +0.4217 (flow 0.4214)    +0.0787 (flow 0.0788)    15.5793 (flow 15.5841)   0.78      6.92
Rev B1      +0.1187 (flow 0.1182)    +0.0787 (flow 0.0788)    15.5753 (flow 15.5798)   0.78      6.98
Rev B2      +0.1146 (flow 0.1140)    +0.0787 (flow 0.0788)    15.5742 (flow 15.5787)   0.78      6.98
Rev B3      +0.1146 (flow 0.1140)    +0.0787 (flow 0.0788)    15.5722 (flow 15.5769)   0.78      7.14
Rev C       +0.3425 (flow 0.3422)    +0.0369 (flow 0.0369)    14.5585 (flow 14.5641)   0.78      15.96
Rev D       +0.5304 (flow 0.5293)    +0.0709 (flow 0.0710)    16.5176 (flow 16.5245)   0.92      7.37
Rev E       +0.1551 (flow 0.1545)    +0.0577 (flow 0.0578)    16.7587 (flow 16.7594)   0.98      6.53
Rev E1      +0.1551 (flow 0.1545)    +0.0577 (flow 0.0578)    16.7557 (flow 16.7561)   0.98      6.10
==========  =======================  =======================  =======================  ========  ========

The columns are those of release 2.4. Rev C's 15.96 ps is still the hold of ``m_ready`` at slow.
