R10 and R11: column-edge strips and the last hold miss
======================================================

Holding ``scan_mode`` at 0 in the flow's constraints took the reset bypass out of the
functional repair, which had spent about 1,700 buffers on a path that only shift mode
times. The new netlist of the same RTL then overflowed global routing by 4 tracks, and the
route gate stopped the flow before detailed routing::

    Route gate: overflow 4, setup WNS 0.663 ns
    comment: capacity:20 usage:21 congestion:1
    bbox = (705.6000, 763.2000) - (712.8000, 770.4000) on Layer -

Every overflowing gcell lay within 30 um of the inner edge of the west column, between
the mouth of the OVB channel and the south-east corner of FD1. The stage-1 feedback of the
forward transform and the overlap buffer's read data run from the channel along that edge,
where the macros leave only Metal5 above them. We hold a 30 um strip beside the inner edge
of each column to half density. The first try left one track of overflow at the south-west
corner of the east column, so the strips now reach one strip width below each column.

==============================  ========  ===========  =================
run                             overflow  WNS 8.85 ns  hold, slow / fast
==============================  ========  ===========  =================
no strips                       4         (stopped)
strips along the columns        1         (stopped)
strips past the column corners  0         +1.153       -0.039 / -0.006
the same, hold margin 0.2 ns    0         +1.134       -0.019 / +0.001
==============================  ========  ===========  =================

The whole sign-off's timing, power and IR checks on R10 (``--only slack, clocks,
electrical, parasitics, power, ir, placement, macros``) passed except hold::

    fail hold/func/slow_1p08V_125C: -0.015063 ns (at least 0),
      u_inverse_engine.write_data0[30]$_DFF_PP0_/Q to u_inverse_engine.u_iw0.u_macro/B_DIN[30];
      1 of 19841 endpoints miss
    figures: setup_slack_ns=1.0766 power_mw=98.07 ir_drop_pct 0.095

IW0 and IW1 sit behind the inverse engine's clock gate and lead the registers by only 0.11
ns at fast, so their data inputs keep the least hold margin. The global-route estimate put
this input at +0.100 ns after repair, and extraction took 0.11 ns off it. R11 raised the
hold margin of the flow's repair to 0.2 ns: that inserted 7,074 hold buffers (5% more cell
area) and still left the input at 0 ns, since the repair's estimate, not its margin, was
wrong on this net. We took the margin back to 0.1 ns and fix the one input by an ECO
stage on the routed database instead.
