Channelizer interface
=====================

The channelizer takes complex samples on its west edge, splits the band into up to 32 carriers and sends each carrier's decimated samples out of its east edge. Software sets the carriers through an APB3 slave on the north edge. This note gives what is seen at the ports and registers, fully enough to build a testbench from. The arithmetic that fixes every output bit is given in the plan (doc/plan.rst, section "Arithmetic"), and the reference model in model/ follows it.

Ports
-----

============  ====  =====  ======  ===========================================
port          dir   width  clock   description
============  ====  =====  ======  ===========================================
clk           in    1              core clock, twice the sample rate
rst_n         in    1      async   core reset, active low
s_valid       in    1      clk     a sample is offered
s_data_i      in    12     clk     in-phase sample, two's complement
s_data_q      in    12     clk     quadrature sample, two's complement
m_valid       out   1      clk     an output sample is offered
m_ready       in    1      clk     the demodulator takes the sample
m_data_i      out   12     clk     in-phase output, two's complement
m_data_q      out   12     clk     quadrature output, two's complement
m_tag         out   5      clk     carrier number (table index)
m_first       out   1      clk     first sample of a carrier's block
pclk          in    1              APB clock, asynchronous to clk
presetn       in    1      async   APB reset, active low
psel          in    1      pclk    APB select
penable       in    1      pclk    APB enable
pwrite        in    1      pclk    APB direction, 1 for a write
paddr         in    12     pclk    byte address, bits 1:0 ignored
pwdata        in    32     pclk    write data
prdata        out   32     pclk    read data
pready        out   1      pclk    transfer complete
pslverr       out   1      pclk    transfer error
scan_mode     in    1      static  test mode, bypasses the reset synchronizers
scan_en       in    1      both    scan shift enable, also the clock gates' test enable
scan_in       in    8      clk     scan chain inputs (chain 7 on pclk)
scan_out      out   8      clk     scan chain outputs (chain 7 on pclk)
============  ====  =====  ======  ===========================================

In functional use ``scan_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is don't care.

The shortest ``clk`` period depends on the revision: 8.85 ns (113 MHz) for Rev A and Rev A1, 8.51 ns (117.5 MHz) for Rev B, B1, B2, B3 and Rev C, and 8.00 ns (125 MHz, a 62.5 MS/s converter) for Rev D and Rev E. The ports behave the same on every revision. doc/integration.rst lists each revision's timing views.

West port
---------

A sample is accepted at a rising edge of ``clk`` where ``s_valid`` is high and the core is out of reset. There is no back-pressure. The front-end delivers at most one sample every two cycles. A sample offered in the cycle right after an accepted sample is dropped, and the sticky bit ``STATUS.input_error`` is set. Gaps of any length are allowed.

Accepted samples are numbered j = 0, 1, 2, ... from the first one after the core reset. Block b holds samples 256b to 256b + 511, so consecutive blocks overlap by 256 samples. Block 0 is the first block whose 512 samples all arrived after the reset, and no sample or memory content from before a reset ever reaches a port.

East port
---------

The east port is a valid/ready stream. A sample is transferred at a rising edge of ``clk`` where ``m_valid`` and ``m_ready`` are both high. While ``m_valid`` is high and ``m_ready`` is low, ``m_data_i``, ``m_data_q``, ``m_tag`` and ``m_first`` hold their values. ``m_valid`` is low while the core is in reset.

For each block b, the carriers that are served send one output block each, in table order. A carrier of size N sends N/2 samples per block, and ``m_first`` is high on the first of them. The blocks of one carrier follow in block order, so each carrier's samples form a continuous stream at N/512 of the input sample rate, with the carrier's center at DC. Carrier blocks leave in the order in which their carriers were started: all of block b's before any of block b + 1's, and in table order within a block.

The inverse engine works on at most two carriers at a time and issues their passes on one datapath. When a pass of each can be issued in the same cycle, the pass of the carrier that was started first goes first. This order moves only the cycles in which samples leave, never their values or their order at the port, and the cycle of each transfer is not specified.

``m_ready`` may be low for up to 16 cycles in any 512 consecutive cycles without any loss. If it is held low longer, the carrier scheduler falls behind and blocks are skipped by the overrun rule below. Output data is never corrupted or reordered by back-pressure.

Carriers
--------

A carrier is set by one table entry: center bin k0, size N in {8, 16, 32, 64, 128} and profile number. Its bins are k0 - N/2 to k0 + N/2 - 1, modulo 512. The profile holds the passband half-width W and three transition coefficients H1, H2, H3. The real mask value for a bin at offset d = k - k0 (from -N/2 to N/2 - 1) is:

========================  =========
offset                    mask
========================  =========
abs(d) <= W               1
abs(d) = W + 1            H1
abs(d) = W + 2            H2
abs(d) = W + 3            H3
abs(d) > W + 3            0
========================  =========

The defaults of H1 to H3 are the K = 4 frequency-sampling prototype of "A Flexible FS-FBMC Receiver for Dynamic Access in the TVWS" (Berg, Doré, Noguet), section II: 0.971960, 1/sqrt(2) and 0.235147.

Once per block, the carrier scheduler walks the table from entry 0 to 31 and takes the enabled entries in order.

- **Snapshot.** The entry and its profile are copied into the carrier's working context when the scheduler starts the carrier. A register write takes effect at the next start of that carrier and never within a block.
- **Configuration error.** A carrier whose size code is not 0 to 4, or whose mask does not fit (W + 3 > N/2 - 1), is not started. ``STATUS.config_error`` is set and the walk goes on with the next entry.
- **Admission.** A carrier is started only if both of these hold:

  - The carriers already started for the block and this one add up to at most 200 points (sum of N). This keeps every block's work within one block, so that an overloaded block never delays the carriers of the next one.
  - Its first-pass bin reads end before the forward transform can start refilling the bank pair that holds the block. Let R be the cycle in which the last bin of block b is written to the bin store. The pair cannot be refilled before cycle R + 513. The carrier whose first bin read would be issued in cycle t is admitted if t + N/2 + 4 <= R + 512.

  If a carrier is not admitted, it and every later entry of the block are skipped, ``STATUS.overrun`` is set and ``OVERRUN_COUNT`` is incremented once for the block. Later entries are not examined, so they raise no configuration error. A skipped carrier sends nothing of that block. Carriers that were already started finish normally.
- **Guarantee.** Every block is served whole when its enabled carriers add up to at most 200 points and ``m_ready`` is low for no more than 16 cycles in any 512 consecutive cycles, whatever the load of the blocks before it. Above 200 points, carriers are served in table order while they fit in 200 points. After longer back-pressure the guarantee holds again for every block whose last sample arrives after the end of the last 512-cycle span that exceeded the allowance.

Within the back-pressure limit the deadline is never the binding rule, so the carriers served in an overloaded block are exactly the longest prefix of its valid enabled entries that fits in 200 points. Under longer back-pressure the deadline can cut a block shorter, and the served carriers are still a prefix of that block's valid enabled entries in table order.

Registers
---------

Byte addresses, 32-bit registers. Bits not listed read 0 and ignore writes.

==========  ==================  ====  ==========  =========================================
address     name                type  reset       description
==========  ==================  ====  ==========  =========================================
0x000       ID                  RO    0x43484E01  register map identifier; 0x43484E02 on
                                                  Rev B3 and every later revision (from
                                                  release 1.2 on)
0x004       STATUS              W1C   0           sticky event bits
0x008       OVERRUN_COUNT       RW    0           blocks with skipped carriers, bits 15:0
0x00C       BLOCK_COUNT         RO    0           blocks transformed since the core reset
0x010       STALL_MAX           RW    0           largest stall count of a window, bits 9:0
                                                  (from release 1.1 on); the window's stall
                                                  count ``STALL_COUNT``, bits 25:16, read
                                                  only (from release 1.2 on, Rev B3 and
                                                  every later revision)
0x100+4n    CARRIER[n]          RW    0           carrier table entry, n = 0 to 31
0x200+8p    PROFILE_A[p]        RW    see below   profile p, first word, p = 0 to 7
0x204+8p    PROFILE_B[p]        RW    see below   profile p, second word
==========  ==================  ====  ==========  =========================================

STATUS:

===  ============  ========================================================
bit  name          set by
===  ============  ========================================================
0    config_error  a carrier that was not started for its size or mask
1    overrun       a block whose remaining carriers were skipped
2    input_error   a sample dropped for arriving one cycle after another
3    stall_budget  the 17th stall cycle of one window (from release 1.1 on)
===  ============  ========================================================

Writing 1 to a bit clears it. If an event sets a bit in the same cycle as the write that clears it, the bit stays set.

OVERRUN_COUNT counts up by one for each block with skipped carriers and stops at 0xFFFF. A write of any value clears it. An overrun in the same cycle as the write is counted after the clear, so the register then reads 1.

BLOCK_COUNT counts the blocks whose 512 bins have been written to the bin store, and wraps at 2^32.

Back-pressure monitor (from release 1.1 on)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east port may hold ``m_ready`` low for up to 16 cycles in any 512 consecutive cycles without loss (see "Guarantee" above). Beyond that, carriers are skipped and ``STATUS.overrun`` shows the effect. The monitor shows the cause and its size, so that the demodulators' buffering can be set from measurement.

- A stall cycle is a rising edge of ``clk`` at which ``m_valid`` is high and ``m_ready`` is low.
- **Fixed delay.** A stall cycle at edge k is counted at edge k + 1: the window's stall count, ``STALL_MAX`` and ``STATUS.stall_budget`` change at that edge, never earlier or later. The rules below name the edge at which a stall is counted.
- **Window.** The window is the span between two consecutive increments of ``BLOCK_COUNT``, and its stall count restarts at 0 with each. A stall counted at the edge at which ``BLOCK_COUNT`` increments is the first stall of the new window. A window stretches for as long as no block completes, an input pause included.
- **STALL_MAX** (0x010, RW, bits 9:0) is the running maximum of the window's stall count since the core reset or the last write to it. At every edge at which the count rises above ``STALL_MAX``, ``STALL_MAX`` takes the count, so it already holds the stall that sets ``STATUS.stall_budget``. The count and ``STALL_MAX`` saturate at 1023.
- **Write.** A write of any value clears ``STALL_MAX`` and restarts the window's count; the written data is ignored. A stall counted at the edge of the write is counted after the clear, so the count and ``STALL_MAX`` then read 1.
- **STATUS.stall_budget** (bit 3, W1C) is set at the edge at which the 17th stall of a window is counted, also the 17th after a write to ``STALL_MAX``. As for the other status bits, if it is set at the edge of a write that clears it, it stays set.
- **Resets.** The core reset clears the count, ``STALL_MAX`` and ``STATUS.stall_budget``. The APB reset alone clears none of them, since they live in the ``clk`` domain behind the register bridge.
- **STALL_COUNT** (from release 1.2 on, Rev B3, Rev C, Rev D and Rev E): ``STALL_MAX`` bits 25:16 read the current window's stall count at the edge at which the core takes the read, with the one-edge counting delay above: the read returns the stalls counted at earlier edges of the window, and a stall counted at the read's own edge is not yet in it. A read at the edge at which the count restarts (a ``BLOCK_COUNT`` increment or a write to 0x010) returns the count of the window that ends there. ``STALL_MAX`` bits 9:0 are read at the same edge, so a read never shows ``STALL_COUNT`` above ``STALL_MAX``. The field saturates at 1023 with the count.
- **Writes to 0x010 on Rev B3, Rev C, Rev D and Rev E.** ``STALL_COUNT`` cannot be written: written bits 25:16 are ignored, as is all written data, but any write to 0x010 still clears ``STALL_MAX`` and restarts the count, as in release 1.1. A read after the write therefore returns 0 in both fields, or 1 in both if a stall is counted at the write's edge. The resets act on the count as above, so the field reads 0 after a core reset and keeps its value through an APB reset alone.
- **Revisions.** Rev A, Rev B, Rev A1, Rev B1 and Rev B2 read 0 in bits 25:16 and 0x43484E01 in ``ID``. Rev B3, Rev C (release 2.0, the same function in a smaller die), Rev D (release 2.1, Rev C's die at 8.00 ns) and Rev E (release 2.2, Rev D's grade within Rev C's power) read ``STALL_COUNT`` and 0x43484E02.
- **What ID tells.** 0x43484E02 marks the presence of ``STALL_COUNT`` and nothing else. 0x43484E01 does not tell release 1.0 from release 1.1, so software that needs ``STALL_MAX`` must not infer it from ``ID``, and ``ID`` does not identify the die: Rev B3, Rev C, Rev D and Rev E read the same value. The die and its stepping are known to the chip, not to the block.

In release 1.0, 0x010 is outside the register map: a transfer to it completes with ``pslverr`` = 1, and ``STATUS`` bit 3 reads 0.

CARRIER[n]:

=======  ======  ===========================================================
bits     field   description
=======  ======  ===========================================================
8:0      k0      center bin
14:12    size    size code: 0 to 4 for N = 8, 16, 32, 64, 128; 5 to 7 invalid
18:16    prof    profile number
31       enable  1 to serve the carrier
=======  ======  ===========================================================

PROFILE_A[p] and PROFILE_B[p]:

=========  =======  =====  ==========================================
register   bits     field  reset
=========  =======  =====  ==========================================
A          5:0      W      0
A          31:16    H1     63698 (0.971960 x 65536, rounded)
B          15:0     H2     46341 (0.707107 x 65536, rounded)
B          31:16    H3     15411 (0.235147 x 65536, rounded)
=========  =======  =====  ==========================================

H1 to H3 are unsigned fractions of 65536. A write to PROFILE_A[p] goes into a staging register of profile p and changes nothing that the scheduler reads. A write to PROFILE_B[p] updates profile p as a whole, from the staged first word and the written second word. Reads return the active profile, never the staged word. The staging registers reset to the reset value of PROFILE_A.

APB transfers
-------------

The slave follows APB3. In the access phase ``pready`` is low until the transfer completes in the core domain, and is then high for one ``pclk`` cycle together with ``prdata`` (reads) and ``pslverr``. ``prdata`` is 0 whenever ``pready`` is low or the transfer is a write. With ``pclk`` at 40 MHz a transfer takes these numbers of ``pclk`` cycles, its setup phase included:

=============================================  ======================  ============
transfer                                       ``clk`` 8.51, 8.85 ns   ``clk`` 8.00 ns
=============================================  ======================  ============
after at least one idle cycle                  6 to 7                  6
directly after the previous transfer           6 to 7                  6
found with the core in reset, refused          7                       7
first after a core reset ends                  up to 14 (13 at 8.51)   up to 12
first after ``presetn`` ends                   up to 13                up to 12
first after ``presetn`` ends, with a request   up to 15                up to 14
left behind by a transfer that it cut
=============================================  ======================  ============

The request rises one ``pclk`` edge after the take, and each crossing of the handshake costs one ``pclk`` edge where three ``clk`` periods fit in one ``pclk`` period (8.00 ns) and one or two otherwise. A request also waits until the previous acknowledge has fallen.

- A transfer to an address outside the table above completes with ``pslverr`` = 1, writes nothing and reads 0.
- A write to ID or BLOCK_COUNT is ignored and completes without error.
- A transfer that finds the core in reset waits up to five ``pclk`` edges for it to leave reset. It is then served normally, or else it completes with ``pslverr`` = 1, writes nothing and reads 0.
- The bridge takes a transfer at the edge that ends its setup phase, or later when it comes in the first cycles after either reset ends: from the fifth or sixth ``pclk`` edge after E2 of a core reset (the fourth or fifth at 8.00 ns), and from the seventh ``pclk`` edge at which ``presetn`` is high, the eighth if a transfer cut by ``presetn`` left its request behind (see "Resets" for E2). Its request rises at the next edge, or later while the previous transfer's acknowledge is still falling (directly after it at 8.51 and 8.85 ns, and after one idle cycle too when ``clk`` is slower), and two or three edges later after a request left behind. The bridge sees a core reset at the first ``pclk`` edge after ``rst_n`` falls. A core reset that it sees before it takes the transfer counts as found in reset.
- A core reset that the bridge sees at the edge that takes the transfer or later, of any length and at any phase, ends the transfer with ``pslverr`` = 1, unless the bridge has already seen the core's acknowledge, in which case the transfer completes with the core's own result (the value read, or the write done). The bridge does not see an acknowledge while its transfer logic is held by ``presetn`` (see "Resets"). The core may have performed the access although the transfer ends with ``pslverr``. A read never returns data that the core did not read.
- While ``presetn`` is low, ``pready`` and ``pslverr`` are low. A master reset by ``presetn`` leaves its transfer: one taken in the cycle before the fall is performed whole with the master's own address, data and direction (or not at all if the fall comes just before the edge that would raise its request), and one taken later is dropped and not performed. A master that ``presetn`` does not reset may go on presenting its transfer. One whose setup phase ends at one of the first two ``pclk`` edges after the fall (three if the reset's synchronizer resolves late) is still taken, and it is performed once and answered once the reset ends. If ``presetn`` falls in the last three ``pclk`` cycles before the edge at which the master would see ``pready`` (four if the synchronizer resolves late), the core may already have performed the transfer, which the bridge then takes and performs again before it answers it.

Where requests meet
-------------------

================================  ===============================================================
requests                          outcome
================================  ===============================================================
APB write against a carrier's     The copy is taken either before or after the write, never a
snapshot                          mix of both. A carrier started after the write's ``pready``
                                  uses the new value. One started while the transfer is in
                                  flight may use either.
PROFILE_B write against a         The same rule, for the profile as a whole.
snapshot
Bin-store refill against first-   Never meet: admission ends every first-pass read before the
pass reads                        earliest refill of that pair.
Output FIFO against ``m_ready``   The FIFO holds the formatter's samples while ``m_ready`` is
                                  low. When it is full the inverse engine waits. Nothing is
                                  dropped.
STATUS write against an event     The event wins and the bit stays set.
OVERRUN_COUNT write against an    The write clears first and the overrun is counted after it.
overrun
STALL_MAX write against a stall   The write clears first and the stall is counted after it, so
(from release 1.1 on)             ``STALL_MAX`` reads 1.
Block count increment against a   The count restarts and the stall is the first of the new window.
stall (from release 1.1 on)
STATUS write against the 17th     The stall wins and ``stall_budget`` stays set.
stall (from release 1.1 on)
================================  ===============================================================

Resets
------

``rst_n`` resets the whole core domain, the registers included. It is asserted asynchronously and released through a two-flip-flop synchronizer. Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is high. The core leaves reset after the edge E2 that follows E1, and the first sample can be accepted at the edge after E2. ``presetn`` resets only the APB side of the register bridge, in the same way on ``pclk``. ``pready``, ``pslverr`` and ``prdata`` are cleared at once. The bridge's transfer logic takes the APB reset through two more ``pclk`` flip-flops and a synchronous reset, so it is reset at the third edge after ``presetn`` falls (the fourth if that synchronizer resolves late) and leaves reset two edges after ``pready``, ``pslverr`` and ``prdata`` are released.

====================================  ==========================================================
event                                 effect
====================================  ==========================================================
``rst_n`` low                         Samples are dropped, ``m_valid`` is low, every register
                                      returns to its reset value, the block count restarts.
                                      An APB transfer waits up to five ``pclk`` edges and then
                                      completes with ``pslverr`` unless the core has left reset.
``rst_n`` released                    Output starts with block 0 of the new sample count. The
                                      bridge takes APB transfers again from the fifth or sixth
                                      ``pclk`` edge after E2.
``presetn`` low                       The core keeps running with its registers. ``pready``
                                      is low. A write whose request had reached the core is
                                      performed whole, otherwise not at all, and the core
                                      performs no access that the master did not issue.
``presetn`` released                  The next transfer is served normally.
====================================  ==========================================================

In scan mode (``scan_mode`` = 1) both reset synchronizers are bypassed, so that the reset pins reach the flip-flops directly.
