Channelizer plan
================

The channelizer is a fast-convolution filter bank for the return-link demodulator. Complex samples arrive on the west edge at half the core clock. The block cuts them into 512-sample windows that advance by 256 (overlap-save), transforms each window with a 512-point forward transform, and stores the bins. For each of up to 32 carriers it then picks the carrier's N bins around its center bin, shapes them with a real mask, and transforms them back with an N-point inverse transform (N from 8 to 128). The middle half of each inverse block is the valid part, and it leaves on the east edge with the carrier's number. Ports, registers and the rules where requests meet are in doc/interface.rst.

The block is one flat level, ``channelizer``, in IHP SG13G2. It has two clocks: ``clk`` for the whole datapath and ``pclk`` for the APB side of the register bridge.

Data flow
---------

========================  ===================================  =====================  ============================
unit                      job                                  memories               rate
========================  ===================================  =====================  ============================
``overlap_buffer``        writes samples, reads each window    OVB: 2P 512x32         1 write per 2 cycles,
                          once                                                        1 read per cycle
``fwd_fft``               512-point radix-2^2 single-path      FD0, FD1: 2P 256x32    1 point per cycle
                          delay feedback, 9 stages
``bin_store``             two blocks of bins, one filling      BS0 to BS3: 2P 256x32  1 write, 2 reads per cycle
                          and one being read
``bin_crossbar``          two lane reads from any bank                                2 bins per cycle
``mask_lane`` (2)         real mask coefficient and block                             1 bin per cycle each
                          sign
``inverse_engine``        memory-based radix-4, radix-2 last   IW0, IW1: 2P 256x32    1 butterfly per 2 cycles
                          pass for 8, 32 and 128 points
``carrier_scheduler``     walks the table, admits carriers,
                          interleaves two carriers' passes
``output_formatter``      reads the valid half, rounds to 12                          1 sample per cycle
                          bits, FIFO, valid/ready
``config_regs``           table, profiles, status
``apb_bridge``            APB3 slave and the handshake to clk
========================  ===================================  =====================  ============================

Wrappers: ``sram_2p_512x32``, ``sram_2p_256x32`` (tie A_DLY and B_DLY to 1 and the BIST inputs to 0), ``clock_gate`` (the kit's latch-based gate with a test enable), ``sync_2ff`` and ``reset_sync``.

Arithmetic
----------

This section fixes every output bit. The reference model (model/) implements it, and the RTL must give the same bits.

Notation: ``>>>`` is an arithmetic right shift (floor division by a power of two). A complex word is 16-bit real and 16-bit imaginary, two's complement, packed as ``{re[15:0], im[15:0]}`` in every 32-bit memory word. ``round_half(v)`` is ``(v + 1) >>> 1``.

Twiddle tables
~~~~~~~~~~~~~~

A twiddle of angle a is stored as two 16-bit signed values, ``c = clamp(floor(32768 cos(a) + 0.5))`` and ``s = clamp(floor(32768 sin(a) + 0.5))``, with clamp to -32768..32767. The forward table holds a = -2 pi i / 512, the inverse table a = +2 pi i / 128. A complex multiply of x by the twiddle (c, s) gives::

    re = (x.re * c - x.im * s + 16384) >>> 15
    im = (x.re * s + x.im * c + 16384) >>> 15

A twiddle of index 0 is never multiplied: the value passes unchanged.

Overlap buffer
~~~~~~~~~~~~~~

Each accepted sample becomes ``x.re = s_data_i * 8``, ``x.im = s_data_q * 8`` (a left shift by 3 into 16 bits). Block b is samples 256b to 256b + 511 in order.

Forward transform
~~~~~~~~~~~~~~~~~

A decimation-in-frequency transform in radix-2^2 form, scaled by 1/2 at every one of its 9 stages. For a sub-transform of length L (L = 512, 128, 32, 8), working on the array positions of that sub-transform:

1. Stage A, for n in 0 to L/2 - 1: ``u = x[n]``, ``v = x[n + L/2]``, then ``x[n] = round_half(u + v)`` and ``x[n + L/2] = round_half(u - v)`` (each of re and im).
2. Stage B, separately in each half h (h = 0 for the first half, 1 for the second), for n in 0 to L/4 - 1: ``u = x[hL/2 + n]``, ``v = x[hL/2 + n + L/4]``. If h = 1, v is first multiplied by -j exactly (``(re, im)`` becomes ``(im, -re)``). Then ``x[hL/2 + n] = round_half(u + v)`` and ``x[hL/2 + n + L/4] = round_half(u - v)``.
3. Twiddle: the position ``h L/2 + g L/4 + n`` (g = 0 or 1, n in 0 to L/4 - 1) is multiplied by the forward twiddle of index ``(n (h + 2g)) * (512 / L)``.
4. Each quarter of length L/4 is then transformed the same way.

After four such steps (L = 512, 128, 32, 8) the last stage is a radix-2 stage on each pair of length 2: ``x[0] = round_half(u + v)``, ``x[1] = round_half(u - v)``. Bin k (natural order) is then at position ``bitreverse9(k)``, and the transform delivers positions 0 to 511 in that order.

The input is at most 2^14 in magnitude on each axis, so a complex value never exceeds 2^14 sqrt(2) (about 23170). Stage scaling and unit twiddles keep it there, and no stage can overflow 16 bits. The RTL carries 16 bits between stages with no saturation.

The result is ``X[k] = (1/512) sum x[n] exp(-2 pi j n k / 512)`` up to rounding.

Mask lanes
~~~~~~~~~~

For bin k of a carrier with center k0, the offset is ``d = ((k - k0 + N/2) mod 512) - N/2``, from -N/2 to N/2 - 1. With the carrier's snapshot of W, H1, H2, H3:

- ``abs(d) <= W``: the bin passes unchanged.
- ``abs(d) = W + 1, W + 2, W + 3``: each of re and im becomes ``(v * H + 32768) >>> 16`` with H = H1, H2, H3 (unsigned).
- otherwise: 0.

If k0 is odd and block b is odd, both parts are then negated. This sign is the phase step of the carrier's center frequency between blocks (256 samples at bin k0 is half a turn per unit of k0). The bin goes to inverse input position ``i = d mod N``.

Inverse transform
~~~~~~~~~~~~~~~~~

An unscaled N-point inverse transform, ``y[m] = sum X[i] exp(+2 pi j i m / N)`` up to rounding and saturation, as decimation-in-frequency passes with saturation to 16 bits after each pass. N = 4^a 2^b with b = 0 or 1: a radix-4 passes run first (L = N, N/4, ...), then one radix-2 pass if b = 1.

Radix-4 pass on sub-transforms of length L, for each sub-transform and each n in 0 to L/4 - 1, with ``x0..x3 = x[n], x[n + L/4], x[n + L/2], x[n + 3L/4]`` (positions within the sub-transform)::

    t0 = x0 + x1 + x2 + x3
    t1 = x0 + j x1 - x2 - j x3
    t2 = x0 - x1 + x2 - x3
    t3 = x0 - j x1 - x2 + j x3

The sums are exact (18 bits). ``t_q`` is multiplied by the inverse twiddle of index ``(n q) * (128 / L)`` (index 0 passes unchanged), then each of re and im saturates to -32768..32767 and is written to position ``n + q L/4``.

Radix-2 pass on pairs: ``x0 + x1`` and ``x0 - x1``, each saturated to 16 bits.

After the last pass, position p holds y[m] with m the digit reversal of p (radix-4 digits first, least significant digit of m in the most significant digit of p, and the radix-2 digit, when there is one, as the least significant digit of p and the most significant bit of m). Only m = N/4 to 3N/4 - 1 is kept.

Output formatter
~~~~~~~~~~~~~~~~

Each kept value becomes ``clamp12((v + 4) >>> 3)`` on re and im, clamp12 being -2048..2047, and the samples leave in order of m. A full-scale tone in the carrier's passband therefore comes out at its input amplitude.

Valid half
~~~~~~~~~~

The mask is real and symmetric, so each carrier's filter has a zero-phase impulse response centered on time 0 of the block. Circular wrap spoils both ends of the inverse block, and the middle half (m = N/4 to 3N/4 - 1) is kept. Block b's middle half covers input time 256b + 128 to 256b + 383, so consecutive blocks join without a gap or an overlap.

Because the RTL and the model keep the same half, the bench cannot tell a wrong choice. The model's tests (``python3 model/test_model.py``) therefore compare the joined middle halves with a direct linear filter of the mask, for tones on and between bins at every size. The error stays within the bound that the filter's wrap beyond 128 samples allows (-22 to -24 dB, measured -39 dB for a 32-point carrier with W = 12 half a bin above k0), while the last half fails the same bound from 16 points up (-16 dB in that case).

Quality
~~~~~~~

The model compares the bit-exact output with the same fast convolution in floating point and with a floating-point mix, filter and decimate, on a root-raised-cosine QPSK carrier at -6 dBFS (``python3 model/quality.py --sweep --blocks 100``, one carrier at a time with the widest mask that fits):

===========  ======================  =============================
N            against floating-point  against mix, filter and
             fast convolution        decimate
===========  ======================  =============================
8            67.1 dB                 32.5 dB
16           66.4 dB                 40.8 dB
32           65.1 dB                 46.8 dB
64           63.5 dB                 52.0 dB
128          61.2 dB                 54.8 dB
===========  ======================  =============================

The arithmetic must give at least 60 dB against floating-point fast convolution at -6 dBFS for every size. The second column is set by the wrap-around of the 50% overlap, not by the arithmetic: fast convolution in floating point gives the same figure within 1.2 dB.

Unit interfaces
---------------

Every unit runs on ``clk`` (or a gated copy of it) with the synchronized core reset ``rst_n`` (active low, asynchronous assertion), except the APB half of ``apb_bridge``. All strobes are one cycle wide. Complex words are ``{re[15:0], im[15:0]}``.

==================  =====================================================================================
from, to            signals
==================  =====================================================================================
overlap_buffer,     ``ob_valid``, ``ob_first``, ``ob_data[31:0]``: one block is 512 consecutive valid cycles,
fwd_fft             with ``ob_first`` on sample 256b.
overlap_buffer,     ``input_error_event``
config_regs
fwd_fft,            ``fft_valid``, ``fft_first``, ``fft_bin[8:0]`` (natural index k), ``fft_data[31:0]``: one
bin_store           block is 512 consecutive valid cycles in bit-reversed order.
bin_store,          ``blk_done``, ``blk_parity``: ``blk_done`` is high in the first cycle after the last bin
carrier_scheduler,  of a block was written (cycle R + 1 of doc/interface.rst), and ``blk_parity`` is the
config_regs         block number modulo 2, which is also the bank pair that holds it.
carrier_scheduler   ``lane_req_valid``, ``lane_req_pair``, ``lane_req_bin0[8:0]``, ``lane_req_bin1[8:0]``,
(inverse side),     ``lane_req_offset0[7:0]``, ``lane_req_offset1[7:0]`` (signed d), ``lane_req_negate``,
bin_crossbar and    ``ctx_w[5:0]``, ``ctx_h1[15:0]``, ``ctx_h2[15:0]``, ``ctx_h3[15:0]``.
mask lanes
mask lanes,         ``lane_out_valid``, ``lane_out_data0[31:0]``, ``lane_out_data1[31:0]``, exactly 6 cycles
inverse_engine      after the request (a request sampled at edge t is answered in the cycle after edge
                    t + 5).
carrier_scheduler,  ``cfg_carrier_index[4:0]`` out, ``cfg_carrier_entry[31:0]`` back in the same cycle;
config_regs         ``cfg_profile_index[2:0]`` out, ``cfg_profile_w[5:0]``, ``cfg_profile_h1[15:0]``,
                    ``cfg_profile_h2[15:0]``, ``cfg_profile_h3[15:0]`` back in the same cycle;
                    ``overrun_event``, ``config_error_event``.
apb_bridge,         ``acc_valid``, ``acc_write``, ``acc_addr[11:2]``, ``acc_wdata[31:0]`` to the registers;
config_regs         ``acc_rdata[31:0]``, ``acc_error`` back in the same cycle.
output_formatter,   ``m_valid``, ``m_ready``, ``m_data_i``, ``m_data_q``, ``m_tag``, ``m_first``.
east port
==================  =====================================================================================

The inverse engine and each mask lane run on their own gated clock from a ``clock_gate`` wrapper, with ``scan_en`` on the gate's test enable.

Clocks, resets and modes
------------------------

``clk`` is the only clock of the datapath, and the configuration registers run on it too. The inverse engine and the two mask lanes take gated copies of it from ``clock_gate`` wrappers. The gate's test enable is tied to ``scan_en``, so every gated flip-flop is clocked while a chain shifts.

With ``scan_en`` low, a gated clock runs in a cycle when it passes the rising edge that ends the cycle:

- The inverse engine's clock runs in every cycle in which the scheduler requests a carrier start, a started carrier has not yet been read out (from its start grant to the cycle of its last read), or the output formatter has reads of the engine's memories in flight. It is stopped in every other cycle.
- Each mask lane's clock runs in the cycle in which the crossbar presents a bin to the lane and in the two cycles after it, the last of which loads the lane's output. It is stopped in every other cycle.

``pclk`` clocks only the APB half of ``apb_bridge``. An access reaches the ``clk`` domain by a four-phase request and acknowledge, each passing through a ``sync_2ff`` on the receiving side. ``pready`` stays low until the acknowledge comes back. The address, write data and direction are held from the take of a transfer until its handshake ends and are sampled only after the request has passed its synchronizer, so they cross as qualified data without synchronizers of their own.

The handshake must survive either reset alone, and an APB reset that also clears the master at once. We use these rules:

- The address, data and direction registers (the held words) are not cleared by ``presetn``. They follow the bus at every ``pclk`` edge while the bridge is idle, a condition of the bridge's own flip-flops, and hold from the edge that takes a transfer.
- The request rises one ``pclk`` edge after the take at the earliest, only while the master presents the access phase (``psel`` and ``penable`` high) and only once the previous acknowledge has fallen. A master that ``presetn`` clears at once can change ``psel``, ``paddr``, ``pwdata`` and ``pwrite`` under the edge that takes its transfer, which can leave the held words mixed, but then no request follows them. Under the next edge its ``psel`` decides a single flip-flop, whose words were loaded an edge earlier. This costs one ``pclk`` cycle per transfer.
- The transfer logic is reset synchronously from ``transfer_rst_n``, a copy of the APB reset taken through two more ``pclk`` flip-flops (``u_transfer_reset``), so every path from the reset into the decode is timed as data. It decides nothing while that copy is low, and it keeps a taken or active transfer while the master presents it, which is answered once when the reset ends. The acknowledge synchronizer has no reset, and the decode reads ``done``, its own copy of ``pready``. Only ``pready``, ``pslverr`` and ``prdata`` are cleared at once by ``presetn``.
- After its own reset ends, the core side ignores the request until it has seen it low once.

The APB side learns the core's state through two more ``sync_2ff`` on ``pclk`` that the synchronized core reset clears: one says that the core is out of reset, the other carries the core's "request seen low" flag. Because the clear can come at any time, the two outputs are sampled once more by ``pclk`` flip-flops before the transfer logic reads them, so that every flip-flop of that logic sees a core reset at the same edge. A transfer that finds the core in reset ends with ``pslverr`` after five edges, which lets a transfer that starts just as the core leaves reset wait for the synchronizers instead. A new request is raised only once the core has seen the old one low, and the request itself is held clear from the core reset until then.

A core reset seen at or after the take ends the transfer with ``pslverr``, however short it is. The request of a taken transfer waits for the previous acknowledge, or for the transfer reset to end, and a short core reset can be over by then while the request is still held clear. A third flip-flop on the out-of-reset synchronizer (``reset_seen``) therefore marks a core reset shown at any edge while a transfer is taken or active, and keeps the mark, through the transfer reset too, until the transfer ends. A marked transfer is never launched and is answered with ``pslverr`` as soon as the decode runs.

The core's read data and error flag have no reset and load only with a new access. A core reset that comes after the acknowledge has left the core therefore cannot change them while ``pclk`` takes them: the transfer ends either with the value that the core read or, once the sampled core state shows the reset, with ``pslverr``.

With these rules ``presetn`` may fall at any time, with or without the master, and the core performs only accesses that the master issued, each whole and once, or none, as doc/interface.rst states. Neither kind of fault would show in a zero-delay simulation, the constraints time only the reset's path into its synchronizer, and the sign-off does not judge reset-domain crossings, so the bridge's reset check (tests/apb_reset) derives them from the nets that change in the last nanosecond before each ``pclk`` edge. A request left over from before a core reset, whose master was already answered with ``pslverr``, is never acted on.

``rst_n`` resets the whole core domain, the registers included. ``presetn`` resets only the APB side. Each enters through a ``reset_sync`` wrapper on its own clock, with asynchronous assertion and release on the second edge. In test mode (``scan_mode`` = 1) the wrapper passes the reset pin straight to the flip-flops, so the tester holds both resets inactive from the pins during shift and capture.

The constraints have two modes:

=====  ===================================  ======  =========  ===========  =========================
mode   ``clk``                              pclk    scan_en    scan_mode    use
=====  ===================================  ======  =========  ===========  =========================
func   8.85 ns (Rev A), 8.51 ns (Rev B)     25 ns   0          0            mission
shift  40 ns                                40 ns   1          1            scan load and unload
=====  ===================================  ======  =========  ===========  =========================

``clk`` and ``pclk`` are asynchronous in ``func``. The block is one flat level with no hardened partition, so timing is closed and signed off on the flat netlist, and there is no timing across a hierarchy to check.

Memories
--------

The block has nine two-port SRAMs of the kit, all clocked by ``clk`` on both ports.

============  ====================  =====  ========================  ====================================  ====================================
memory        wrapper               words  use                       port A                                port B
============  ====================  =====  ========================  ====================================  ====================================
OVB           ``sram_2p_512x32``    512    sample window             sample writes, 1 per 2 cycles         window reads, 1 per cycle
FD0           ``sram_2p_256x32``    256    forward stage 1 delay     delay writes                          delay reads
FD1           ``sram_2p_256x32``    128    forward stage 2 delay     delay writes                          delay reads
BS0 to BS3    ``sram_2p_256x32``    256    bins of two blocks        writes to the pair being filled,      lane 0 reads of the pair being read
                                                                     lane 1 reads of the pair being read
IW0, IW1      ``sram_2p_256x32``    256    inverse work and output   reads (passes 2 on, and read-out)     butterfly writes
============  ====================  =====  ========================  ====================================  ====================================

Forward stages 3 to 9 need 64 + 32 + 16 + 8 + 4 + 2 + 1 = 127 words of delay, which are kept in flip-flops (127 x 32 = 4,064 of them). The bin store places bin k of block b in bank 2p + k[8] at address k[7:0], where p is b modulo 2. Each IW bank holds two carrier slots of 128 words, split into a 64-word work region and a 64-word output region, and a carrier's points are spread over both banks so that each cycle of a butterfly reads one point from each bank.

The macros have no conflict handling between their ports. The two ports of one macro must therefore never address the same word in the same cycle, and the delay lines keep their read address ahead of the write address.

Every SRAM output goes straight into a register placed at the macro's pins, with no logic in front of it. The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, as the kit requires, set the bit masks to all ones and tie every BIST input to 0.

Working pass pipeline
---------------------

The specification bounds a working pass at 9 cycles from the read address of the working banks to the write of the same points. We stage it as follows.

=====  =====================================================
cycle  stage
=====  =====================================================
0      read address register drives IW0 and IW1
1      SRAM access
2      read data register at the macro pins
3      second pair of the butterfly arrives
4      radix-4 additions
5      twiddle multiply, first stage
6      twiddle multiply, second stage
7      scaling and write data register
8      write of the first pair (the second pair is written in cycle 9)
=====  =====================================================

The second pair is read one cycle after the first, so it also meets the 9-cycle bound. One butterfly starts every two cycles, and each bank then gives one read and one write per cycle.

Cycle budget
~~~~~~~~~~~~

A pass over N points is N/4 radix-4 butterflies of 2 cycles each, or N/2 cycles. The radix-2 pass of 8, 32 and 128 points takes the same N/2 cycles, two pairs per butterfly slot. A 128-point carrier has 128 = 4 x 4 x 4 x 2, so three radix-4 passes and one radix-2 pass, each of 32 butterflies and 64 cycles.

We count three resources per block:

- IW write cycles. Every pass writes N/2 cycles, except the last, which writes only the valid half in N/4 cycles.
- IW read cycles. Pass 1 takes its inputs from the mask lanes, so it reads no bank. Passes 2 on read N/2 cycles each, and the read-out of the N/2 valid points takes N/2 cycles at one point a cycle.
- Crossbar cycles. Pass 1 reads two bins a cycle, N/2 cycles.

=====  ======  =============  =============  =========
N      passes  IW writes      IW reads       crossbar
=====  ======  =============  =============  =========
8      2       4 + 2 = 6      4 + 4 = 8      4
64     3       2 x 32 + 16    2 x 32 + 32    32
               = 80           = 96
128    4       3 x 64 + 32    3 x 64 + 64    64
               = 224          = 256
=====  ======  =============  =============  =========

The two loads of 200 points that bound the guarantee then give:

=============  =========  ========  =========  ==========================
carriers       IW writes  IW reads  crossbar   estimate with latency
=============  =========  ========  =========  ==========================
128 + 64 + 8   310        360       100        400 to 465
25 x 8         150        200       100        about 390 (latency bound)
=============  =========  ========  =========  ==========================

For the large mix, the 128-point carrier alone takes about 76 + 3 x 73 + 64 = 359 cycles from its first bin read to its last output (pass 1 with its 12-cycle latency, three working passes of 64 + 9 cycles, and the read-out). The other slot runs the 64- and 8-point carriers in the gaps. With the 16 cycles that ``m_ready`` may hold the east port, the worst estimate leaves 512 - 465 - 16 = 31 cycles.

Each block starts carriers only while they add up to 200 points, the load that the estimates above cover. Its work then ends within the block, so an overloaded block cannot carry passes into the next one. Without this budget, twenty-five 8-point carriers followed by two 128-point carriers were all admitted by the first-pass deadline, and the large carriers' later passes ran into the next block. When that block held only the twenty-five 8-point carriers (200 points), it lost its last seven of them to the deadline.

Small carriers are bound by latency, not by the ports. An 8-point carrier keeps its slot for about 30 cycles: 4 cycles of bin reads, about 12 cycles of pass-1 latency, and 4 cycles of pass 2 with its 9-cycle pipeline. One slot would need about 25 x 30 = 750 cycles for 25 of them. With two slots in flight, one carrier's passes fill the other's pipeline gaps, and the block takes about 390 cycles. That is why each IW bank holds two slots.

Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 C) with a 5% derate. The setup uncertainty is 3% of 8.85 ns, 0.2655 ns, and Rev B keeps the same figure. Rev B then tightens every setup check by 8.85 - 8.51 = 0.34 ns.

The SRAM read paths set the pipeline. The clock-to-output figures below are from the kit's Liberty at the slow corner and a light load.

==============================  =======  =======  =============================
path                            slow     derated  left at 8.51 ns
==============================  =======  =======  =============================
512x32 clock to data out        6.56 ns  6.89 ns  8.51 - 6.89 - 0.27 = 1.35 ns
256x32 clock to data out        5.32 ns  5.59 ns  8.51 - 5.59 - 0.27 = 2.65 ns
==============================  =======  =======  =============================

What is left covers the wire to the read data register, its setup (about 0.3 ns at slow for the kit's scan flip-flop) and clock skew. That leaves about 1.0 ns on the 512x32 paths, and it is why each SRAM output goes straight into a register at the pins.

The SRAM inputs need 0.85 to 1.03 ns of hold at slow and 0.34 to 0.40 ns at fast (kit Liberty, sharp edges). We clock the SRAM pins ahead of the register leaves by a planned lead, starting at 0.6 ns at slow. The lead adds to the read paths above and covers most of the input hold without delay chains. The address and data paths into the macros lose the same amount, and they have several nanoseconds to spare.

Each 16 x 16 multiply with its complex addition gets two pipeline stages. The port budgets are:

==========================  ==============  ==========  =============================================
interface                   outside         inside      structure
==========================  ==============  ==========  =============================================
west inputs                 3.4 ns          4.84 ns     captured in a flip-flop at once
east outputs                4.3 ns          3.94 ns     driven from flip-flops
``m_ready``                 4.3 ns          3.94 ns     feeds only the FIFO and the output enables
APB, both ways              11 ns of 25 ns  13.25 ns    registered on ``pclk``
==========================  ==============  ==========  =============================================

The inside figures are at 8.51 ns less the setup uncertainty, and for APB 25 ns less the 0.75 ns uncertainty of ``pclk``. ``m_ready`` has the east interface's share because it comes from the same demodulator.

The RTL is pipelined for Rev B's 8.51 ns, because Rev B may not change it. Synthesis works against 8.51 ns for both revisions. They share the netlist's structure, and Rev B's rounds may only resize and buffer, so an adder chosen for 8.85 ns could never be brought to 8.51 ns there.

The Rev A layout repairs setup and hold against its own 8.85 ns and keeps 0.1 ns of setup in hand, because the flow's extraction read setup 0.08 ns better than the sign-off on R13. After repair at global route it recovers power. Cells on paths with slack to spare are sized down until 0.1 ns is left, so that Rev A carries no cell sized for a clock it does not run at.

The depth of recovery decides Rev B's work. Every path that recovery leaves under +0.42 ns at 8.85 ns is under the sign-off gap at 8.51 ns, and Rev B's rounds must bring it back. The depth is set from trial runs of the whole flow. We count the endpoints under 0.08 ns at 8.51 ns and the distinct cells on their worst paths that Rev B could size, and hold these under about 3% of the standard cells (about 2,000 of 66,000), which leaves the rest of the 5% for hold. Recovery to the 0.1 ns margin, the deepest setting, left no such endpoint after routing (+0.421 ns at 8.85 ns, +0.081 ns at 8.51 ns, R14). Its worst paths are already built of the smallest cells, and the rest of their speed lies in the structure that synthesis chose. We therefore recover fully to 0.1 ns. A path with nothing to size, such as an SRAM output into its register, must meet 8.51 ns in Rev A, since the clock tree and registers are frozen for Rev B. The stage report lists such paths under the gap, and there are none.

Every closure run records the endpoints with less than 0.34 ns of Rev A slack and the cells on their paths (``make stage-report``).

Floorplan
---------

Data flows west to east. Samples enter on the west edge, the forward transform fills the bin store in the east, and the carriers leave on the east edge. APB is on the north edge and clock, reset and scan are on the south edge.

The nine macros are strips of 703 um by 137 um (OVB 685 um by 220 um) with every pin on one long edge, on Metal2. In R0 the pins face south. The macros block Metal1 to Metal4. We place them in two columns, flush with the west and east core edges. Within a column the strips are paired face to face across a channel of at least 80 um that takes their pins and read data registers, and strips that stand back to back are 10 um apart.

==========  ===========  ===================================================
column      macro        orientation and neighbour to the south
==========  ===========  ===================================================
west        OVB          R0, 80 um channel
west        FD0          MX, 10 um
west        FD1          R0, region of forward stages 3 to 9
east        BS0          R0, 80 um channel
east        BS1          MX, 10 um
east        BS2          R0, 80 um channel
east        BS3          MX, 10 um
east        IW0          R0, 80 um channel
east        IW1          MX, output formatter and east pins
==========  ===========  ===================================================

The west input pins are placed on the west edge beside the OVB channel, the east pins on the east edge below IW1, the APB pins along the north edge of the middle band, and clock, reset and scan along its south edge. The edges carry 25 pins west, 32 east, 83 north and 20 south, 160 in all.

The middle band between the columns holds the rest of the logic:

- west side: the rest of the forward transform
- east side: crossbar, mask lanes and the butterfly
- north: APB bridge, registers and scheduler
- south: clock and scan entry

Each region gets an area budget from trial synthesis, and none is planned above about 60% at the floorplan.

Size
~~~~

Utilization is standard-cell area over core area less macro area, with scan flip-flops counted, and it is 56% at the floorplan. This is stricter than the figure the sign-off tool reports (cells and macros over the core), so our floorplan check measures ours and both are recorded.

The plan's first estimate was 8,200 scan flip-flops at 63.5 um\ :sup:`2` and 24,000 other cells at about 10 um\ :sup:`2`, which gave 0.76 mm\ :sup:`2` of cells and a core of 0.92 + 0.76 / 0.56 = 2.28 mm\ :sup:`2`. Trial synthesis replaced it:

================================  ===============  =================
figure                            estimate         trial synthesis
================================  ===============  =================
cells                             32,200           57,342
flip-flops                        8,200            9,695
standard-cell area, scan counted  0.76 mm²         1.06 mm²
macro area                        0.92 mm²         0.92 mm²
core area at 56%                  2.28 mm²         2.83 mm²
================================  ===============  =================

The multipliers take most of the difference. The kit has no full-adder cell, so a 16 x 16 multiply is about 930 cells, and the block has three general complex multipliers in the forward transform, two in the inverse engine and the four real multipliers of the mask lanes. The forward transform alone is 23,500 cells, of which 3,840 are the flip-flops of the delay lines of stages 3 to 9.

``FWD_POINTS`` stays at 512. At 256 points the block would shrink by roughly one stage pair, half the delay flip-flops and one twiddle unit (about 6,000 cells, still far above 32,000), but the block would last 256 cycles. A 128-point carrier alone then needs 256 engine cycles of four passes in every 256-cycle block, so the 200-point mix of the specification could no longer be served, and the bin spacing would double. The cell count stays an open item against the 32,000 estimate. It is inside the specification's limit of 64,000.

The die is derived from the netlist at every floorplan (``flow/die_size.tcl``). The core is rounded to whole sites (0.48 um) and rows (3.78 um):

- core 4,307 sites by 362 rows, 2067.36 um by 1368.36 um, 2.829 mm\ :sup:`2`
- die 2098.08 um by 1398.60 um (2.934 mm\ :sup:`2`), with the core 15.36 um inside it east and west and 15.12 um north and south, a ratio of 1.5001
- utilization 1.063 / (2.829 - 0.921) = 55.7% at the floorplan; the sign-off tool's figure for the same floorplan is (1.063 + 0.921) / 2.829 = 70%

The columns fit the core height:

=======  =====================================  =======  ========================
column   stack                                  height   left below, of 1368 um
=======  =====================================  =======  ========================
east     6 x 137 + 3 x 80 + 2 x 10              1082 um  286 um
west     220 + 80 + 137 + 10 + 137              584 um   784 um
=======  =====================================  =======  ========================

The middle band is 2067 - 2 x 703 = 661 um wide. The forward stages 3 to 9 take the 703 um by 784 um region under FD1 and the west half of the band, and the back end, the registers and the formatter take the east half and the 286 um strip under IW1. The placement report gives each region's density (runs/).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 4cb0942. It changed once since, at d2458be, for two faults found by the second review (doc/design_review.rst): the block point budget in the scheduler and the read data and core-state sampling of the APB bridge. The netlist grew by 199 cells and 12 flip-flops and gives the same outline. The netlist of the frozen RTL sets the outline above, and the sign-off configuration holds the die to it (die_area_um2 at most 2,934,375 um\ :sup:`2`, 2098.08 um by 1398.60 um). From here on an RTL change needs a reason from a report, a review or a failing test, and a new outline follows only from a new netlist.

Power grid
----------

The standard cells are fed by Metal1 rails. TopMetal1 straps run north to south over the whole core, and they are the block's supply pins. Over each macro strip, Metal5 straps run east to west and cross the macro's Metal4 supply pins (VDD, VDDARRAY and VSS), with VDDARRAY joined to VDD. TopMetal2 is left to the chip, and signals stay on Metal1 to Metal5. Over the strips Metal5 is the only signal layer, so the straps there must leave it tracks for the signals that cross the strips.

Static IR drop is at most 3% per rail (36 mV at 1.2 V), with the supply fed where the chip's TopMetal2 straps cross our TopMetal1 straps. Drops at the block and chip levels add. Until the chip gives a budget, we take the full 3% as the block's share, and integration must budget the chip grid's own drop on top of it.

Test
----

The block has full scan. Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched by location after global placement. The scan ports stand in the RTL, and the chains drive ``scan_out`` after insertion.

=======  ========  ==================================================
chains   clock     contents
=======  ========  ==================================================
0 to 6   ``clk``   core domain, gated clocks included
7        ``pclk``  APB half of ``apb_bridge``
=======  ========  ==================================================

No chain mixes clocks, and no chain ends on the first stage of a synchronizer. The flip-flops on gated clocks share the ``clk`` chains, because ``scan_en`` opens every clock gate during shift. The reset synchronizers are bypassed by ``scan_mode``. The SRAMs are not scanned, and their BIST inputs are tied off.

Nearly all of the 8,200 estimated flip-flops are on the seven ``clk`` chains, so a chain is about 1,170 flip-flops long and takes about 47 us to load at 40 ns.

Rev B
-----

Rev B is reached by timing ECO rounds on Rev A's routed database, after its hold ECO, with the Rev B constraints at 8.51 ns. The clock tree, registers, macros, pins and grid stay unchanged, and at most 5% of the standard cells may be added, resized, moved or removed.

The rounds are a script on that database (``make revb``, ``flow/revb_eco.tcl``), so Rev A's RTL and scripts stay as they are and make rebuilds Rev A first. Rev B has its own sign-off configuration, which includes the same limits, tightens ``clk`` to 8.51 ns and adds a ``[frozen]`` table against Rev A's final DEF with the touched-cell goal. Each round does the following:

- Registers, latches, clock gates, every cell that drives a clock net (the tree and the SRAM clock chains), the macros and the clock nets are marked untouchable.
- The repairs time against a clock 0.1 ns shorter than 8.51 ns, so that an endpoint short of the margin counts as a miss.
- Setup at slow is repaired by sizing first. Each missing endpoint's worst path is taken cell by cell, longest stage first, and a cell keeps its next drive strength only if the endpoint gains. Buffers are added only where a miss remains. Cells on fast-corner hold paths with less than 0.05 ns are kept out of setup sizing.
- Hold is repaired at slow and fast with 0.03 ns in hand, and may not create a setup miss.
- Fillers in the changed cells' rows and the rows next to them, within 20 um, are taken out, every other cell is locked, and detailed placement legalizes the changed cells within 20 um by 8 um. Fill is placed again. A cell that a repair shifted without resizing counts as changed, and the script stops if a frozen cell changed or a locked cell moved.
- Only the signal nets of changed cells, and any net whose wires a repair took off, are rerouted, incrementally. A clock net without wires stops the script.
- The layout is extracted and timed at 8.51 ns. Rounds go on, four at most, while setup is under 0.1 ns or hold under 0.03 ns, and stop before the touched share reaches 4.5%.

The script counts the cells added, resized, moved and removed since Rev A among the standard cells (fillers and decaps left out), with a resized cell that moved counted as both, as the frozen check counts it. It writes the change list (cell, old and new master, old and new place) and the touched count, which go into the hand-off, and the flow's final step and GDS merge write the Rev B layout. ``scripts/eco_diff.py`` compares what the frozen check leaves out, the macros' places and the grid's shapes.

On the R14 Rev A layout one round sized up one cell (``_060029_``, a NOR2 on the path into ``coef_sum[16]`` of the first twiddle table, from drive 1 to 2), which brought the two endpoints under 0.1 ns at 8.51 ns to +0.118 ns. Hold stayed at +0.178 ns slow and +0.079 ns fast (runs/r15_revb_rounds.rst). The sign-off read +0.042 ns of setup at 8.51 ns and counted 2 of 66,464 cells touched, one resized and the same one moved, and Rev B passed (runs/signoff_rev_b.rst).

Release 1.1: back-pressure monitor by functional ECO
----------------------------------------------------

Release 1.1 adds the back-pressure monitor of doc/interface.rst ("Back-pressure monitor"): ``STALL_MAX`` at 0x010 and ``STATUS.stall_budget``. The change comes after both revisions were signed off, so it is made as an ECO on each revision's signed-off routed database and not by a new run of the flow. The RTL, constraints and scripts of release 1.0 stay as they are, and make still rebuilds and signs off both 1.0 databases from them.

Where the logic sits
~~~~~~~~~~~~~~~~~~~~

=====================  ======================================================================
unit                   release 1.1 logic
=====================  ======================================================================
``output_formatter``   one flip-flop, ``stall``, takes ``m_valid & ~m_ready`` at every edge.
                       It sits beside the east pins, where both signals are.
``config_regs``        the window's stall count (10 bits), ``STALL_MAX`` (10 bits), status
                       bit 3, the decode of 0x010 and its read data.
=====================  ======================================================================

The east pins are at the south end of the east column and the register block is in the north of the middle band, about 1.9 mm of wire apart. Only the registered stall bit crosses that distance. A counter at the east pins would send a dozen count bits across the block, each a long net on a small flip-flop, while the counter, maximum and status bit beside the other registers share the register block's decode and read multiplexer. The stall bit is one net with about 8 ns of slack at the slow corner, so it gets buffers from electrical repair and needs no pipeline stage. A stall at the port is therefore counted one edge later, and the interface states that delay.

The count and ``STALL_MAX`` are updated in the same edge from the count's next value, so ``STALL_MAX`` is a running maximum and never lags the count. The monitor adds 22 flip-flops (1 in the formatter, 21 in the register block) and changes the read data and error of the register bridge's core side.

==================  =====================================================================================
from, to            signals
==================  =====================================================================================
output_formatter,   ``east_stall``: high in the cycle after an edge at which ``m_valid`` was high and
config_regs         ``m_ready`` low (from release 1.1 on)
==================  =====================================================================================

The functional ECO
~~~~~~~~~~~~~~~~~~

The RTL and testbench change is a patch in ``eco/``. Make applies it to a copy of the sources under ``build/``, and the patched copy has its own design description for the sign-off. The copy is synthesized with the same script and settings as release 1.0 (8.51 ns). The ECO then works on each revision's signed-off routed database:

- **Netlist patch.** Registers are matched by their RTL names, since gate and net names differ between the two netlists. Every register, clock gate, macro input and output port of the patched netlist is compared with its twin in the database by random simulation of both netlists from the same register, macro and port values (functional mode, ``scan_en`` at 0). Where the next state differs, or the register is new, its fan-in cone is copied from the patched netlist, and the copy stops at every net that the database already carries (same simulated function; the inverse costs one inverter). The changed registers are connected to the copies, and gates left without load are removed. Equivalence then proves the result against the patched netlist and the patched RTL, so a wrong match cannot pass unseen.
- **Scan and clock.** New flip-flops are scan flip-flops, stitched into the nearest ``clk`` chain, with the chain lengths recorded. Each clock pin joins an ungated leaf of the ``clk`` tree near it that has room under the fanout limit of 8 and whose sinks arrive within the port registers' skew window. Where no such leaf is near, the new flip-flops go in groups of up to eight onto a new leaf buffer beside the nearest leaf driver whose branch has room, of the same size and on the same branch, so that it arrives with its neighbours. The leaf buffers are listed as clock-tree exceptions. The 22 flip-flops need at least three, since 8 is the fanout limit. Every clock net that gains a sink is rerouted and listed in the change list.
- **Place.** New cells go to the middle of their fan-in and fan-out, and incremental legalization places them with every unchanged cell locked. Fillers are taken out only where new cells go.
- **Electrical repair** (capacitance, slew, fanout) runs on the new and changed nets before any timing round, and its buffers are counted as added cells.
- **Route.** Only the touched signal nets and the clock leaf nets that gained a sink are rerouted, incrementally, and antennas are repaired.
- **Timing.** The Rev B rounds (section "Rev B") then run on the result at the revision's clock where a path misses, with hold repair at slow and fast, and the flow's final step and GDS merge write the layout.

The same patch and script are applied to both revisions: Rev A's 1.0 database at 8.85 ns gives Rev A1, and Rev B's 1.0 database at 8.51 ns gives Rev B1. Each writes a change list against its 1.0 layout (cells added, resized, moved and removed with old and new master and place; nets rerouted, clock nets named) and its touched count. Each has its own sign-off configuration with the same limits, its clock, the patched design, the patched netlist as the synthesized netlist, and a ``[frozen]`` table against its own 1.0 DEF for ports, pins, pin order, outline and the clock tree, with the added flip-flops and any added leaf buffer as exceptions. Placement is not held by the frozen check, because a timing or hold round may move a resized cell; moves are bounded by the goal of at most 1% of the standard cells touched (added, resized, moved and removed, fillers, decaps and taps left out).

Release 1.2: spare cells and a metal-only change on the Rev B line
------------------------------------------------------------------

Rev B is the next stepping and its base layers (every cell and its place, and the fill) have not gone out, while Rev A1's have. Once a base goes out, a fix can change only wires and vias, so Rev B's base must carry spare cells before it leaves. Release 1.2 adds spare groups to Rev B1's signed-off routed database (Rev B2, the same function as Rev B1) and then makes one late change in metal only on Rev B2's database (Rev B3). Rev A1 stays as released: it has no spares, and a fix there is an all-layer ECO as in release 1.1. The RTL, constraints and scripts of releases 1.0 and 1.1 stay as they are, and make still rebuilds and signs off all four of their databases.

Spare groups
~~~~~~~~~~~~

A group holds the combinational cells that control fixes use, chosen before any fix is known:

=====================  =====  ==================  ================================================
cell                   count  master              use
=====================  =====  ==================  ================================================
NAND2, NOR2            2, 2   ``nand2_1``,        any two-input function with an inverter
                              ``nor2_1``
NAND3, NOR3            1, 1   ``nand3_1``,        three-input decode
                              ``nor3_1``
AND2, OR2              1, 1   ``and2_1``,         a gate or a merge without an inverter
                              ``or2_1``
A21OI, O21AI, A22OI    3      ``a21oi_1``,        one of each: an enable merged into a read or
                              ``o21ai_1``,        next-state term in one gate
                              ``a22oi_1``
MUX2                   1      ``mux2_1``          a select
XOR2                   1      ``xor2_1``          a parity or compare bit
inverter               2      ``inv_1``           polarity
buffer                 1      ``buf_4``           a long or heavily loaded net
antenna diode          1      ``antennanp``       an antenna fix without a new cell
tie-high, tie-low      1, 1   ``tiehi``,          the group's own tie levels
                              ``tielo``
=====================  =====  ==================  ================================================

The 19 cells are 45.6 um of row, 172 um\ :sup:`2`. Every input of a spare, the diode's included, is tied through its group's tie cells, never to a rail: the inputs of the NAND2, NAND3 and AND2 cells to the tie-high cell and all other inputs to the tie-low cell, so that every spare sits at a defined level and its output drives nothing. Outputs stay open. A fix reconnects a spare's inputs from its tie net to the nets it needs, so a tie net keeps only the pins that the fix leaves unused.

A group holds no flip-flop. A spare flip-flop would sit on no scan chain, which the full-scan rule and the project's scan check forbid, and using one later would move its clock pin onto a ``clk`` leaf, which a metal-only change cannot do: 982 of 994 ungated leaves already drive 8 sinks, the fanout limit, and no leaf buffer can be added. A fix that needs a new register is therefore an all-layer change, as in release 1.1.

Cells, tie cells and their nets are named by group and tile, ``spare_<column>_<row>_<n>_<cell>`` for cells and ``spare_<column>_<row>_<n>_tie_hi`` / ``_tie_lo`` for the tie nets, so that a fix script finds them by query and the frozen check can except them by the one pattern ``spare_*``.

Tiling
~~~~~~

The core is cut into tiles of 150 um by 150 um from its south-west corner (14 columns by 10 rows, the last column and row shorter). Every tile with standard-cell rows takes one group, and a tile over the placed region of ``apb_bridge``, ``config_regs``, ``carrier_scheduler`` or ``output_formatter`` takes one more for each such unit, since control fixes land there. A unit's placed region is the set of tiles that hold at least 5% of its cells. A group goes into filler space only. Its largest cell takes the free sites (those under fillers) nearest the tile's centre, or for an extra group the middle of the unit's registers in the tile, and the others follow largest first, each in a run of free sites wide enough for it within 45 um of the first. A site within 0.5 um of an existing signal net's Metal2 wire or of a Via1 or Via2 cut is not free, since a spare pin there would make the router move that net. A tile without room for a whole group takes none and is listed. Fillers are removed only where a spare goes, and the rows are filled again after.

Count, area and touched share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two macro columns cover about a third of the core, which leaves about 85 tiles with rows. The four control units lie in the north of the middle band and beside the east pins, about 20 tiles. That gives about 105 groups, some 2,000 cells and 0.018 mm\ :sup:`2`, under 2% of the 1.1 mm\ :sup:`2` of standard cells. Utilization (standard-cell area over core area less macro area) rises by about one point from Rev B1's routed 59.7% and must stay under the routed floorplan check's 62%.

The specification allows at most 5% of the standard cells touched on a revision. Counted from Rev A, the Rev B line adds up Rev B's round (2 cells), Rev B1's functional ECO (272) and the spares, so Rev B2's own touched share (cells added over Rev B1's standard cells) is held to at most 4.5%; 2,000 spares are about 3%. Rev B3 adds, removes, moves and resizes nothing.

Rev B2: spare insertion
~~~~~~~~~~~~~~~~~~~~~~~

A scripted ECO stage on Rev B1's signed-off database (``make revb2``) places the groups, connects each spare's inputs to its group's tie nets, and routes only the new tie nets incrementally. No existing cell is moved, resized or removed (fillers aside), no existing net loses or gains a pin, and no existing net is rerouted: the script counts the nets whose wires differ from Rev B1's and the change list lists them. The function is Rev B1's, and the sign-off's equivalence holds Rev B2 to the release 1.1 netlist and RTL.

Rev B2 has its own sign-off configuration with the locked limits, the release 1.1 patched design and netlist, 8.51 ns, and a ``[frozen]`` table against Rev B1's final DEF: netlist, placement, clock tree, ports, pins, pin order and outline, with ``spare_*`` as the only exception. Fill cells have no signal pins and never appear as a change, so they are not listed. Its goal holds Rev B2's own touched share to at most 4.5%.

As built (run R17), Rev B2 has 123 groups: 106 in the grid and 17 over the control units (``output_formatter`` 6, ``config_regs`` 5, ``carrier_scheduler`` 4, ``apb_bridge`` 2). That is 2,337 cells and 21,201 um\ :sup:`2`. 24 tiles lie under the macro columns and have no rows, and 21 tiles had no room clear of the wiring, most of them in the dense north of the middle band and along the core's north edge, whose tile row is 18 um tall. Utilization rose from 59.7% to 60.8% (the sign-off's figure from 72.8% to 73.6%), and Rev B2's own touched share is 3.51% of Rev B1's 66,644 standard cells, 3.93% for the Rev B line counted from Rev A. No existing net was rerouted.

Rev B3: metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

Rev B3 adds ``STALL_COUNT`` (``STALL_MAX`` bits 25:16) and reads ``ID`` as 0x43484E02 (doc/interface.rst). No register is needed: ``rdata_core[25:16]`` of the register bridge exist and read 0 at 0x010, and ``ID``'s two low bits are read data bits that exist. The RTL and testbench change is a second patch in ``eco/``, applied after the release 1.1 patch to a copy of the sources, synthesized with the same script and settings (8.51 ns), and the doubly patched netlist is the sign-off's synthesized netlist.

- **Cones.** The changed registers are found as in release 1.1, by random simulation of both netlists from the same register, macro and port values. The fan-in cone of each changed register's data input is cut at every net that the layout already carries (same simulated function, or its inverse), and the cut cones are written as one small netlist. Where the new data input is the register's present data net merged by OR, AND or XOR with a product of up to four layout nets, the product and the merge are built instead of the cone, whichever needs fewer gates. A product must match on the random patterns and on focused ones, drawn around the patterns in which a changed register differs, since a read of one address by the core is rare in random patterns, and it must read every source that the new function reads and the present one does not.
- **Spare mapping.** Synthesis maps that netlist with only the spare group's cell types allowed. Each gate then takes the nearest free spare of its type, in the order of its cone from the register back, so that the gates of one cone stay close to the register and to each other. Unused inputs of a used spare stay on its group's tie net. A cut input takes the nearest layout net of its function with room under the fanout limit of 8, and where those nets lack room for all the new loads, a spare buffer beside the remaining loads drives them.
- **Only wires and vias.** The register's data pin moves to the new cone's output, the spares' inputs move from their tie nets to the cut nets, and nothing else changes: no cell is added, removed, moved or resized, fill included. The script stops before it writes anything if any base cell (master, place, orientation or count) would differ from Rev B2's.
- **Route.** Only the nets that gain or lose a pin are rerouted, incrementally. An antenna violation is fixed by a layer jump or by wiring a group's spare diode, never by a new diode.
- **Timing** at 8.51 ns with the Rev B margin of 0.1 ns at slow, and hold at slow and fast, in both modes. Base cells cannot be resized, so a path that misses is fixed by a nearer spare, a spare buffer or a spare of higher drive, and the change list says which.

Rev B3 has its own sign-off configuration with the locked limits, the doubly patched design and netlist, 8.51 ns, and a ``[frozen]`` table against Rev B2's final DEF: base layers, clock tree, ports, pins, pin order and outline, with the TopMetal1 and TopVia1 shapes held as layers, since the grid does not change in a metal fix. It has no exception: no kept item carries a signal net, and the rerouted nets go into the change list. The change list names every spare used (group, type, place) and every net rerouted with the layers it touches, and counts the spares left in each region.

Release 2.0: Rev C in a smaller die
-----------------------------------

Die area sets the block's cost. Rev C is the next all-layer stepping of the Rev B line: release 1.2's doubly patched design (Rev B3's function) laid out afresh from synthesis at 8.51 ns in a die of at most 2,700,000 um\ :sup:`2`, 8% under Rev A's 2,934,375 um\ :sup:`2`. Rev A's outline was set by the 56% starting utilization. Rev C's is set by the die bound, so Rev C starts denser and is made routable by its floorplan and by recovered cell area. Rev A's outline and its 56% stay as released, and the six released revisions keep their RTL, constraints, scripts and patches.

Rev A's routing did not have room to spare. The margins beside the flush macro strips overflowed by 19 tracks at first (R8), and the column edges needed the half-density strips of R10. Timing had room: +0.68 ns at 8.51 ns before power recovery (R13).

Function and netlist
~~~~~~~~~~~~~~~~~~~~

Rev C is built from the sources of release 1.2 (both patches in ``eco/`` applied to a copy) and their synthesis at 8.51 ns, and it reads ``ID`` 0x43484E02 as Rev B3 does. The testbench, the test vectors and both patches are locked for this release, since the bench is what shows that nothing was given away for area. An RTL change for area is made only with a reason from the per-unit area report, as a third patch in ``eco/`` applied after the other two. It may touch no testbench file or vector, it must keep every result at the ports bit for bit, and the locked bench must pass on it unchanged.

Outline
~~~~~~~

The core is whole rows (3.78 um) and sites (0.48 um), with Rev A's margins (15.36 um east and west, 15.12 um north and south). The outline is derived from the bound at every floorplan (``flow/revc/die_size.tcl``): the most rows for which a 3:2 die stays under the bound, then the most sites that keep the die under the bound and its width at most 0.05% over 3:2.

- core 4,119 sites by 346 rows, 1977.12 um by 1307.88 um, 2.586 mm\ :sup:`2`
- die 2007.84 um by 1338.12 um, 2,686,731 um\ :sup:`2`, a ratio of 1.5005
- 347 rows would need a die of at least 2,701,043 um\ :sup:`2`

The macro columns keep their stacks (east 1082 um, west 584 um), which leaves 226 um under the east column instead of 286 um, and 724 um under FD1 instead of 784 um.

Area budget
~~~~~~~~~~~

The core less the macros leaves 2.586 - 0.921 = 1.665 mm\ :sup:`2` for standard cells. Release 1.2's netlist has 1.063 mm\ :sup:`2` with scan flip-flops, 63.8% at the floorplan. Rev B2 routed at 1.161 mm\ :sup:`2` with its spares, which would be 69.7% of Rev C's core.

Our floorplan and scan check holds Rev C to these bars, by our definition (standard cells over core less macros, fill excluded):

================================  =====
stage                             bar
================================  =====
floorplan (after the scan swap)   64%
routed                            70%
================================  =====

The bars are constants of the check, written before the first Rev C run. The sign-off's figure (cells and macros over the core) is recorded beside ours.

The shrink does not fall evenly, because the macro columns keep their size. The middle band is 572 um wide instead of 661 um and 1308 um tall instead of 1368 um, 18% less, the strip under IW1 loses 21% and the region under FD1 8%. Each region's budget is 70% of its rows, Rev A's worst region density at placement (P12). The demand is what Rev A's placement put there:

=============================  ==============  ============  ==============  =========
region                         rows, Rev C     budget at     Rev A placed    over
                               (um\ :sup:`2`)  70%           (P12)           budget
=============================  ==============  ============  ==============  =========
forward stages, under FD1      499,459         349,600       377,130         27,500
north strip                    126,546         88,600        89,354          800
middle band, west              308,232         215,800       257,438         41,600
middle band, east              305,865         214,100       241,056         27,000
east column, under IW1         146,195         102,300       129,436         27,100
pin channels                   191,449         (10%)         18,703          0
=============================  ==============  ============  ==============  =========

At 70% the regions hold about 123,000 um\ :sup:`2` less than Rev A's placement puts there, 11% of the cell area. The middle band is over by 69,000 um\ :sup:`2`, and its units (the rest of the forward transform in the west half; crossbar, mask lanes and butterfly in the east half) give up area first. The levers are:

- synthesis for area on units with slack (the release 1.2 netlist meets 8.51 ns with 0.16 ns to spare at the third forward twiddle unit, and most units have far more),
- power recovery after global routing, which sizes cells down on paths with slack to the 0.1 ns margin, as on Rev A,
- fewer repair and hold buffers: the SRAM clock lead covers most input hold, and electrical repair keeps the margins of Rev A,
- and, with a reason from the report, a third RTL patch.

These levers are not expected to recover 11%. A region above 70% is therefore held only where global routing shows it routable, as the review allows, and each Rev C run record gives the region densities at placement and the overflow at global routing. ``scripts/unit_area.py`` reports cell area by unit from a netlist and by unit and region from a DEF.

Floorplan
~~~~~~~~~

The floorplan keeps Rev A's data flow: the OVB and forward delay strips in the west column, the bin store and working banks in the east column, the middle band between, and the same macro orientations.

- **Channels.** Each face-to-face pair sends 165 to 211 nets across its channel's mouth (Rev A's placement): both write ports' address and data, both read addresses and controls, and the outputs of the read data registers in the channel. The horizontal tracks at the mouth are the channel's width over the 0.42 um pitch on Metal3 and Metal5, of which the routing adjustments leave 0.55 and 0.85, about 3.3 tracks per micron. Rev A's busiest channel (BS2 and BS3, 211 nets) routed at 80 um, 1.25 tracks a net, and every Rev C channel gets that share: OVB and FD0 71 um (185 nets), BS0 and BS1 77 um (202), BS2 and BS3 80 um (211), IW0 and IW1 63 um (165). A 55 um mouth would give about 180 tracks for 200 nets, too few. The narrower channels lift IW1 by 20 um and give the region under it 238 um. Strips that stand back to back stay 10 um apart, since they face no pins.
- **Column-edge strips.** The strips of R10 are derived again from the new macro boxes by the same rule: 30 um beside the inner edge of each column, at half density, down to one strip width below the column.
- **Pins** stay on their edges in their order: ``s_*`` west beside the OVB channel, ``m_*`` east below IW1, APB north over the band, clock, resets and scan south.
- **Grid.** Rev A's layers, widths and pitch: TopMetal1 straps 2.2 um wide, each rail every 75.6 um over the core, and Metal5 straps over the macro strips. The core is 90 um narrower and the cells about 15% denser, and Rev A's drop was under 0.1% at 3% allowed, so the pitch stands. There are 27 VSS and 26 VDD straps. The via stacks from a strap down to the rails block Metal2 to Metal5 at every row, and a strap beside a column's inner edge overflowed that corridor at global routing, so the offset keeps every strap as far as the pitch allows from both macro halos (15.9 um), the first VSS strap 4.48 um inside the core's west edge. Static IR drop is at most 3% per rail, fed at the crossings with the chip's TopMetal2 straps (doc/integration.rst).
- **Spares.** Rev C's base layers will go out too, so it carries Rev B2's groups, tiles, tie rule and ``spare_*`` names, placed by the flow after detailed placement and before the clock tree, where the legalizer makes room. Every tile with rows therefore gets its group, and the groups count in the utilization.

Flow
~~~~

``make revc`` runs from synthesis to GDS in the variant ``base_revc``:

1. synthesis of the release 1.2 sources at 8.51 ns,
2. floorplan with the derived outline, scan swap, macros by query, cut rows and column-edge strips, grid,
3. placement with the scan chains stitched after the first global placement (8 chains, chain 7 on ``pclk``),
4. spare groups, then the clock tree with the SRAM lead and clock-pin slew at most 0.15 ns at typical,
5. global routing with repair to 0.1 ns in hand at slow and hold at slow and fast in both modes, then power recovery to the same margin,
6. detailed routing only with no overflow and setup within 0.1 ns at global routing,
7. a scripted ECO stage on the routed database for the last violations, then fill and GDS.

The congestion map at global routing is committed as a picture beside the layout picture.

Rev C has its own sign-off configuration, named ``channelizer-revc``, which includes the locked Rev C limits (``period_ns`` at most 8.51, ``die_area_um2`` at most 2,700,000), with the doubly patched design and netlist (or the third patch's) and no ``[frozen]`` table, because every layer is new. If the die bound is missed after three well-founded attempts, each addressing a different cause, the goal stays open with its best figure, Rev C is handed off from its best routed database, and the README says that Rev C is not signed off.

Release 2.1: Rev D, Rev C's die at 125 MHz
------------------------------------------

The front end's next converter runs at 62.5 MS/s, and the core clock is twice the sample rate, so the chip wants a 125 MHz (8.00 ns) grade of the block. Rev D is that speed grade: Rev C's function laid out afresh at 8.00 ns in Rev C's abstract (outline, pins and their places, the TopMetal1 grid and its feed points), so that the chip takes either die without change. The seven released revisions keep their RTL, constraints, scripts and patches, and still rebuild.

Function and netlist
~~~~~~~~~~~~~~~~~~~~

Rev D is built from the doubly patched sources of release 1.2, as Rev C is, and reads ``ID`` 0x43484E02, because ``ID`` marks ``STALL_COUNT`` and not the die. The testbench, the test vectors and both patches stay locked, since this release pushes speed and the bench is what shows that nothing else moved.

The first candidate netlist is Rev C's own (``tools/synth_area.tcl`` at 8.51 ns, 63.6% at the floorplan), closed at 8.00 ns by repair in the layout, with no power recovery on the critical units. Any other netlist (another synthesis target or effort, or a third patch) is measured at the floorplan against the 64% bar before it is laid out further, and recorded in runs/synthesis.rst with its area and its slack at placement.

A third RTL patch in ``eco/`` is made only with a reason from a timing report, and only if the budgets below carry its flip-flops, counted before its first run. It touches no testbench file or vector, keeps every port cycle for cycle (the port record of every bench run equals release 1.2's), and the locked bench passes on it unchanged.

Where the time is
~~~~~~~~~~~~~~~~~

Rev C signed off at 8.51 ns with +0.310 ns after repair and power recovery kept 0.2 ns in hand, and the sign-off read the worst paths 0.08 to 0.106 ns worse than the flow (R13, R18). The paths that set the clock are register to register through one multiply:

- In the forward twiddle units the coefficient is already registered (``coef_cos``), and the path is the 17 x 16 multiply and the three-input sums into ``result``.
- In the inverse engine it is ``mul1_im`` to ``im_cos_low`` in ``u_multiplier1``, inside a pass that already uses the whole nine-cycle bound, so it must close by sizing.

Before power recovery, Rev C's global routing read +0.770 ns at 8.51 ns on the release 1.2 netlist (R18 C1), and the Rev C netlist placed 0.13 ns slower, which puts it near +0.13 ns at 8.00 ns before repair. The twiddle units sit under FD1, the densest region of Rev C (83.1% routed), and the inverse engine's multipliers under IW1 (80.5%), so upsizing lands there first.

A register inside the twiddle multiply-add (a cut of the product before the final sums) would shorten the path, but it costs about 107 scan flip-flops per table unit, some 20,000 um\ :sup:`2` for the three (1.2 points), and needs a register taken out elsewhere in the forward pipeline to keep the latency. Moving the table lookup a cycle earlier would not help, because ``coef_cos`` is already a register. The cut is made only if repair cannot close the twiddle paths and the budgets carry it.

The placement that set the budgets below (run D1, Rev C's netlist in Rev C's floorplan at 8.00 ns, the record in runs/) read -0.063 ns at placement before repair, +0.444 ns after repair at the clock tree and +0.390 ns after repair at global routing, with no recovery.

Port budgets
~~~~~~~~~~~~

The outside delays and the 0.2655 ns setup uncertainty stay as they are. The uncertainty is now 3.3% of the period, above the 3% asked. The inside budgets are the period less the outside delay and the uncertainty:

==========================  ==============  ==========
interface                   outside         inside
==========================  ==============  ==========
west inputs                 3.4 ns          4.33 ns
east outputs                4.3 ns          3.43 ns
``m_ready``                 4.3 ns          3.43 ns
APB, both ways              11 ns of 25 ns  13.25 ns
==========================  ==============  ==========

The crossing, reset and scan-port bounds follow the period as the constraints write them.

The OVB read path has nothing to size. At 8.00 ns the 512x32 read leaves 8.00 - 6.89 - 0.27 = 0.84 ns before the lead, for the wire to the read data register, its setup and skew, so it needs an SRAM clock lead of about 0.39 to 0.47 ns. Rev C's leads (0.52 to 0.60 ns ungated) cover it, and the clock report keeps the window's lower edge at 0.4 ns.

Area is the binding budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

One point of our utilization is 16,650 um\ :sup:`2` in this die (1.665 mm\ :sup:`2` of core less macros). Rev C used 63.6% at the floorplan and 68.8% routed against the bars of 64% and 70%, which stay as constants of the floorplan and scan check. A Rev D netlist may therefore grow by at most 0.4 points (about 6,600 um\ :sup:`2`) before the floorplan, and the layout may add at most 1.2 points more than Rev C's did after it.

Synthesis buys slack with area. The release script's 0.15 ns of estimated slack over the high-effort netlist cost 7,853 um\ :sup:`2` (0.47 points), more than the 0.4 points left, and the free-clock builds cost 2.4 to 2.7 points. A netlist synthesized for 8.00 ns is therefore likely over the floorplan bar, and Rev C's netlist goes first. The bars and the die stay, and the three-attempt rule covers a bar as it covers the period.

Region budgets
~~~~~~~~~~~~~~

The budgets come from D1's placement of the Rev D netlist at 8.00 ns, with sizing counted where it lands (``scripts/unit_area.py``, cells by centre), against Rev C's placed and routed figures. Each region's routed budget is Rev C's routed figure, which global routing showed routable, and the 1.2 points (20,000 um\ :sup:`2`) that the 70% bar leaves above Rev C go to the least dense regions, 16,000 um\ :sup:`2` to the east half of the middle band and 4,000 um\ :sup:`2` to the north strip:

=============================  ==============  ===============  ===============  ===============
region                         rows            Rev C placed     D1 placed        budget routed
                               (um\ :sup:`2`)  (um\ :sup:`2`)   (um\ :sup:`2`)   (um\ :sup:`2`)
=============================  ==============  ===============  ===============  ===============
forward stages, under FD1      504,773         407,451 (80.7%)  408,465 (80.9%)  419,667 (83.1%)
west channel                   42,599          4,959 (11.6%)    4,955 (11.6%)    4,260 (10%)
north strip                    126,526         87,969 (69.5%)   89,151 (70.5%)   97,405 (77.0%)
middle band, west              308,232         243,850 (79.1%)  244,594 (79.4%)  253,183 (82.1%)
middle band, east              305,884         225,069 (73.6%)  224,644 (73.4%)  249,034 (81.4%)
east channels                  127,589         13,797 (10.8%)   13,927 (10.9%)   12,759 (10%)
east column, under IW1         162,144         126,979 (78.3%)  126,246 (77.9%)  130,519 (80.5%)
=============================  ==============  ===============  ===============  ===============

FD1's and IW1's regions are held to Rev C's routed densities unless global routing shows more routable.

- **Under FD1.** Of Rev C's 419,667 um\ :sup:`2` routed there, 412,803 is ``u_fwd_fft``, so moving every other unit out frees only 6,864 um\ :sup:`2`, and the west half of the band beside it is at 82.1% already. In D1 the only other unit there is the overlap buffer's read logic (2,273 um\ :sup:`2`), whose place is the west channel beside the OVB and which the placer may move there. The forward transform stays whole, and the twiddle units' upsizing must fit in the 11,200 um\ :sup:`2` between D1's placement and Rev C's routed figure.
- **Under IW1.** At 8.00 ns the timing-driven placement pulls the output formatter toward the east pins: D1 put 52,868 um\ :sup:`2` of ``u_output_formatter`` under IW1, where Rev C's placement had almost only the inverse engine (124,573 um\ :sup:`2`). About 54,000 um\ :sup:`2` of the inverse engine leaves the region for the middle band (85,313 um\ :sup:`2` of it in the east half and 78,119 in the west half in D1), and the formatter's 47,000 um\ :sup:`2` leaves the west half of the band for the region under IW1. The region's total stays at 77.9%, under Rev C's routed 80.5%, and the middle band's totals barely move. The cost is wiring between the inverse engine's parts, which crosses the corridor at IW1's south-west corner, and global routing must show it routable.
- **Means.** A placement density limit on one region made global placement diverge (C17), so the regions are met by where the other units' cells go, not by a cap. Each run record gives the region table at placement and routed and the overflow at global routing.

Layout
~~~~~~

``make revd`` runs from Rev C's netlist to GDS in the variant ``base_revd``:

1. Rev C's floorplan: outline derived from the bound, scan swap, macros by query with Rev C's channels, cut rows and column-edge strips, the grid with Rev C's offset,
2. the pins read from Rev C's final DEF and fixed as the floorplan is made, shape for shape; the pin placement step is a copy of the database, so the pin placer never runs (the flow otherwise places pins after a first global placement within each edge's span, which moves them when the netlist or a macro moves),
3. the first placement without pins and the scan stitch by location (8 chains, chain 7 on ``pclk``), then timing-driven placement,
4. spare groups as on Rev C (Rev B2's groups, placed after detailed placement and before the tree), then the clock tree with the SRAM lead and clock-pin slew at most 0.15 ns at typical,
5. global routing with repair to 0.2 ns in hand at slow at 8.00 ns and hold at slow and fast in both modes, and no power recovery,
6. detailed routing only with no overflow and setup within 0.1 ns of the margin (at least +0.1 ns) at global routing,
7. the Rev B rounds at 8.00 ns as the scripted ECO stage on the routed database, then fill and GDS.

Macros, channels and strips may move where a run shows why, as long as the pins, the TopMetal1 straps and the feed points stay. None moved. The runs of R19 added to Rev C's flow:

- the inverse engine's clock gate fixed at the mouth of its banks' channel before the tree, since among the engine's registers in the middle band it left the gated SRAM lead at 0.16 ns,
- a buffer beside each SRAM input whose driver stands behind a macro, and a 35% slew margin, since the SRAM inputs' 0.595 ns is the only slew limit that repair comes near and the routers take such nets different ways round the macro,
- electrical repair once more after timing repair at global routing, and on the extracted wires after detailed routing, where the smallest drivers over their load less the margin get the next size,
- global-route adjustments of 0.2, 0.3, 0.1 and 0.1 on Metal2 to Metal5 (Rev C: 0.3, 0.45, 0.15, 0.15), since every edge that ran over at IW1's south-west corner had tracks free under the adjustment and detailed routing takes seconds,
- a route gate that also counts the final global routes' gcells over capacity and any slew or load over its limit.

The congestion picture at global routing is drawn from the router's own gcell grid (``scripts/congestion_grid.tcl`` reads capacity, blocked tracks and usage of every gcell and layer from the global-route database, and ``scripts/layout_picture.tcl`` draws the viewer's routing congestion heat map from them), for Rev C and Rev D alike. It replaces the estimate of release 2.0.

Sign-off
~~~~~~~~

Rev D has its own sign-off configuration, named ``channelizer-revd``. It includes the locked Rev D limits (``period_ns`` at most 8.00, ``die_area_um2`` at most 2,700,000), with the doubly patched design (or the third patch's), the Rev D netlist, ``CLK_PERIOD`` 8.00 and the power workload at 8.00 ns, whose figure (about 108 mW by scaling Rev C's) is recorded beside Rev C's 101.9 mW. Its ``[frozen]`` table holds ports, pins, pin order, outline and the TopMetal1 layer against Rev C's final DEF. The own checks run on Rev D as on Rev C, with Rev C's bars.

If 8.00 ns or a bar is missed after three well-founded attempts, each on a different cause, the miss stays in ``signoff/pending`` with its best figure (for the period, the sign-off's worst slack at 8.00 ns and the period that it implies) and what limits it, Rev D is handed off from its best routed database, and the README says that Rev D is not signed off.

Release 2.2: Rev E, the 125 MHz grade within Rev C's power
----------------------------------------------------------

The payload's supply budget for the channelizer was set with Rev C's workload power, 101.9 mW. Rev D draws 109.4 mW at 8.00 ns, so it cannot take Rev C's place on that budget. Rev E is Rev D's function, clock and abstract (Rev C's outline, pins in their places, TopMetal1 grid and feed points) at no more than 101.9 mW on the workload at 8.00 ns, so that the chip takes Rev C, Rev D or Rev E with no change to its supply. The eight released revisions keep their RTL, constraints, scripts and patches.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Leakage is negligible (0.016 mW), so the power is energy per cycle times the clock. Rev D spends 874.9 pJ a cycle and Rev C 867.4 pJ. The goal is 815.2 pJ, 59.7 pJ (7.46 mW at 8.00 ns) less than Rev D. We sum the sign-off's own power runs instance by instance (``scripts/power_breakdown.py``, ``make power-breakdown``, runs/power_breakdown.txt), with combinational cells and clock buffers under the unit whose registers their fan-out reaches. The sums equal the sign-off's total and its four groups to 0.001 mW:

=================  ========  ========
group (mW)         Rev C     Rev D
=================  ========  ========
clock              14.607    15.832
sequential         55.305    59.007
combinational      11.884    13.145
macro              20.127    21.372
total              101.923   109.356
=================  ========  ========

Registers draw more than half of the power, and their clock pins most of that, since a scan flip-flop takes about 43 fJ a cycle from its clock whether or not its data moves. ``u_fwd_fft`` takes 67.8 mW of Rev D's 109.4, ``u_inverse_engine`` 15.8 and ``u_config_regs`` 8.5. The register banks that matter here (Rev D, sequential power of the bank's own registers):

=================================================  =========  ======  ====================================
bank                                               registers  mW      loads
=================================================  =========  ======  ====================================
stage 3 delay line (63 words)                      2,016      14.455  every edge
stage 4 delay line (31 words)                      992        7.183   every edge
stages 5 to 8 delay lines                          832        6.081   every edge
carrier table                                      512        2.754   on its APB write
profiles (staged and active)                       608        3.263   on their APB writes
``BLOCK_COUNT``, ``OVERRUN_COUNT``, ``STALL_MAX``  58         0.306   on their events or writes
formatter FIFO storage                             480        2.122   one entry on a push
crossbar side stages                               213        0.982   on the request pipe's valids
scheduler table state                              109        0.506   on a grant, and while the lane walks
=================================================  =========  ======  ====================================

Power recovery is counted at no more than 0.1% (R14 measured 0.107% with 1 ns of slack to spend), so it has no part in the budget.

Means
~~~~~

Two means, both in a third RTL patch (``eco/low_power.patch``, applied after the other two):

- **Banks that load rarely**, each register group behind its own clock gate whose enable is the group's old load condition, with the hold multiplexer removed: the 32 carrier entries, the 8 staged and 8 active profile words, ``BLOCK_COUNT`` (on ``blk_done``), ``OVERRUN_COUNT`` (on the overrun event or its write) and ``STALL_MAX`` (on a rise of the count or its write), each of the 16 FIFO entries (on a push to it), the crossbar's three side stages on one gate enabled as the mask lanes' gates are (any of the three valids, each stage keeping its own load condition), the scheduler's grant group (``snap_*``, ``ctx_*``, ``lane_req_pair``, ``lane_req_negate``) and request group (``lane_on``, ``lane_index``, ``lane_req_bin*``, ``lane_req_offset*``). That is 70 gates over 1,980 registers. Their registers drew 9.93 mW in Rev D. Gated, they draw only in their load cycles, and the tree below each gate stops with them. The gates themselves cost about 22 fJ a cycle each (0.19 mW for 70), so we expect 9 to 11 mW.
- **Stage 4's delay line as an addressed line**: 30 rows of 32 bits, each behind its own gate, written one a cycle from ``feedback_data`` by a pointer that steps every edge, and a 32-bit output word that takes the row the same edge overwrites through an AND-OR read. The line returns exactly the word that the shift line returned, zero for the first 31 cycles after reset. It clocks 32 output registers, one row and a 5-bit pointer a cycle instead of 992 registers. Less the read multiplexer's and write bus's switching and 30 gates, we expect 5 to 6 mW.

Together we expect 92 to 95 mW at 8.00 ns. The first Rev E layout drew 91.6 mW, the banks 9.0 mW and stage 4's line 4.9 mW less than in Rev D, and the clock tree 3.6 mW less (R20). Stage 3's line would save about twice stage 4's, but it costs twice the area in the forward transform's region, which is already over its budget (next section). It is held as the next means if Rev E misses the goal.

Stays ungated, because it loads on every edge or is not worth a gate: ``STATUS`` and the stall count, the crossbar's bank address, select, data and valid registers, the scheduler's 76 ``entry_*`` copies, walk state and ``elapsed``, the remaining delay lines (stages 3, 5 to 8), the pipelines of the forward and inverse transforms. The clock tree above each gate keeps running.

Area
~~~~

One point of our utilization is 16,650 um\ :sup:`2`. Synthesis of the gated banks alone (``tools/synth_area.tcl``, as Rev C's netlist) took 33,645 um\ :sup:`2` (2.0 points) off the netlist, 22,357 of it in ``u_config_regs`` and 9,846 in the formatter, with the 70 gates (2,160 um\ :sup:`2`) counted. Stage 4's addressed line adds 10,450 um\ :sup:`2` (0.63 points), of which 925 are its 30 gates. Stage 3's would add 20,960. Rev C's netlist stood at 63.6% at the floorplan against the 64% bar, so Rev E's should stand near 62.2%, and the netlist is measured at the floorplan before it is laid out further.

The region budgets of Rev D stand. The area freed lands where the banks are, in the north strip and the west half of the middle band (``u_config_regs``) and under IW1 (the FIFO, 9,846 um\ :sup:`2`, against that region's 1,000 um\ :sup:`2` over budget in Rev D). Stage 4's read multiplexer lands with the forward transform, under FD1 (84.1% routed in Rev D against 83.1%) or in the west half of the middle band (82.3% against 82.1%), and the region table at placement shows which.

Function and checks
~~~~~~~~~~~~~~~~~~~

Every gate is the existing ``clock_gate`` wrapper with its test enable on ``scan_en``, so scan shift opens every gate and the stitch traces clocks through them. Every new gate also opens while the core reset is asserted: the banks take the reset from the reset synchronizer's register, and a simulator that starts that register at 0 sees no falling edge on it, so a closed gate would leave the bank unreset (R20, E0). A gated group loads exactly on the edges on which it loaded before, and every port shows what release 1.2 shows, cycle for cycle: the port record of every bench run (east port on ``clk``, APB outputs on ``pclk``) equals release 1.2's. ``ID`` stays 0x43484E02. The testbench, the vectors and both released patches stay locked.

- The gate checks (``scripts/gate_checks.sh``) run every bench run and the slot order run with the existing unit checks and one check per new gate, computed from the module's own inputs: no gated edge outside the group's load condition and none missed, the delay line's rows written once each in turn and its word equal to ``feedback_data`` 31 edges before. Each gate must be seen stopped in every run and running in at least one, and the record names the runs. The ``registers`` run writes all 32 carriers and both words of all 8 profiles. The checks are seen to fail on a copy with one enable stuck at 0 and one stuck at 1, and the port comparison on a record with one line changed.
- Mutants are drawn over the patched RTL against the same bars, and a survivor gets a unit check or a trace and is listed.
- Each enable is timed to its gate's clock pin, which the tree reaches before the registers. Most enables come from registered strobes, but the scheduler's two gates take ``start_grant``, which is combinational from the inverse engine's reservation, as the engine's own gate already does.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

``make reve`` runs Rev D's flow in its own variant (flow/reve), from Rev E's netlist: Rev C's floorplan, Rev C's pins fixed with no pin placer, the inverse engine's gate at its banks' channel, the SRAM input buffers, spares as on Rev C, 8 scan chains with chain 7 on ``pclk``, the tree with the SRAM lead windows and clock-pin slew at most 0.15 ns at typical, repair to 0.2 ns in hand at slow at 8.00 ns and hold at slow and fast in both modes, no power recovery, the route gate, routed-wire repair, the Rev B rounds as the ECO stage, fill and GDS. Two hooks differ from Rev D's:

- each new gate is placed at the centre of the registers that it clocks before the tree, so that the gated net stays short and the enable does not cross the die,
- the routed-wire repair reads each driver's capacitance limit from the slow library for every drive strength, where Rev D's takes 0.3 pF for the smallest size only.

Rev E's sign-off configuration, ``channelizer-reve``, includes the locked Rev E limits (``period_ns`` at most 8.00, ``die_area_um2`` at most 2,700,000, ``power_mw`` at most 101.9), with the patched design, the Rev E netlist, ``CLK_PERIOD`` 8.00, the workload at 8.00 ns and a ``[frozen]`` table of ports, pins, pin order, outline and TopMetal1 against Rev C's final DEF. The breakdown is made again from Rev E's sign-off beside Rev D's and Rev C's, with each means' measured saving. If 101.9 mW, 8.00 ns or a bar is missed after three well-founded attempts, each on a different cause, the miss stays in ``signoff/pending`` with its best figure and what limits it, and Rev E is handed off from its best routed database as not signed off.

Releases 2.3 to 2.5: the register bridge under either reset
------------------------------------------------------------

Release 2.3 reset the bridge's transfer logic from the synchronized copy of ``presetn`` (``eco/apb_reset.patch``, the fourth RTL patch), release 2.4 loads the held words while the bridge is idle and raises the request an edge after the take (``eco/apb_request.patch``, the fifth), and release 2.5 ends a transfer that meets a core reset after its take with ``pslverr`` (``eco/apb_core_reset.patch``, the sixth), as described under "Clocks" above. Every revision carries all three. A release-2.5 copy of each released design has them applied after its own patches (``make r25-sources``), and each revision's layout takes the change by release 1.1's functional ECO, so that ports, pins, outline, grid, macros and the clock tree but for the new flip-flops stay as they were:

- Rev A, Rev C, Rev D and Rev E: the bridge ECO on the layout of their release (``make reva``, ``revc-bridge``, ``revd-bridge``, ``reve-bridge``), with the reference netlist synthesized as that layout's netlist was, then the revision's rounds at its own clock.
- Rev B: Rev B's rounds on the mended Rev A. Rev A1 and Rev B1: release 1.1's ECO on the mended Rev A and Rev B. Rev B2 and Rev B3: the spare groups and the metal-only change on those, so the Rev B line keeps its rules.
- Rev E1: the bridge ECO on release 2.3's Rev E1, which is release 2.2's Rev E with the fourth patch laid in. Its function is now Rev E's, and only its layout differs.

Five flip-flops join ``pclk`` in each revision (two transfer-reset stages, ``done``, ``taken`` and ``reset_seen``; only ``taken`` and ``reset_seen`` on Rev E1) and are stitched into chain 7. ``ID`` stays as it is in every revision, since ``ID`` marks the register map.

Verification
------------

The reference model (model/) implements the arithmetic above and the carrier rules of doc/interface.rst, and gives the expected output bit for bit. The self-checking testbench is written from the specification, not by the RTL's author, and compares every output sample, register read and status bit with the model.

===============  ===============================================================================
run              what it covers
===============  ===============================================================================
workload         sustained traffic at full input rate with 200 points of carriers. It measures
                 the forward and inverse points per 512 cycles and gives the activity for power.
small25          25 carriers of 8 points, the latency-bound load, every block served whole, then
                 the other 200-point loads in their worst order (nine of 8 points before one of
                 128, three of 64 before one of 8) with ``m_ready`` low for 16 cycles a block
edge_bins        carriers whose bins wrap past bin 0, odd center bins on odd and even blocks
overload         32 carriers of 8 points and a 128-point carrier last, of which 25 are served,
                 exactly as the model predicts, with the overrun bit and counter. Then blocks
                 of 456 and of 200 points alternate, and every 200-point block is served whole.
rewrite          a carrier entry and its profile rewritten while the carrier runs. Every block
                 matches the model with either the old or the new setting for the whole block.
core_reset       ``rst_n`` alone, at every phase of an APB write in mid-traffic, followed by an
                 access in the first cycle after the reset ends. Then 6 ns resets swept over a
                 waiting write: each write ends with ``pslverr`` or done, and never hangs.
apb_reset        the same with ``presetn`` alone
wide_mask        a carrier whose mask does not fit. It sends nothing and sets
                 ``STATUS.config_error``, and the other carriers stay bit-exact.
backpressure     ``m_ready`` low for 16 cycles per block without loss, then longer, with blocks
                 skipped only by the overrun rule. Then a 128-point carrier before nine of 8
                 points, whose slots are reused while it is read out, with the 16-cycle stall
                 moved through the block.
gaps             input gaps of any length, and samples offered one cycle after another
random           random carrier tables, profiles, gaps and back-pressure against the model
registers        register map, reset values, write-one-to-clear, counters, error responses and
                 the collisions of doc/interface.rst. A read with a core reset swept over it in
                 2.5 ns steps returns the value read or ``pslverr``, never other data.
slot_order       a table of 176 points (64, 8, 8, 32, 8, 8, 16, 32) with ``m_ready`` high in
                 2 of every 7 cycles, so that both slots' passes are ready in the same cycle
                 once a block. Every block is served whole and checked exactly against the
                 model. It is run by the unit checks only, because sign-off takes 12 runs.
===============  ===============================================================================

An assertion in ``bin_store`` fails if a bank is read in a cycle in which the next block is written to it. A pair is read only once it is complete, so such a read may return a word that the next block has already rewritten. The sign-off command runs the testbench on the RTL and the netlists, with mutants from the first landing at which it passes and coverage from RTL freeze on. A mutant that survives gets a better test.

Our own scripts cover what the sign-off command does not measure:

=============================  ===============================================================
check                          passes when
=============================  ===============================================================
scan shift simulation          a pattern shifted through each of the 8 chains comes out intact
four-state simulation          no control output (``m_valid``, ``pready``, ``pslverr``) is
                               unknown after reset
floorplan check (CI)           utilization by our definition is at most 56% plus the script's
                               tolerance, the die is 3:2 within one placement site, each edge
                               has the pin count of the port table, and macro orientation,
                               keep-outs, chains and routing layers match this plan
clock report                   skew and insertion delay per clock are reported, with the
                               lead of every SRAM clock pin
IR-drop feed points            the supply sources of the IR-drop analysis sit where the chip's
                               TopMetal2 straps cross our straps
unit checks                    the testbench passes its 12 runs and the ``slot_order`` run
                               with checks bound into the inverse engine and both mask
                               lanes. Each gated clock runs exactly in the cycles that
                               "Clocks, resets and modes" gives, every pass issued while
                               both slots are ready belongs to the carrier started first,
                               and the ``slot_order`` run reaches that state at least once.
                               Every SRAM clock pin follows its clock, the two ports of a
                               macro never address one word in the same cycle, and the
                               delay, mask and BIST pins keep their ties
Rev B ECO diff                 the macros' places and the grid's shapes of Rev B equal Rev A's
                               (and those of Rev A1 and Rev B1 equal their 1.0 layouts', Rev
                               B2's Rev B1's and Rev B3's Rev B2's)
routed floorplan and scan      Rev A1, Rev B1, Rev B2 and Rev B3 hold the routed utilization
check                          bar of 62%, and their chains the checks above, wider in balance
                               by the flip-flops that the functional ECO added
four-state simulation on the   as above, on the patched RTL of release 1.1 and on the doubly
patched RTL                    patched RTL of release 1.2
unit checks of the patched     as above, on the patched RTL and testbench of release 1.1 and
releases                       of release 1.2
metal-only guard               Rev B3's stage stops before writing if any cell of Rev B2's base
                               layers would be added, removed, moved or resized
=============================  ===============================================================
