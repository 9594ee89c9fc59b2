R18: Rev C, release 1.2's function in the smaller die
=====================================================

Rev C was laid out by ``make revc`` in the variant ``base_revc`` (the last setup and hold misses in ``base_revc_eco``), at 8.51 ns, eight threads. The outline was the same in every run: 346 rows by 4,119 sites, a core of 1977.12 um by 1307.88 um and a die of 2007.84 um by 1338.12 um (2,686,731 um\ :sup:`2`, ratio 1.5005), derived from the bound of 2,700,000 um\ :sup:`2`. A layout stage takes seconds to a minute here, so each idea was judged at global routing and only layouts with no overflow went on. The runs below are in order. C1 to C9 ran in ``base_revc`` on the release 1.2 netlist, C10 to C20 in a ``trial`` variant of the same flow, from C15 on with the Rev C netlist of ``tools/synth_area.tcl``, and ``make revc`` then built C19 and C20 again in ``base_revc``, byte for byte the same.

Runs that decided something
---------------------------

- **C1: first layout.** Rev A's floorplan rules on the new outline: 80 um channels, the column-edge strips of R10, the grid centred as the first version of ``flow/revc/pdn.tcl`` had it (27 VSS straps from 4.66 um), ``PLACE_DENSITY`` 0.70 (the placer raised it to 0.79, since the free area is smaller). 64.1% at the floorplan by the die-size estimate, 67.2% placed. The regions at placement confirmed the plan's budget table: forward stages under FD1 82.6%, north strip 72.0%, middle band 80.2% west and 75.3% east, under IW1 78.9%, the pin channels 10%. Global routing ended with no overflow in its last table, +0.770 ns of setup before power recovery and +0.217 ns after, and detailed routing took 10 s with no violation. It showed the die to be routable at these densities.
- **C2: grid centred in pairs.** With the VSS and VDD straps centred as pairs (26 of each, from 23.56 um), global routing ended 5 tracks over, all in the corner under the west end of IW1 (x 1281 to 1289 um, y 194 to 230 um). A VDD strap stood at x 1287 um, in the corridor beside the east column, and its via stacks to the rails block Metal2 to Metal5 at every row. The route gate stopped the run::

      Route gate: overflow 5, setup WNS 0.196 ns
      Error: detail_route.tcl, 4 global routes not fit for detailed routing: overflow '5', WNS 0.19643249511718747 ns

- **C3: straps clear of the corridors.** The grid offset now keeps every strap as far as the pitch allows from both macro halos, 15.9 um, from 4.48 um. 3 tracks over, still in the same corner.
- **C4: a turn strip under each column.** A half-density strip 30 um tall and 60 um long under the lowest macro of each column, from its inner edge, took cells out of the corner: 4 tracks over. The overflow is wire, not cells.
- **C5 and C6: Metal2 region adjustments.** A region adjustment of 0.35 on Metal2 in the corners moved the overflow to the west corridor (2 tracks); along the whole corridors it made 4 tracks, with the corner's capacity down from 17 to 13. The router's region adjustment cuts the capacity left by the layer's own adjustment further, so it cannot free tracks. Dropped.
- **C7: no buffers kept from timing-driven placement.** With ``GPL_KEEP_OVERFLOW = 0``, placement left none of its 6,500 trial buffers, but electrical repair after it inserted 6,091 buffers in 1,980 nets instead, for the 1,450 fanout violations of a netlist without buffers; setup at placement fell from +0.597 to +0.112 ns, the cell area at global routing rose by 4,800 um\ :sup:`2` and the overflow to 8 tracks. Dropped.
- **C8 and C9: Metal2 freed.** Rev A held back two thirds of Metal2 to shorten detailed routing, which here takes seconds. At an adjustment of 0.5 one track stayed over, beside FD0; at 0.4 none did. The C9 layout, after a delay-cell stage (flow +0.142 ns of setup), went through the whole sign-off: all checks passed but electrical::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_inverse_engine.u_iw1.u_macro/A_DOUT[10] 67.18 fF (at most 64)

  Setup was +0.059 ns, hold +0.074 ns, 102.08 mW, 69.8% by our definition (80.6% by the sign-off's). 202 of the 416 loaded SRAM read-data nets spanned more than 100 um, to buffers that timing-driven placement had put in the band, and sign-off extracted this one at 25% over the flow's limit of 54 fF (64 fF less the 15% margin).
- **C10: the floorplan bar seen to fail.** The floorplan check of the C9 floorplan, the first run of the Rev C bars::

      Utilization at floorplan 64.8 % (cells 1078245 um2, core 2585836 um2, macros 920783 um2), limit 64 % + 0 points
      FAIL utilization 64.8 % is over 64 % + 0 points

  The flow's floorplan step had sized cells up for setup before any placement (744 cells) on the netlist's synthesis buffers, which timing-driven placement then removes anyway. With ``REMOVE_ABC_BUFFERS = 1`` the floorplan only removes those buffers: 64.0% (1,065,029 um\ :sup:`2`), and setup at placement +0.275 ns.
- **C11: SRAM loads pulled to their pins.** Moving the 382 first loads of the SRAM outputs that lay more than 20 um from their pin into the channels made 22 tracks of overflow at the mouth of the BS2/BS3 channel (x 1296 to 1303 um). Dropped. The flow now holds the SRAM outputs to 45 fF instead (``flow/revc/pre_cts.tcl``), so that repair buffers such a net at the pin: 1 track over, in the IW1 corner again.
- **C13: channels sized by their nets.** Each channel gets Rev A's share of 1.25 horizontal tracks per net at its mouth (plan, "Floorplan"): 71, 77, 80 and 63 um. IW1 rose 20 um and the region under it grew from 146,195 to 162,144 um\ :sup:`2` of rows. No overflow, +0.120 ns at global routing.
- **C14 to C16: shared SRAM ties.** The floorplan gives each of the 2,300 tied SRAM pins a tie cell of its own (16,800 um\ :sup:`2`). Shared eight to a cell at the floorplan they gave 63.1%, but placement split them again (2,317 ties), and shared after detailed placement they were split again by the tree stage's repair (2,322). Under ``dont_touch`` they stayed shared (568 tie cells at the tree, spares' ties included), and the cell area at global routing fell by 15,300 um\ :sup:`2`, 0.9 points. C15 also took the Rev C netlist: 63.6% at the floorplan.
- **C17: the region under IW1 held to 70%.** A placement density limit of 70% over the region under IW1 made global placement diverge (setup -15.2 ns at placement, 21,170 tracks over at the first global route). Dropped.
- **C18 and C19: Metal2 over the whole core.** Region adjustments only cut (C5, C6), so Metal2's adjustment went to 0.3 over the whole core. Global routing ended with no overflow and +0.183 ns, detailed routing took 6 s with no violation, and the flow's final setup was +0.074 ns. The ECO stage (``make revc-eco``, the rounds of ``flow/revb_eco.tcl`` at 8.51 ns) sized up one cell and left +0.125 ns. The whole sign-off of this layout (``build/signoff/trial_revc2``) passed every check but the record, which needs a recorded run: setup +0.019 ns at 8.51 ns, hold +0.058 ns, 101.86 mW. The two endpoints under +0.1 ns were ``u_inverse_engine.u_multiplier1.im_cos_low[25]`` and ``[26]``, from ``mul1_im[0]``, which the ECO round had brought to +0.125 ns by the flow's extraction: sign-off read that path 0.106 ns worse than the flow, where R13 saw 0.08 ns.
- **C20: 0.2 ns in hand.** Repair and power recovery keep 0.2 ns (``SETUP_SLACK_MARGIN``, ``RECOVERY_MARGIN``) instead of 0.1 ns. Global routing ended with no overflow and +0.338 ns after recovery, the flow's final setup was +0.342 ns and hold +0.117 ns at slow and +0.037 ns at fast, so the ECO stage found nothing to mend. The cells grew by 800 um\ :sup:`2`, to 68.8% routed. This is Rev C.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                              C1          C9          C13         C16         C19         C20 (Rev C)
==================================  ==========  ==========  ==========  ==========  ==========  ==========
netlist                             release     release     release     Rev C       Rev C       Rev C
                                    1.2         1.2         1.2
channels (um)                       80          80          71 to 80    71 to 80    71 to 80    71 to 80
ours at the floorplan               64.1%       64.8%       64.0%       63.6%       63.6%       63.6%
ours placed                         67.2%       67.3%       67.3%                   66.8%       66.8%
overflow at global routing          0           0           0           1           0           0
setup at global routing             +0.217 ns   +0.184 ns   +0.120 ns   +0.186 ns   +0.183 ns   +0.338 ns
flow's final setup                              +0.142 ns                           +0.125 ns   +0.342 ns
ours routed                                     69.8%                               68.5%       68.8%
sign-off's figure                               80.6%                               79.7%
sign-off setup, hold                            +0.059,                             +0.019,
                                                +0.074 ns                           +0.058 ns
==================================  ==========  ==========  ==========  ==========  ==========  ==========

C16's overflow was in the west corner, C19 differs from it only in Metal2's adjustment, and C20 from C19 only in the margin. The placement and routed figures of C16 were not kept. C9 and C19 are after their ECO stage.

Rev C
-----

Rev C is C20. The whole sign-off of its layout in the development tree (``build/signoff/trial_revc3``) passed every check but the record, which only a recorded run can pass: setup +0.310 ns at 8.51 ns (worst endpoint ``u_fwd_fft.u_twiddle1.g_table.result[15]``; the multiplier path of C19 now has +0.324 ns), hold +0.040 ns, 101.92 mW on the workload. The clean-checkout ``make signoff`` rebuilt the same layout (README).

Cell area by unit, of the Rev C netlist with scan flip-flops counted (``make revc-area``, 1,059,245 um\ :sup:`2`)::

    unit                 cells  registers  area um2  share %  shared cells
    u_fwd_fft            23231       5127    498296     47.0             6
    u_inverse_engine     15569       1439    225771     21.3            97
    u_config_regs         4386       1192    102911      9.7           340
    u_output_formatter    2603        574     54604      5.2            20
    u_mask_lane0          2899        136     35586      3.4             9
    u_mask_lane1          2845        136     35103      3.3             0
    u_bin_crossbar        1280        368     31756      3.0            15

By region, placed and routed (cells by centre, fill left out):

=============================  ===========  ==================  ==================  ==============================
region                         rows um²     placed um²          routed um²          largest unit routed
=============================  ===========  ==================  ==================  ==============================
forward stages, under FD1      504,773      407,451 (80.7%)     419,667 (83.1%)     ``u_fwd_fft`` 412,803
west channel                   42,599       4,959 (11.6%)       3,632 (8.5%)        ``u_overlap_buffer`` 1,317
north strip                    126,526      87,969 (69.5%)      93,405 (73.8%)      ``u_config_regs`` 61,862
middle band, west              308,232      243,850 (79.1%)     253,183 (82.1%)     ``u_fwd_fft`` 110,043
middle band, east              305,884      225,069 (73.6%)     233,034 (76.2%)     ``u_inverse_engine`` 96,775
east channels                  127,589      13,797 (10.8%)      9,919 (7.8%)        ``u_bin_store`` 4,335
east column, under IW1         162,144      126,979 (78.3%)     130,519 (80.5%)     ``u_inverse_engine`` 126,150
=============================  ===========  ==================  ==================  ==============================

The regions stand above the plan's budget of 70%, by the margin that the plan foresaw: the levers recovered 0.74% in synthesis and 15,300 um\ :sup:`2` of ties, and power recovery sized cells down after global routing, but not the 11% that 70% everywhere would need. Global routing showed them routable, as the review allows. No third RTL patch was made: 58% of the cell area is flip-flops (5,127 in the forward transform, most of them the delay lines of stages 3 to 9), which the locked bench and the bit-exact ports leave in place, and the bars were met without it.

Of the routed cells, 53,380 are the netlist's, 8,532 setup and electrical repair (62,041 um\ :sup:`2`, 7,103 of them buffers that timing-driven placement kept), 1,455 clock buffers and 15 SRAM clock-lead buffers, 204 hold cells, 2,356 spares (21,374 um\ :sup:`2`) and 320 ties.

Utilization: 63.6% at the floorplan, 66.8% placed and 68.8% routed by our definition, against the bars of 64% and 70%. The floorplan and scan check passed at all three stages, with chains of 1,377 1,377 1,377 1,376 1,376 1,376 1,376 and 94 flip-flops.

The spare groups went in before the tree: 124 groups (103 in the grid, 21 over the control units: ``config_regs`` 8, ``carrier_scheduler`` 5, ``output_formatter`` 4, ``apb_bridge`` 4), 2,356 cells, 21,374 um\ :sup:`2`, and 23 tiles under the macro columns without rows. No tile lacked room, since the legalizer made it.

Clock tree at 6_final: register arrivals of ``clk`` 1.289 to 1.460 ns at slow (skew 0.171 ns), SRAM leads 0.52 to 0.60 ns on the ungated banks (window 0.4 to 0.8 ns) and 0.26 ns behind the inverse engine's gate (window 0.2 to 0.8 ns), largest clock-pin slew 0.059 ns at typical.

Pictures: ``doc/layout_revc.png`` (routed) and ``doc/congestion_revc.png`` (global routing), both written by ``make signoff``. The congestion picture is drawn from the route guides against the tracks that the grid, the macros and the routing adjustments leave (``scripts/congestion_map.py``); on C9 it matched the router's capacity on over 99% of the gcell edges and its demand at the edges that the router reported. The hottest gcells are the corridors beside FD0 and FD1 and beside IW1, where channel wires turn south to the logic under the columns. On Rev C 124 gcells stand exactly at capacity and 1.7% of the gcells are over 80%, the fullest around the south-west corner of IW1. The estimate marks one gcell over 100%, at the south-east corner of FD1 (4 vertical tracks against 3, where the gcell overlaps the macro), while the router's final table shows no overflow: the model leaves open some tracks at the SRAM ends that the router closes, and closes others.

Not run or not kept: the placement and routed figures of C2 to C8, C11, C12, C14, C15, C17 and C18, whose layouts were overwritten by the next run, and pictures of any layout but Rev C's.
