=================================
Jaleo-NR specification
=================================

Jaleo-NR is the deep-filtering noise-reduction engine of a hearing-assist earbud SoC. One instance serves four audio
streams: two hearing-assist beams (streams 0 and 1), the call uplink (stream 2) and the call downlink (stream 3). Every
2 ms the audio DSP sends each stream a frame of 256 complex bins over a 64-bit AXI4-Stream. The block computes 96
features from the frame, runs a small recurrent network on them, and returns the frame with interpolated band gains
applied to bins 32 to 255 and an order-5 complex deep filter applied to bins 0 to 31. The core runs at 1.125 GHz on
``core_clk``. Configuration and weight loading use AHB-Lite on the 400 MHz fabric clock ``hclk``.

The ports, registers and memory map, and the outcome wherever requests meet on one resource, are given in the
interface description (Jaleo-NR interface, sections 1 to 6). The C reference model in ``model/`` follows this
specification bit for bit.

1. Data flow
============

A frame enters on the input stream, two bins a beat, and is written into the frame buffer slot of its stream. The
feature stage reads the bins as they arrive and writes 96 INT8 features into the state memory. When the last beat
is in and the features are written, the frame joins the sequencer's queue. The sequencer runs the four layers of the
network on the MAC array, one weight row a cycle, with the activation unit between layers. The gain head gives 32
band gains and the deep-filter head gives five complex taps for each of bins 0 to 31. The output then reads the
frame back, applies the deep filter to bins 0 to 31 and the interpolated gains to bins 32 to 255, and sends the
frame on the output stream. The slot of the frame is free after its last output beat.

The units are listed in the following table.

======  ==================  ========================================  ============================================
ID      Unit                Modules                                   Function
======  ==================  ========================================  ============================================
JN-1    Stream input        ``stream_in``                             Receive, framing checks, frame buffer port
JN-2    Feature stage       ``feature_stage``                         Band powers, log2, normalized spectra
JN-3    MAC array           ``mac_array``, ``mac_lane``,              LANES INT8 lanes, weight bus, broadcast
                            ``weight_bus``
JN-4    Activation unit     ``act_unit``                              Requantization, sigmoid, tanh, GRU update
JN-5    Gain stage          ``gain_stage``                            Gain interpolation and multiply
JN-6    Deep filter         ``deep_filter``                           Order-5 complex filter, history shift
JN-7    Stream output       ``stream_out``                            Transmit, ordering, back-pressure
JN-8    Sequencer           ``sequencer``                             Frame queue, sweeps, state memory port
JN-9    Host interface      ``ahb_regs``, ``weight_loader``           AHB-Lite slave, registers, handshakes
JN-10   Infrastructure      ``reset_sync``, ``sync_2ff``,             Wrappers of synchronizers, clock gates and
                            ``clock_gate``, ``sram_*``                SRAMs
======  ==================  ========================================  ============================================

2. Number formats and shared arithmetic
=======================================

2.1 Formats
-----------

The formats below are used throughout. A value in Qm.n has n fraction bits.

=====================  ======================  =========================================
Quantity               Format                  Range
=====================  ======================  =========================================
Input and output bin   two signed 16-bit       real part in the low half of 32 bits
Feature                signed 8-bit            -128 to 127
Pre-activation         signed 16-bit, Q3.12    -8.0 to 8.0
Dense output, DF tap   signed 8-bit, Q0.7      tanh output
Gate, band gain        unsigned 8-bit, Q0.8    0 to 255 (255 stands for 1 - 1/256)
GRU state              signed 16-bit, Q0.15    stored in the state memory
Weight                 signed 8-bit            any
Bias                   signed 32-bit           any
Accumulator            signed 32-bit           wraps, never reached by 128 products
=====================  ======================  =========================================

2.2 Requantization
------------------

Every requantization rounds half away from zero and then saturates. For a shift s, ``round_shift(v, s)`` is v when s
is 0. Otherwise it is ``(v + 2^(s-1)) >> s`` for v of at least 0, and ``-((-v + 2^(s-1)) >> s)`` for negative v. The
sum of an accumulator and its bias is formed exactly (33 bits) before the shift. ``sat16`` and ``sat8`` clamp to the
signed 16-bit and 8-bit ranges. The functions ``round_shift``, ``sat16``, ``sat8``, ``tanh8``, ``tanh16`` and
``sigmoid8`` of ``jaleo_pkg`` are the reference, and the C model has the same functions.

Three shifts are set in the SHIFT register: ``shift_dense`` for the input layer, ``shift_gru`` for the GRU and
``shift_head`` for both heads. The pre-activation of an output with accumulator a and bias b is
``p = sat16(round_shift(a + b, shift))``.

2.3 Activations
---------------

Both activations are piecewise linear in the magnitude m = abs(p) of a Q3.12 pre-activation (m up to 32768).

The magnitude of tanh in Q0.12 is m below 2048, ``1024 + (m >> 1)`` below 6144, and 4096 above. The sign of p is
applied to it before rounding and saturation, giving t. ``tanh8`` is ``sat8(round_shift(t, 5))`` (Q0.7) and
``tanh16`` is ``sat16(t << 3)`` (Q0.15), so a negative full scale gives -128 and -32768.

The upper branch of sigmoid in Q0.12 is ``2048 + (m >> 2)`` below 4096, ``3072 + ((m - 4096) >> 3)`` below 12288,
and 4096 above. For negative p the level is 4096 minus that value. ``sigmoid8`` is ``(level + 8) >> 4`` clamped to
255.

3. Feature stage
================

3.1 Band powers
---------------

The power of bin b is ``P[b] = re^2 + im^2``, an unsigned 32-bit value (at most 2^31). The 32 bands have the
following first bins, and band 31 ends at bin 255. Every band starts on an even bin, so both bins of a beat fall in
one band.

=========  =================================================================================
Bands      First bin
=========  =================================================================================
0 to 15    0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 28, 32, 36
16 to 31   40, 44, 50, 56, 64, 72, 82, 92, 104, 116, 130, 146, 164, 184, 206, 230
=========  =================================================================================

The band energy E[k] is the exact sum of P over the band (at most 2^36, held in 40 bits).

3.2 Log compression
-------------------

For E of at least 1, let m be the position of its most significant one (floor of log2 E) and f the two bits below
it: ``(E >> (m - 2)) & 3`` for m of at least 2, ``(E & 1) << 1`` for m equal to 1, and 0 for m equal to 0. The log
value is ``L = 4m + f``, and L is 0 for E equal to 0. Feature k (0 to 31) is ``sat8(L - 64)``.

3.3 Normalized spectra
----------------------

Let M be the largest of abs(re) and abs(im) over bins 0 to 31 (at most 32768). The block shift is 0 when M is at most
127, and otherwise the bit length of M minus 7 (9 for M equal to 32768). Features 32 + 2b and 33 + 2b are
``sat8(round_shift(re[b], shift))`` and ``sat8(round_shift(im[b], shift))`` for b from 0 to 31.

The feature stage tracks M while beats 0 to 15 arrive, and then reads words 0 to 7 of the slot back from the frame
buffer to normalize them. The 96 features of stream s are written into state memory words ``0x40 + 12s`` to
``0x4B + 12s``, feature i in byte ``i mod 8`` of word ``i / 8``.

4. Network
==========

4.1 Layers
----------

The network has an input dense layer (96 to 64, tanh), one GRU of 64 units, a gain head (64 to 32, sigmoid) and a
deep-filter head (64 to 320, tanh). It has 53,248 weights and 672 biases. The input x is the feature vector.

========================  ===========================================================================
Output                    Definition
========================  ===========================================================================
Dense a[u]                ``tanh8(sat16(round_shift(W_d[u] . x + b_d[u], shift_dense)))``
Reset gate r[u]           ``sigmoid8(sat16(round_shift(W_ir[u] . a + W_hr[u] . h8 + b_r[u], shift_gru)))``
Update gate z[u]          ``sigmoid8(sat16(round_shift(W_iz[u] . a + W_hz[u] . h8 + b_z[u], shift_gru)))``
Candidate input part      ``xn[u] = sat16(round_shift(W_in[u] . a + b_in[u], shift_gru))``
Candidate recurrent part  ``hn[u] = sat16(round_shift(W_hn[u] . h8 + b_hn[u], shift_gru))``
Candidate n[u]            ``tanh16(sat16(xn[u] + round_shift(r[u] * hn[u], 8)))``
New state h'[u]           ``sat16(n[u] + round_shift(z[u] * (h[u] - n[u]), 8))``
Gain g[j]                 ``sigmoid8(sat16(round_shift(W_g[j] . h8' + b_g[j], shift_head)))``, j 0 to 31
DF tap t[j]               ``tanh8(sat16(round_shift(W_f[j] . h8' + b_f[j], shift_head)))``, j 0 to 319
========================  ===========================================================================

The state h of a stream is 16 bits. The MAC array sees ``h8[u] = sat8(round_shift(h[u], 8))``, and the heads see
h8' from the new state. The state of a stream reads as zero until its first frame has written it. Tap j of the
deep-filter head belongs to bin ``j / 10``, tap index ``(j mod 10) / 2``, real part for even j and imaginary part for
odd j.

4.2 Sweeps
----------

The MAC array works in sweeps. A sweep streams one input vector past the lanes, one element a cycle, and each busy
lane accumulates one output. The accumulator loads the product on the first cycle of a dot product and adds it on
the others, so sweeps run back to back. The tasks of each layer are given to lanes in order, task ``s * LANES + l``
to lane l in sweep s, and the last sweep of a layer may leave lanes idle.

==========  =======  ===========================================  ===============================================
Layer       Tasks    Task t                                       Sweep input, cycle c
==========  =======  ===========================================  ===============================================
Dense       64       output a[t]                                  x[c], c 0 to 95
GRU         192      r[t] (t < 64), z[t-64] (t < 128), candidate  a[c] for c < 64, h8[c-64] for c from 64 to 127
                     pair of unit t-128
Heads       352      g[t] (t < 32), DF tap t-32                   h8'[c], c 0 to 63
==========  =======  ===========================================  ===============================================

A candidate lane restarts its accumulator at cycle 64, so that its input part ends at cycle 63 and its recurrent
part at cycle 127. The cycles of one frame are given in the following table for the accepted lane counts.

=======  ======  =====  =====  =========  ============  =======  ====================
LANES    Dense   GRU    Heads  MAC total  Other (est.)  Frame    53,000 / LANES + 450
=======  ======  =====  =====  =========  ============  =======  ====================
32       192     768    704    1,664      290           1,954    2,106
28       288     896    832    2,016      290           2,306    2,343
24       288     1,024  960    2,272      290           2,562    2,658
=======  ======  =====  =====  =========  ============  =======  ====================

The other cycles are the 84 bias rows, the drains between layers, the state update and the pipeline fill.

4.3 Lane count
--------------

LANES is a parameter of ``jaleo_pkg``, accepted from 24 to 32, and the RTL works at every value in that range. Trial
synthesis at 32 lanes gave 69,910 cells (run R01), well above the planned 50,000. A lane costs about 830 cells, so
24 lanes come nearest the plan, and the block is built with 24 lanes. The planned size is corrected to the count
measured at 24 lanes (section 11). The measured cycles of the testbench's workload run are given in the following
table (run R04).

=======  ============  =============  ================  ===============
LANES    Frame cycles  Bound          Latency cycles    Bound
=======  ============  =============  ================  ===============
24       2,407         2,658          2,565             2,900
28       2,162         2,343          2,320
32       1,817         2,106          1,988             2,400
=======  ============  =============  ================  ===============

4.4 Weight image
----------------

The weight image is a stream of INT8 weights in sweep order, packed 32 to a 256-bit row with no padding, weight k in
byte ``k mod 32`` of row ``k / 32``. The dense layer comes first, then the GRU, then the heads. For each sweep in turn, for each cycle c, it holds the weight of every busy lane
in lane order. The 53,248 weights fill rows 0 to 1,663 at any lane count. At 32 lanes one row is exactly one cycle's
weights. Below 32 lanes the weight register is the newer row of a two-row window, and a registered byte select
stage, generated only below 32 lanes, gives each lane its weight. The window advances by the number of busy lanes
each cycle, in steps of 8 bytes at 24 lanes. The broadcast gets one matching delay stage.

The biases follow as 84 rows from row 1,664, bias k in bits ``32(k mod 8) + 31`` to ``32(k mod 8)`` of row
``1664 + k / 8``. Their order is independent of the lane count.

=============  =====================================================
Bias index k   Bias
=============  =====================================================
0 to 63        ``b_d[k]``
64 to 127      ``b_r[k - 64]`` (input and recurrent biases summed)
128 to 191     ``b_z[k - 128]`` (summed likewise)
192 to 255     ``b_in[k - 192]``
256 to 319     ``b_hn[k - 256]``
320 to 351     ``b_g[k - 320]``
352 to 671     ``b_f[k - 352]``
=============  =====================================================

Row r of the image lies in weight bank ``r / 256`` at address ``r mod 256``. The seven banks hold 1,792 rows, of
which 1,748 are used.

5. Gain stage
=============

Bin b from 32 to 255 lies in band k (section 3.1), whose first bin is e and width w. Its interpolation weight is
``alpha = ((b - e) * 256) / w`` (integer division), and its gain is
``G = round_shift(g[k] * (256 - alpha) + g[k+1] * alpha, 8)`` with ``g[32] = g[31]``. The output bin is
``sat16(round_shift(re * G, 8))`` and ``sat16(round_shift(im * G, 8))``.

6. Deep filter
==============

For bin b from 0 to 31 of a frame of stream s, with X0 the current bin and X1 to X4 the same bin of the four
previous frames of that stream, the output is

``Y = sum over k of H[k] * X[k]`` (complex), with ``H[k] = t[10b + 2k] + i t[10b + 2k + 1]``.

The real part is ``sum(Hr * Xr - Hi * Xi)`` and the imaginary part ``sum(Hr * Xi + Hi * Xr)``, both formed exactly
(under 2^27), and each output part is ``sat16(round_shift(sum, 7))``. One complex tap is applied per cycle, so
a bin takes five cycles.

X[k] of a stream reads as zero for k greater than the number of frames of that stream completed since its frame
counter was last cleared (section 9.3). The history word of bins 2m and 2m + 1 of stream s is at address
``16s + m``, and holds X1 to X4 of both bins.

The layout of a history word is given in the following table, for k from 0 to 3.

=========================  ==========================
Bits                       Content
=========================  ==========================
32k + 31 to 32k            X(k+1) of bin 2m
128 + 32k + 31 to 128+32k  X(k+1) of bin 2m + 1
=========================  ==========================

Each history word is read once and written back shifted exactly once per frame of its stream: the new word holds
X0 to X3. The current bins come from the frame buffer.

7. Output order
===============

A frame is sent as 128 beats in bin order, bins 2k and 2k + 1 in beat k with the real part in the low half of each
32 bits. Beats 0 to 15 carry the deep-filter output and beats 16 to 127 the gain output. TUSER carries the stream and
TLAST marks beat 127. Frames are sent in the order in which they entered the queue, one frame at a time.

8. Schedule and throughput
==========================

The sequencer takes frames from its queue in order. A frame starts when ``run`` is 1, a frame is queued and the
state update of the previous frame is done. Below 32 lanes one fill cycle then reads row 0 into the window, and the
frame starts in the next cycle. Where ``run`` or the hold of a host write changes the start conditions in that cycle,
the window empties again, and the fill is repeated in the cycle before the frame starts. For each frame the sequencer
runs the dense layer, the GRU and the heads. The bias rows of a sweep are read through the weight bus in bubble cycles, one row for every eight results. A sweep
that holds two kinds of task (gates and candidates, gains and taps) drains in two segments, and each segment reads a
bias row wherever its bias index starts a new row (84 rows a frame at 24 and 32 lanes, 95 at 28).
The first head sweep of a frame waits until the output has sent the last beat of the previous frame, every
recurrent part of the GRU is in, and six of the eight words of h8' are written (the last two are written before the
sweep reads them, section 10.1). The gain stage holds one set of band gains, so this wait keeps a frame's gains in
place until its last gain beat has left, however long the output stalls. Every head sweep waits until the deep filter's tap buffer has room for the taps of that sweep.
The tap buffer holds ``2 * LANES + 16`` taps. Credits come back for whole bins, and a sweep's taps usually end inside
a bin, so a buffer of exactly two sweeps would hold the array for about 170 cycles a frame at 24 lanes. The sequencer
keeps a credit count of free tap entries, ``2 * LANES + 16`` after reset, takes the taps of a sweep at its start and
gets 10 back for every bin that the deep filter finishes.

Every layer takes its shift from the core's copy of SHIFT at the end of each sweep. That copy changes only
through a host write, which is refused while a frame is processed (section 9.2), and no frame starts while such a
write is served. The shifts are therefore fixed from a frame's start to its last output beat, and the sequencer
keeps no sample of them. The frame counter of the stream is sampled at frame start for the GRU state and at the
first head sweep for the deep filter. The tap buffer holds more than the taps of two sweeps. Output back-pressure
therefore holds the MAC array between sweeps, never in one. A frame queued behind a stalled output runs its dense layer and GRU and then waits before its first head sweep.

Each stream has one slot, freed by its last output beat. The sustained workload sends the four streams in rotation.
The latency from a stream's last input beat to its last output beat is at most 2,400 cycles at 32 lanes (2,900 at
24) when the frame finds the engine idle. The steady interval between frame completions is at most
``53,000 / LANES + 450`` cycles.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The block has two clocks, asynchronous to each other. The SDC clock names equal the port names.

============  ===========  ============  ============================  =====================================
Clock         Functional   Scan shift    Uncertainty (setup, hold)     Domain
============  ===========  ============  ============================  =====================================
core_clk      0.889 ns     5.0 ns        27 ps, 8 ps                   Datapath, sequencer, all SRAMs
hclk          2.5 ns       5.0 ns        75 ps, 8 ps                   AHB-Lite, registers, weight staging
============  ===========  ============  ============================  =====================================

9.2 Resets
----------

``core_rst_n`` is asserted asynchronously and released through the two-stage ``reset_sync``. These two stages are
the only flops with an asynchronous reset and the only flops outside the scan chains. In test mode the reset pin
drives the core reset tree directly. ``hresetn`` is released by the system on an ``hclk`` edge and is taken as a
synchronous input, so the first transfer after its release is accepted. All other flops have a synchronous reset or
none. A register group with a reset behind a clock gate has the reset in the gate's enable.

A core reset drops the frames in flight, empties the slots and the queue, and clears the frame counters, so the GRU
state and the history read as zero again. ``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset, and
AHB accesses to the weight banks, the state memory and SHIFT return ERROR. SHIFT is core state and returns to its
reset value (8 in each field). The other registers keep their values.

A fabric reset returns the registers other than SHIFT to their reset values and clears ``run``. The core finishes
the frame in progress with the shifts it started with, and accepts no new frame. AHB transfers are not accepted
during ``hresetn``.

Handshakes between the domains are four-phase (level request, level acknowledge). A reset clears only the request,
acknowledge and state flops of a handshake. The data that a request or acknowledge qualifies (staging address and
data, read-return data) has no reset and holds until the handshake closes.

A fabric reset can cut a memory access short while the core still serves it. The host side then waits four ``hclk``
cycles and until the core side of the access handshake (its acknowledge and its active level, seen through their
synchronizers) is idle before it takes the next memory access, holding that transfer with ``hreadyout`` low. The old access therefore completes with the staging register
unchanged, and its acknowledge never answers a newer request. The core side refuses a row commit, a state write or a
SHIFT write while a frame is processed (from its start to its last output beat), answering with a refusal flag that
the host turns into ERROR, and the sequencer starts no frame while a write is seen or served. No frame therefore
mixes old and new weights, states or shifts, and a write never meets a sweep in a bank. STATUS.active shows a frame
in process.

SHIFT is held in the core domain (``u_weight_loader``) and reached through the same handshake, with no copy of it in
the fabric domain. A SHIFT write carries its data in staging word 7 (Jaleo-NR interface, section 3.1), which every
row commit loads again, so the words staged for a row are kept. The core side loads SHIFT in the cycle in which it
takes the request, unless the write is refused as above, and answers at once. A SHIFT read returns the core's value
through the read-return word, without the state memory or the weight bus. The only crossings of SHIFT are thus the
handshake's request, staging and return registers.

9.3 Frame counters and stream restart
-------------------------------------

Each stream has a frame counter that counts completed frames and saturates at 4. It is cleared by a core reset and
by a restart of that stream. The counter alone hides the old history and GRU state: past frames beyond the count
read as zero, and the GRU state reads as zero while the count is 0. Neither memory is cleared, but the deep filter
writes back the history entries beyond the count as zero. A restart bit per stream in CTRL clears that stream's counter once its slot is empty,
so its next frame starts with zero taps and a zero GRU state while the other streams run on. When a restart and
the completion of a frame of the same stream fall in one cycle, the restart wins and the counter is 0.

9.4 Modes
---------

The modes are ``func`` (scan_en and test_mode low) and ``shift`` (test_mode high, both clocks at 200 MHz). Timing is
signed off at SS 0.63 V 100 C for setup and at FF for hold, with 5% OCV and a 10% derate on the SRAMs, whose
Liberty is typical only.

10. Memories
============

The ten macros are ASAP7 fakeram views, each behind a wrapper. All are single-port with one cycle of read latency.
The read data of a cycle that writes is not used.

=====================  ======================  ==========  ========================================================
Instance               Macro                   Words x     Contents
                                               bits
=====================  ======================  ==========  ========================================================
``g_wbank[0..6]``      ``fakeram7_256x256``    256 x 256   Weight image rows and bias rows
``u_frame_buf``        ``fakeram_256x128``     256 x 128   Current frame of each stream, 64 words a stream
``u_history``          ``fakeram7_64x256``     64 x 256    Four past frames of bins 0 to 31, 16 words a stream
``u_state_mem``        ``fakeram_256x64``      256 x 64    GRU states, features, working values
=====================  ======================  ==========  ========================================================

The frame buffer word ``64s + w`` holds bins 4w to 4w + 3 of stream s, bin 4w + i in bits ``32i + 31`` to ``32i``.
The state memory holds the GRU state of stream s in words ``16s`` to ``16s + 15`` (unit u in bits ``16(u mod 4) + 15``
to ``16(u mod 4)`` of word ``16s + u / 4``), the features in words 0x40 to 0x6F, and the working values of the frame
in process from word 0x70. SRAM contents are never assumed at power-up. The working area is laid out as the
following table gives.

==============  =====================================================
Words           Contents
==============  =====================================================
0x70 to 0x77    Dense output a
0x78 to 0x7F    h8 of the old state
0x80 to 0x87    h8' of the new state
0x88 to 0x8F    Reset gates r
0x90 to 0x97    Update gates z
0x98 to 0xA7    Candidate input parts xn
0xA8 to 0xB7    Candidate recurrent parts hn
0xB8 to 0xFF    Unused
==============  =====================================================

The values are packed as the features and the GRU state are. For a row of the table that starts at word base, the
8-bit value of unit u (a, h8, h8', r and z) lies in byte ``u mod 8`` of word ``base + u / 8``, and the 16-bit value
of unit u (xn and hn) in bits ``16(u mod 4) + 15`` to ``16(u mod 4)`` of word ``base + u / 4``.

At frame start the activation unit copies h8 of the old state into the working area (zero while the frame counter
is 0). It then updates the state in groups as the recurrent parts arrive. h' is written in place into the stream's
state words, and h8' into the working area. The GRU sweeps read 0x70 to 0x7F and the head sweeps 0x80 to 0x87.

10.1 Order of h8' writes and head reads
---------------------------------------

The first head sweep may start one cycle after the sixth h8' word (0x85) is written and every recurrent part is in
(section 8), so words 0x86 and 0x87 are written while the sweep runs. The state memory port is given in each cycle
to the sweep's read first, then to the activation unit, then to feature writes and the host. The sweep reads word
``0x80 + n`` in the port cycle ``8n + 1`` after the cycle C in which it may start, or later if it waits. All
recurrent parts are in by then, and the head results go to the gain stage and the tap buffer, not to the state
memory, so the activation unit meets only the sweep's reads on the port, one cycle in eight.

The latest writes follow when the update has not begun group 12 (units 48 to 51) at C and its pipeline is empty.
Each group fetches five words when it reads r and z (even groups) and three otherwise, with the old state present.
Its fetch ends three cycles after its last read, its four units then enter the pipeline, and its h' word is ready
13 cycles after the compute starts. The h' word is written in the next cycle, and the h8' word of a pair of groups
in the cycle after that. Counted from C, the port cycles are given in the following table.

======  ===============  =============  ==============  ==========  =============  ======
Group   Reads            Compute start  h8' word        Written     Read by sweep  Margin
======  ===============  =============  ==============  ==========  =============  ======
12      2 to 6 (1 lost)  9
13      11 to 13         16             0x86            31          49             18
14      18 to 22         25
15      27 to 29         32             0x87            47          57             10
======  ===============  =============  ==============  ==========  =============  ======

Every other start point has the update further on, so the margin is at least 18 cycles for 0x86 and 10 cycles for
0x87, at every lane count, since neither the update nor the sweep's read cycles depend on LANES. A frame without
an old state reads one word fewer in each group and has a larger margin. The pins of the state memory
(``u_state_mem``) show a write one cycle after its port cycle and a read likewise, so the same margins hold there.

11. Floorplan
=============

11.1 Outline
------------

The core is a rectangle 1.3 times as wide as high, sized for 54% utilization. Utilization counts cells, taps and
macros over the whole core, on the scan netlist before timing repair. The floorplan script measures the netlist and
derives the outline, then snaps the row count so that the pins of the north-row SRAMs sit on the M4 track grid and
widens the core to restore the area.

The RTL is frozen at commit ba481fe, and the outline with it. The figures of run R09, on the scan netlist of that
commit, are given in the following table.

=============================  =====================
Quantity                       Value (run R09)
=============================  =====================
Cells of the scan netlist      9,456.4 um2
Macros                         23,213.8 um2
Taps                           225.2 um2 (estimate)
Utilization                    54.00%
Core                           280.638 x 217.080 um
Core area                      60,920.9 um2
Rows                           804
Aspect                         1.293
Die                            282.798 x 219.240 um (core + 1.08 um a side)
Die area                       62,000.6 um2
=============================  =====================

SHIFT was moved into the core domain after the freeze (section 9.2). Its crossing from the fabric had been declared
static, but a fabric reset or a firmware write during a frame changed the shifts while the sequencer sampled them
(design review, RV-18). The change removes the 15 fabric flops of SHIFT and the 15 core flops that sampled it, and
adds a core copy of 15 flops and two fabric flags. Synthesis of the changed RTL gives 65,165 cells with 10,634
flops, and its netlist measures 9,397.9 um2 of cells at the floorplan, 0.6% below the frozen commit. The outline
stays at the figures above. Derived again from the changed netlist it would be 0.54 um narrower, so it is not
measured again.

11.2 Macros
-----------

The fakeram pins lie on one vertical edge on M4, read data lowest. Two banks face each other across a channel that
carries their merged read data north and the shared write data and controls. A channel holds 512 wires on M3, M5 and
M7 at 64.2 tracks a micron, of which half are taken as usable beside its cells, so it needs 16 um, plus a row halo of
2 um on each side. The channels are therefore 20 um wide. The macros are placed by query from the data flow as the
following table gives (run R09, lower left and upper right corners in um).

================  ===========  ====================================  ============================================
Instance          Orient.      Box                                   Role
================  ===========  ====================================  ============================================
g_wbank[0]        R180         55.468 1.080 88.718 85.080            South row, faces channel A
g_wbank[1]        MX           108.718 1.080 141.968 85.080          South row, faces channel A
g_wbank[2]        R180         141.968 1.080 175.218 85.080          South row, faces channel B
g_wbank[3]        MX           195.218 1.080 228.468 85.080          South row, faces channel B
g_wbank[4]        R180         228.468 1.080 261.718 85.080          South row, faces channel C at the east edge
g_wbank[5]        MY           195.218 134.160 228.468 218.160       North-east, faces channel D
g_wbank[6]        R0           248.468 134.160 281.718 218.160       North-east, faces channel D
u_frame_buf       R180         1.080 1.080 17.800 85.080             South-west corner, beside the stream ports
u_history         MY           1.080 85.104 34.330 131.904           West, above the frame buffer
u_state_mem       MY           75.647 99.504 92.367 141.504          Centre-west, one channel west of the keep-out
================  ===========  ====================================  ============================================

The MAC corridor lies between the south row and the north-east pair, east of the keep-out. The sequencer and the
activation unit sit around the keep-out, and the stream stages in the west.

11.3 Keep-out and pins
----------------------

The monitor keep-out is a 30 x 30 um square centred at 45% of the core width and 55% of its height (112.367 105.474
142.367 135.474 in run R09). It holds a hard placement blockage and routing blockages on M1 to M4, and the rows are
cut 2 um around it. Signals may cross it on M5 to M7.

The pins are placed by edge and layer as the following table gives.

=======================================  ======  =====  ===================================================
Ports                                    Edge    Layer  Place
=======================================  ======  =====  ===================================================
``s_axis_*``                             West    M4     Above the history, lower half of the edge
``m_axis_*``                             West    M4     Upper half of the edge
``h*`` (AHB-Lite), ``irq``               North   M5     West of the keep-out
``hclk``, ``hresetn``, ``test_mode``     South   M5     Between the frame buffer and bank 0
``core_rst_n``, ``scan_en``              South   M5     Mouth of channel A
``core_clk``                             South   M5     Mouth of channel B, nearest the MAC corridor
``scan_in``, ``scan_out``                South   M5     Spread over the three southern gaps
=======================================  ======  =====  ===================================================

Signals route on M1 to M7, and the power grid takes M8 and M9 (section 11.4).

11.4 Power grid
---------------

Power is carried on M8 and M9 and reaches the cells through the M1 and M2 followpins of the rows. No supply strap runs
on M3 to M7 outside the SRAMs, so those layers hold only the pads of via stacks and are left to the signals. The layers
of the grid are given in the following table (width and pitch in um, the pitch being that of a VDD and VSS pair).

==========  ============================================  =====  =====  ============================================
Layer       Shapes                                        Width  Pitch  Place
==========  ============================================  =====  =====  ============================================
M1, M2      Followpin rails                               0.018  0.54   Every row
M2 to M9    Rail stacks, two cuts on each via layer       --     5.6    Each crossing of a rail with an M9 strap of
            (one on V5)                                                 its net
M8          Straps midway between two rails               0.14   0.54   Core outside the SRAMs
M9          Straps, 0.8 um between VDD and VSS, pins      2.0    5.6    Whole block
M5          SRAM stripes                                  0.12   2.16   Each SRAM and its 2 um halo
M6          SRAM stripes                                  0.288  4.32   Each SRAM and its 2 um halo
M7          SRAM stripes                                  0.544  5.4    Each SRAM and its 2 um halo
M8          SRAM straps                                   2.0    5.6    Each SRAM and its 2 um halo
==========  ============================================  =====  =====  ============================================

Each rail climbs to every M9 strap of its net, so it is fed every 5.6 um. The M8 straps spread the bump current across
the M9 straps, because with M9 straps alone only the straps under a bump carried current (run R07). They run parallel
to the rails, and pdngen builds no stack for a rail that lies under an M8 strap, even one of its own net. The M8 straps
therefore lie midway between two rails, and at 0.14 um they leave 0.045 um to the 0.04 um M8 pads of the stacks.

Over each SRAM, M5, M6 and M7 stripes collect the macro's M4 supply stripes and join wide M8 straps. This metal stays
within the macro and its 2 um halo, where no row runs, so it covers neither cells nor a routing channel. The floorplan
check allows a supply shape on M3 and M4, or on M5 to M7 outside these boxes, only up to 2 um, the size of a stack
pad.

The workload draws about 140 mA at 0.7 V (96.2 mW in run R09). About 114 mA of it is SRAM current, the stated SRAM
power (6 mW for each 256 x 256 macro and 2 mW for each other, 48 mW) and the SRAMs' own Liberty power (about 32 mW),
and about 24 mA is cell current. The limit of 3% a rail allows 21 mV. The cells draw about 0.38 uA for each um of rail
(24 mA over 63,000 um of rail a net). M1 and M2 together have 28 ohm/um, so a rail fed every 5.6 um drops 0.04 mV
midway, and a rail stack (46 ohm) carrying the 2.1 uA of its 5.6 um of rail drops 0.1 mV. Even at ten times the mean
current, as beside a clock buffer, the path from an M9 strap to a cell takes under 1.5 mV, and the budget is left to
the straps and the SRAM grids. A bump's pad feeds two or three M9 straps of its net with about 2 mA each. The M9 straps
(0.2 ohm/um) carry it along the block, and the M8 straps (1.55 ohm a square for each net) carry it across to the M9
straps that no pad reaches, at most 17 um away.

The static drop of this grid is given in the following table, from sign-off's ir check on the routed database of run
R09 with the grid built on it again, not yet from a full run of the flow. R09 itself had M7 straps over the core.

====  ===========================================  ==================  =====================================
Rail  Worst drop                                   Worst at a cell     R09 with M7 straps
====  ===========================================  ==================  =====================================
VDD   2.52% (17.6 mV), frame buffer (9.4, 43.2)    7.4 mV              2.65% (18.5 mV), cells in channel A
VSS   1.97% (13.8 mV), bank 1 (125.3, 43.2)        7.9 mV              2.04% (14.3 mV), bank 1
====  ===========================================  ==================  =====================================

The grid is fed at the SoC's bumps over the block, which stand on a 50 um grid for each rail with VSS offset by half a
pitch in both directions. A bump's 16 um pad lands on every M9 strap of its net under it, and each such strap is fed at
the bump's centre, or where the pad passes the core's edge, at the middle of the overlap.

11.5 Spare cells
----------------

Spare cells let a fault found after tape-out be mended by a change to the metal layers alone. They are placed in 57
groups of 14 cells, 798 cells in all, about 0.9% of the 85,000 cells after repair and 94 um2 of cell area. Every group
holds the same mix, given in the following table. RVT is used to keep standby leakage low, except for the XOR, because
the kit's RVT fast-corner Liberty has XOR arcs that its slow-corner file lacks. No master is on the flow's dont-use
list.

==========  =====================  ===========  ============
Kind        Master                 Per group    Tied to
==========  =====================  ===========  ============
nand        NAND2x1_ASAP7_75t_R    2            TIEHI
nor         NOR2x1_ASAP7_75t_R     2            TIELO
inv         INVx1_ASAP7_75t_R      2            TIELO
buf         BUFx2_ASAP7_75t_R      1            TIELO
aoi         AOI22x1_ASAP7_75t_R    1            TIEHI
oai         OAI22x1_ASAP7_75t_R    1            TIELO
xor         XOR2x1_ASAP7_75t_L     1            TIELO
flop        DFFHQNx1_ASAP7_75t_R   2            TIELO
tie         TIELOx1, TIEHIx1 (R)   2            --
==========  =====================  ===========  ============

Every input of a spare cell, a flop's clock pin included, is tied through the group's own TIELO or TIEHI, and every
output is left open. The TIELO drives 17 pins and the TIEHI 8, within the SDC's fanout limit of 24. Instances are named
spare_<group>_<kind>_<n> (spare_<group>_tielo and spare_<group>_tiehi for the ties) and the tie nets
spare_tie_<group>_lo and spare_tie_<group>_hi. Cells and tie nets are dont-touch, so that no later repair resizes,
buffers or removes them. The flops are plain DFFHQNx1 and stay out of the scan chains, because a scan flop could not
join a chain in metal alone.

The groups are added by flow/spare_cells.tcl at the end of the post-tree hook, after the tree, its balancing, the SRAM
clock buffers and timing repair. A dont-touch flop on the tree's clock net would stop the tree builder (ODB-0370), so
the spares never meet it. The core is divided into a grid of 10 by 8 cells (28.1 x 27.1 um), and a group is placed at
the middle of each. A grid point on an SRAM, its 2 um halo or the keep-out moves to the nearest row space that holds
the group's window (2.1 um wide and four rows high), and a point that lands within 15 um of a group already placed is
dropped. Of the 80 grid points 57 remain. Any register still more than 36 um from a group would then get a group of
its own, which leaves 4 um for legalization. The script legalizes with the flow's padding and runs check_placement.

The final floorplan check (``make check-final``) fails when a register (a sequential cell that is neither an SRAM nor a
spare) lies more than 40 um from the centre of a spare group, measured along x plus y. It also fails when a spare has
an input off its tie, an output on a net, no dont-touch, or a place in a scan chain. On the tree database of run R17,
and on a copy of R17's final database with the groups added, every one of the 10,825 registers lies within 31.1 um of
a group. Neither is a full run of the flow with the hook. The groups fall in the ninths of the core as the following
table gives.

======  ======  =====
Region  Groups  Cells
======  ======  =====
SW      6       84
S       6       84
SE      3       42
W       5       70
C       8       112
E       6       84
NW      9       126
N       11      154
NE      3       42
======  ======  =====

An ECO that uses a spare clears the dont-touch of the cell and of its tie net, moves the inputs that it needs from the
tie net to the signal nets, and connects the output to its loads. A spare flop's clock pin goes to the nearest leaf net
of its clock tree, and its output is QN, so a true output takes a spare inverter of the same group. The group's other
cells stay tied. The change is routed with every cell in place, so that only the metal layers differ. A spare flop
used in this way lies outside every scan chain, so the scan shift simulation does not observe it.

12. Timing plan
===============

Three structures set the clock, and each has its own pipeline.

=====================  =========================================================================================
Path                   Plan
=====================  =========================================================================================
Accumulate loop        Product register, 32-bit adder, load mux, accumulator, within one lane. No exception. The
                       first-cycle flag is a per-lane register.
Weight bus             SRAM output, AND-OR merge with a registered one-hot bank select in each channel, a channel
                       register, 4:1 merge into the weight register, the window's byte select below 32 lanes,
                       then a register in each lane
Broadcast              Activation element and control reach the lanes through two levels of replicated registers
                       (one copy for each 4 lanes), kept apart in synthesis
Bank controls          The bank one-hot and the host pick are registered beside the issue register, so the
                       address registers in the south row see no decode
=====================  =========================================================================================

Multiplies of 16 bits take two stages of 8 x 8 partial products. Every requantization rounds half away from zero and
saturates, in the shared functions of ``jaleo_pkg``. Clock crossings are bounded to one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check. A scan input has a budget on each clock, since a
chain of either clock may start at it; its ``hclk`` budget into a ``core_clk`` chain head is no crossing, and the
flow's SDC leaves that combination out of the bound, so that hold repair can add delay to the link (sign-off's SDC
keeps the bound, which the routed links meet by far). The flow's SDC also times the host read return
(``u_weight_bus.host_channel_return_q`` into ``u_weight_loader.read_pipe_q``) 40 ps short of the period, since its
long select and mux nets came out of detailed routing far heavier than the global route's estimate (run record R21,
section 3); sign-off's SDC keeps the full period. The block is flat, so there is no hierarchy to time flat.

12.1 Clock distribution
-----------------------

``core_clk`` enters at its pin on the south edge and reaches about 10,220 registers through 195 clock gates or none,
and the ten SRAMs. The tree has the following parts.

=====================  =========================================================================================
Part                   Plan
=====================  =========================================================================================
Clock gates            Before the tree, each clock gate is cloned at its registers, in groups of at most 24
                       registers within 30 um (x plus y). Every clone stands at the middle of its group and
                       takes the gate's enable and test enable, so a gate drives its registers directly, as
                       a leaf buffer does. On R17's placement the 195 gates became 606. After the tree each
                       gate takes the smallest size from ICGx2 to ICGx5 whose slew at its registers stays
                       within 65 ps on estimated wires at SS, and one size up at a time while its registers
                       come more than 12 ps after the median (R21: 368 ICGx2, 243 ICGx3, 12 ICGx4)
Trunk                  Built by the tree builder on the ``core_clk`` and ``hclk`` port nets alone, with BUFx4,
                       BUFx8 and BUFx12f cells (LVT). The clock gates are its macro sinks, in clusters of at
                       most four within 40 um, and the free registers its register sinks, in clusters of at
                       most 24 within 40 um. The gated nets get no buffers of their own, so that every register
                       sits one cell (a gate or a leaf buffer) below the trunk
Balance                After the tree, each branch (a gate, a leaf buffer, or a register hung on a trunk net)
                       that comes more than 12 ps before the median register arrival gets a chain of BUFx2
                       cells at its input. Late branches are left as they are, since feeding them from earlier
                       tree nets loaded those nets and made other branches late. A branch whose registers
                       launch a path with less than 40 ps of setup slack on estimated wires is brought only
                       to within 24 ps below the median, so that a delay buffer does not make a critical
                       launch late
SRAM clocks            Each SRAM clock pin has its own BUFx12f, taken off an ungated tree net at one of its
                       load pins, the one that brings the SRAM pin nearest the mean arrival of the ``core_clk``
                       registers that launch into it. The buffer stands at the tap, or half way to the pin
                       where the tap lies more than 40 um from it. Five passes correct the tap on the delays
                       measured from tap to pin, and an SRAM still more than 6 ps off then tries the four taps
                       that the passes' model ranks best, each timed on estimated wires, and keeps the best
Wire rule              The trunk's upper nets and the SRAM clock nets carry double spacing from M3 up. On M1
                       and M2, where the wires reach the pins beside the rails, they keep the LEF's spacing
=====================  =========================================================================================

The plan aims at an insertion delay of at most 450 ps at SS and at register arrivals within 30 ps of their median,
so that the registers on port paths stay within 5% of the period (44.45 ps) of their mean and a path between two
branches loses little more than the uncertainty of 27 ps. The 5% derate counts on the part of a path's two clock
paths that is not shared, which the trunk keeps short for neighbouring registers.

The tree of R09, built with the tree builder's own clusters, spread the registers over 145 ps at SS (run R12). The
tree of R15 to R17 took the gates as macro sinks but built a tree of two buffer levels under each, so a gated
register sat two cells deeper than a free one, and the balancing added 261 delay buffers and still left 104.4 ps
(run record R17). On R17's placement with the wire values of section 12.2, that tree spread the registers from 346.3
to 426.4 ps and the present one from 291.2 to 329.1 ps (estimated wires, run record R18). The tree of R18 on
extracted wires is given in section 16.

12.2 Wire estimates
-------------------

The flow estimates wires with per-layer values fitted by ``make wire-rc-fit`` to the extraction of the routed R16
layout, over 19,140 nets of at least two segments, rather than with the platform's values (``flow/set_rc.tcl``). The
values are given in the following table, in ohm/um and fF/um.

=====  ===============  ===============  ===============  ===============
Layer  Platform R       Fitted R         Platform C       Fitted C
=====  ===============  ===============  ===============  ===============
M2     46.2             29.7             0.185            0.158
M3     36.3             31.3             0.154            0.155
M4     20.3             18.0             0.189            0.161
M5     19.3             19.0             0.172            0.159
M6     11.9             11.9             0.176            0.156
M7     12.5             12.5             0.147            0.190
=====  ===============  ===============  ===============  ===============

The vias take their fitted resistance (17.6 to 17.7 ohm on V1 to V3, 12.2 on V4 and V5, 8.5 on V6). Placement
estimates take the mean of the layers weighted by their routed length (22.3 ohm/um and 0.159 fF/um, against 32.3 and
0.173). Clock wires are estimated at the fit of the trunk's double-spaced M4 and M5 wires, 18.5 ohm/um and 0.114
fF/um, against M5's 19.3 and 0.172 before. Per net, the fitted capacitance is within 19% (RMS) of the extraction.
Wires over the SRAMs extract about a quarter lower on M5 and M6 than elsewhere, and the estimate does not tell them
apart.

The repair after global route keeps 30 ps of setup for the routed wires. With the platform's values R17 stopped there
at +15.2 ps of its 20 ps and signed off at +25.0 ps, because the platform's resistance is 1.1 to 1.6 times the
extraction's. The fitted values take that pessimism out of the estimate.

13. Test
========

Every flop but the two stages of the core reset synchronizer is a scan flop. The chains are stitched by location after
placement by the project's own script. They hold at most 400 flops, never mix the two clocks and never end on a
synchronizer's first stage. With 10,160 ``core_clk`` flops and 421 ``hclk`` flops (run R03), 26 and 2 chains are
needed, so SCAN_CHAINS is 28. Every register group of 8 or more flops with a common enable sits behind a
``clock_gate`` wrapper around the kit's ICG cell, whose test enable is ``scan_en``, with the reset in its enable where
the group has one. A scan output is the AND of its chain's last flop with ``scan_en``, so it is 0 in the functional
mode.

14. Size
========

The plan estimated 50,000 cells with 7,000 flops. Synthesis of the frozen RTL at 24 lanes gives 65,443 cells with
10,647 flops and 9,456 um2 of cells (run R09), and the planned size is corrected to these figures. The multiplies of the stream side
(28 partial products of 8 x 8 bits) take 24,000 cells, and a lane takes about 830 cells and 114 um2. The cells are
12.3% SLVT after placement (limit 28%). After the SHIFT change (section 11.1), sign-off counts 65,155 cells and
10,634 registers in the synthesized netlist of runs R15 to R17. With the weight window change of release 1.2 it counts
65,460 cells and 10,634 registers (run R23), and the routed block of R23 holds 72,926 standard cells, 10.8% of them
SLVT.

15. Sign-off
============

One level, ``jaleo_nr``, is signed off by ``signoff run signoff/jaleo_nr.toml``, which includes the locked limits.
The project's own scripts measure what the command does not: utilization as section 11.1 defines it, keep-out
contents, pin edges and layers, macro orientation, scan chain lengths and a shift simulation through every chain, the
Vt mix, the four-state reset simulation, clock skew and insertion delay, and the worst setup slack of each lane's
accumulate loop from sign-off timing. Their state is given in the Jaleo-NR verification document, section 1.

16. Results
===========

The figures are those of R23, one ``make signoff`` at commit 288f939 from a clean build folder: the flow to GDS, the
ECO stage on its routed database, and the whole sign-off run on the ECO's variant (run record R23). Its figures
against the targets are given in the README. This section holds the figures that the targets summarise.

16.1 Accumulate loop of each lane
---------------------------------

``make lane-slack`` times the accumulate loop of each lane (product register and accumulator into the
accumulator) at SS with sign-off's parasitics and the functional SDC. The worst path of each lane is given in the
following table. Every register named is in ``u_mac_array.g_lane[N].u_lane``.

=====  ==========  ======================  ======================
Lane   Slack (ps)  Endpoint                Startpoint
=====  ==========  ======================  ======================
0      71.9        ``accumulate_q[31]/D``  ``product_q[0]/QN``
1      74.5        ``accumulate_q[28]/D``  ``accumulate_q[2]/QN``
2      89.5        ``accumulate_q[31]/D``  ``product_q[0]/QN``
3      46.2        ``accumulate_q[26]/D``  ``product_q[0]/QN``
4      33.2        ``accumulate_q[28]/D``  ``accumulate_q[2]/QN``
5      46.8        ``accumulate_q[23]/D``  ``accumulate_q[2]/QN``
6      53.5        ``accumulate_q[29]/D``  ``product_q[1]/QN``
7      39.8        ``accumulate_q[31]/D``  ``product_q[0]/QN``
8      41.2        ``accumulate_q[26]/D``  ``product_q[0]/QN``
9      57.5        ``accumulate_q[30]/D``  ``product_q[0]/QN``
10     74.5        ``accumulate_q[27]/D``  ``product_q[0]/QN``
11     79.7        ``accumulate_q[30]/D``  ``product_q[1]/QN``
12     53.8        ``accumulate_q[25]/D``  ``product_q[0]/QN``
13     41.6        ``accumulate_q[31]/D``  ``product_q[0]/QN``
14     86.4        ``accumulate_q[31]/D``  ``product_q[0]/QN``
15     57.3        ``accumulate_q[31]/D``  ``accumulate_q[1]/QN``
16     60.6        ``accumulate_q[28]/D``  ``product_q[0]/QN``
17     69.7        ``accumulate_q[31]/D``  ``product_q[0]/QN``
18     46.6        ``accumulate_q[30]/D``  ``product_q[0]/QN``
19     61.6        ``accumulate_q[30]/D``  ``product_q[1]/QN``
20     74.0        ``accumulate_q[30]/D``  ``product_q[0]/QN``
21     45.8        ``accumulate_q[26]/D``  ``product_q[0]/QN``
22     53.8        ``accumulate_q[27]/D``  ``accumulate_q[2]/QN``
23     64.7        ``accumulate_q[30]/D``  ``product_q[1]/QN``
=====  ==========  ======================  ======================

16.2 Clock distribution
-----------------------

``make clock-skew`` gives the late arrival of each clock at the register clock pins with sign-off's parasitics, in
ninths of the core named by compass point from the south-west. The figures of ``core_clk`` at SS are given in the
following table.

======  =========  ======  =======  ======  =======
Region  Registers  Min     Mean     Max     Spread
======  =========  ======  =======  ======  =======
SW      461        302.1   316.6    343.7   41.6
S       287        312.6   326.1    352.7   40.1
SE      90         316.3   326.3    343.3   27.0
W       1561       302.7   319.9    335.8   33.0
C       2781       300.0   321.9    344.4   44.4
E       2253       302.9   322.7    346.1   43.1
NW      1812       302.3   328.1    339.2   36.9
N       858        305.1   322.9    339.8   34.7
NE      117        312.4   318.7    361.3   48.8
======  =========  ======  =======  ======  =======

Times are in ps.

The plan of section 12.1 aims at register arrivals within 30 ps of their median and an insertion delay of at most
450 ps at SS. R23 spreads the registers of ``core_clk`` over 61.3 ps (300.0 to 361.3 ps, mean 322.8 ps; R17: 104.4
ps), and every region spreads over 27 to 49 ps, so the insertion delay is met and the spread is not. The latest
register lies in the north-east region. The SRAM clock pins lie from 316.1 to 345.6 ps. Sign-off's port skew (38.2
ps against 44.45 ps) and clock-pin slew (50.4 ps against 60 ps at TT), which the plan serves, pass. The clock tree's
share of the workload's power is 4.98 mW.
