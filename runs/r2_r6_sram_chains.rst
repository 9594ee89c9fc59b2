R2 to R6: SRAM clock chains
===========================

The SRAMs are to be clocked 0.6 ns ahead of the register leaves at slow. The tree
builder gives no such offset, so the tree hook picks a net of the finished tree and runs
a chain of buffers from it to the SRAM clock pins. These runs settled the cells of the
chain, its spans, how a chain is chosen, and which SRAMs share one. Each started from
R1's placement in a variant of its own and stopped after the tree or the global route.

Before the flow runs, a scratch session hung each SRAM on a tree net directly, through
one buffer placed beside the SRAM. The nets early enough to give the lead lie 500 to
800 um from the SRAMs, and the long wire on the tree net made every register behind it
later. Behind the clock gate, whose output is weak, the gated registers moved by
0.36 ns. That is why a chain starts with a small buffer at the tree net's own pin.

Runs
----

Leads are at slow, slews at the SRAM clock pins at typical.

===  ======================================  ===========  ==========  ============
run  chain                                   leads, ns    gated, ns   worst slew
===  ======================================  ===========  ==========  ============
R1   buf_4 first, buf_16 on, spans to 600    0.43..0.62   0.30        0.144 IW0
R2   buf_16 first                            0.32..0.70   0.28        0.438 FD0
R3   buf_8 first, rounds                     0.53..0.69   0.36        0.300 OVB
R4   spans of 400 um                         0.59..0.71   0.16        0.250 IW1
R5   last buffer at the pins                 0.50..0.70   0.07        0.065
R6   chains shared in a channel              0.44..0.63   0.07        (not run)
R7   measured trials, spans of 600 um        0.59..0.67   0.25        0.066
===  ======================================  ===========  ==========  ============

Findings
--------

- A buf_16 at the tree net (R2) loads the tree too much: the mean register arrival rose
  by 0.07 ns, the leads scattered, and the setup WNS at 8.51 ns fell to +0.09 ns. A
  buf_8 (R3) costs 0.05 ns of register arrival and was kept.
- The slew at the SRAM pins comes from the last span, not from the buffer sizes. With
  the first buffer driving the whole wire (R3, R4) it reached 0.25 to 0.30 ns at typical.
  From R5 on, every chain ends in a buf_16 in front of the pins, and the worst clock-pin
  slew is a register's again (0.066 ns).
- With the last buffer fixed, longer spans cost nothing at the pins, and 600 um spans
  save a buffer on the far SRAMs, which is lead.
- Foretelling a chain's delay from a delay per buffer misled the choice: the gated pair
  came out at 0.07 ns in R5 and R6, although a chain from the gate's output gives 0.25
  ns. From R7 on, a chain off its lead by more than 0.05 ns is built from the three best
  ranked nets in turn, each is measured, and the nearest stays.
- SRAMs whose pins face one channel (OVB and FD0, BS0 and BS1, BS2 and BS3, IW0 and IW1)
  share a chain, which halves the loads on the tree. FD1 has a chain of its own.

The SRAMs behind the inverse engine's clock gate cannot reach the planned lead: the
gate's output arrives 0.84 ns after the root and the registers 1.54 ns after it, and a
chain takes at least 0.4 ns. The clock report holds them to 0.2 to 0.8 ns, against 0.4
to 0.8 ns for the others. Their read paths have 1.85 ns to spare at 8.51 ns, and hold
repair covers their inputs.

Not checked
-----------

The variants were not routed. R6 was superseded before its stage reports ran, so its row
in the run table has only its leads.
