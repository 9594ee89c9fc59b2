R12: hold ECO on the routed layout
==================================

R12 rebuilt R10 from global routing with the hold margin back at 0.1 ns, and gave the same
figures. The one hold miss of R10 (IW0 ``B_DIN[30]``) was then mended by the ECO stage
(``make eco-hold``, ``flow/eco_hold.tcl``) on the routed database, with no other cell
moved. The stage times the routed layout with its extracted parasitics, puts a delay cell
in front of every hold endpoint under 0.03 ns at either corner, legalizes only the new
cells, reroutes the touched nets and lets the flow write the final files and the GDS.

Its change list::

    # added cell, master, location in um, load pin
    eco_hold_015127  sg13g2_dlygate4sd1_1    2054.880   495.180  u_inverse_engine.u_iw0.u_macro/B_DIN[30]
    # cells moved: 0

=====================  ===========  ===========
figure                 R12          R12 with ECO
=====================  ===========  ===========
setup WNS at 8.85 ns   +1.153       +1.153
hold WNS, slow         -0.039       +0.106
hold WNS, fast         -0.006       +0.047
standard-cell area     1,140,760    1,140,775
router DRC             0            0
=====================  ===========  ===========

Sign-off's slack, routing, antenna and placement checks on the ECO layout passed (slack
39 of 39: setup +1.077 ns, hold +0.158 ns at slow and +0.047 ns at fast). The worst hold
is now IW1 ``B_DIN[11]`` at fast. DRC, LVS, clocks, power and IR drop were not part of
that run; the whole sign-off of the clean checkout covers them.
