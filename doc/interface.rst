=============================
Jaleo-NR interface
=============================

This document gives what is seen at the ports and registers of Jaleo-NR, fully enough to verify the block from it.
The function behind the ports is given in the Jaleo-NR specification.

1. Ports
========

The ports are grouped by interface in the following table. Stream ports are timed on ``core_clk``, AHB-Lite ports
and ``irq`` on ``hclk``. The clock frequencies in the table are the rated ones. ``hclk`` may run at most as fast as
``core_clk``. Where ``hclk`` is slower than a quarter of ``core_clk``, ``core_rst_n`` must be held low for at least
one ``hclk`` period.

====================  =====  ========  ==========  ========================================================
Port                  Dir    Width     Clock       Description
====================  =====  ========  ==========  ========================================================
``core_clk``          in     1                     Core clock, 1.125 GHz
``core_rst_n``        in     1                     Core reset, active low, asynchronous assertion
``hclk``              in     1                     Fabric clock, 400 MHz
``hresetn``           in     1         hclk        Fabric reset, active low, synchronous
``s_axis_tvalid``     in     1         core_clk    Input stream valid
``s_axis_tready``     out    1         core_clk    Input stream ready
``s_axis_tdata``      in     64        core_clk    Two bins, bin 2k in bits 31:0
``s_axis_tuser``      in     2         core_clk    Stream number
``s_axis_tlast``      in     1         core_clk    Beat 127 of a frame
``m_axis_tvalid``     out    1         core_clk    Output stream valid
``m_axis_tready``     in     1         core_clk    Output stream ready
``m_axis_tdata``      out    64        core_clk    Two bins, as the input
``m_axis_tuser``      out    2         core_clk    Stream number
``m_axis_tlast``      out    1         core_clk    Beat 127 of a frame
``hsel``              in     1         hclk        AHB-Lite slave select
``haddr``             in     17        hclk        Byte address
``htrans``            in     2         hclk        Transfer type
``hwrite``            in     1         hclk        Write
``hsize``             in     3         hclk        Transfer size, 32 bits only (2)
``hwdata``            in     32        hclk        Write data
``hready``            in     1         hclk        Previous transfer done
``hrdata``            out    32        hclk        Read data
``hreadyout``         out    1         hclk        Transfer done
``hresp``             out    1         hclk        Error response
``irq``               out    1         hclk        Interrupt, level, active high
``scan_en``           in     1         both        Scan shift enable
``test_mode``         in     1         both        Test mode
``scan_in``           in     28        both        Scan chain inputs
``scan_out``          out    28        both        Scan chain outputs, low while scan_en is low
====================  =====  ========  ==========  ========================================================

2. Streams
==========

2.1 Input
---------

A frame is 128 beats of one stream, in bin order, with TLAST on beat 127 and the same TUSER on every beat. Bin 2k is
in bits 31:0 and bin 2k + 1 in bits 63:32 of beat k, each with the real part in the low 16 bits. ``s_axis_tready``
may fall while ``s_axis_tvalid`` is high. A frame of stream s is accepted when its slot is free and ``run`` is 1.

The outcomes at the input are given in the following table.

===========================================  =================================================================
Case                                         Outcome
===========================================  =================================================================
First beat of stream s while slot s is busy  The beat is taken into the two-entry input buffer and held there.
                                             ``s_axis_tready`` then falls. A first beat held in the input buffer
                                             enters its slot when the slot is free and ``run`` is 1, and
                                             ``s_axis_tready`` stays low until then. Beats of other streams
                                             behind it wait too.
First beat while ``run`` is 0                ``s_axis_tready`` stays low until ``run`` is 1.
TLAST before beat 127                        The frame is dropped with that beat. IRQ_STATUS.frame_error[s]
                                             is set and the slot is free again.
No TLAST on beat 127                         The frame is dropped. The following beats are discarded up to and
                                             including the next beat with TLAST. frame_error[s] is set.
TUSER changes within a frame                 The frame of the first beat's stream is dropped. The beat with the
                                             new TUSER and the beats after it are discarded up to and including
                                             the next beat with TLAST, which may be that beat. frame_error is
                                             set for the first beat's stream.
Beat held in the input buffer                The beat is checked when it leaves the buffer, so a drop that it
                                             causes, and its frame_error, come then. This can be long after its
                                             handshake.
``run`` cleared within a frame or a discard  The rest of the frame is taken. Beats being discarded are still
                                             taken up to and including the next beat with TLAST.
Core reset                                   ``s_axis_tready`` is low during the reset. A frame in flight is
                                             dropped, and the next beat after the reset is taken as a first beat.
===========================================  =================================================================

A dropped frame changes no history, state or frame counter.

2.2 Output
----------

The output sends whole frames in queue order, 128 beats each, as the input. ``m_axis_tvalid`` holds its beat until
``m_axis_tready`` is high. Back-pressure of any length is allowed. It holds the MAC array between head sweeps and
delays the frames behind. A core reset drops the frame being sent, and ``m_axis_tvalid`` is low during the reset and
until the next frame is ready.

3. AHB-Lite
===========

The slave accepts 32-bit single transfers and bursts (hsize 2). ``haddr[1:0]`` is ignored. IDLE and BUSY transfers
get a zero-wait OKAY. Any other size, at any address, and addresses in the ERROR regions of the map get a two-cycle
ERROR. Register accesses other than SHIFT have no wait state. Memory and SHIFT accesses wait until the core has
completed them. During
``hresetn`` no transfer is accepted, and ``hreadyout`` is high from the first ``hclk`` edge that samples
``hresetn`` low. ``irq`` is registered and follows IRQ_STATUS by one ``hclk`` cycle.

3.1 Memory map
--------------

The address space is given in the following table.

=====================  ==================  ================================================================
Address                Region              Access
=====================  ==================  ================================================================
0x00000 to 0x0DFFF     Weight image        Row r at 32r, word i at 32r + 4i (bits 32i + 31 to 32i)
0x0E000 to 0x0FFFF     Reserved            ERROR
0x10000 to 0x107FF     State memory        Word w at 0x10000 + 8w, low half at +0, high half at +4
0x10800 to 0x17FFF     Reserved            ERROR
0x18000 to 0x18017     Registers           Section 4
0x18018 to 0x1FFFF     Reserved            Reads 0, writes ignored, OKAY with no wait state
=====================  ==================  ================================================================

Weight and state writes pass through a staging register of eight 32-bit words. The staging word that each write
loads, and what it then writes, are given in the following table.

==============================  ============  ===================================================================
Write                           Staging word  Effect
==============================  ============  ===================================================================
Weight row, word i (0 to 6)     i             Completes with no wait state
Weight row, word 7              7             Staging words 0 to 7 written into the row of that address
State word, low half            0             Completes with no wait state
State word, high half           1             Staging words 0 and 1 written into the state word of that address
SHIFT                           7             SHIFT loaded from staging word 7 (section 4)
==============================  ============  ===================================================================

A row commit, a state write and a SHIFT write load their staging word as the write is sent, also when the write is
refused (section 3.2), and complete once the core has answered. The other staging words are kept. A row is
therefore written with word 7 last. The row addresses of the staged words are not compared, and one staging register
serves weight rows and state words, so a commit writes whatever the staging register holds. A read returns the
addressed 32 bits of the row or word read from memory at that time, in about ten ``hclk`` cycles.

Staging writes wait only after a fabric reset or after an access cut short by a core reset. The interface then
waits until four ``hclk`` cycles have passed since the reset or the cut and the core side of the access handshake
is idle (acknowledge and active level low, as seen through their synchronizers) before it accepts the next memory
or SHIFT access. This holds the first transfer after ``hresetn`` rises when it is a memory or SHIFT access, for up
to about twelve ``hclk`` cycles. Other register accesses are never held, and a refused commit (section 3.2) holds
nothing.

3.2 Outcomes on shared resources
--------------------------------

The following table gives the outcome where requests meet.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
Row commit or state write while a frame is     Two-cycle ERROR, and nothing is written. Staging word 7 (row) or
processed                                      1 (state word) has taken the refused data and the other staging
                                               words are kept (section 3.1), so repeating the write commits the
                                               row or word. Staging writes (words 0 to 6) are not affected.
SHIFT write while a frame is processed         Two-cycle ERROR, and SHIFT keeps its value. Staging word 7 has
                                               taken the refused data, and words 0 to 6 are kept.
SHIFT read while a frame is processed          Allowed. It returns the value that the frame uses.
Frame start while a row commit, state write    The frame waits until the write is done.
or SHIFT write is served
Weight read while frames run                   Allowed. The read waits for a cycle in which the sequencer does
                                               not use the bank's channel.
State memory read while frames run             Allowed. The read takes a cycle in which the core does not use
                                               the memory. The order against the core's own accesses is free.
Host write to the feature words (state words   Not refused while no frame is processed. A write to the feature
0x40 to 0x6F) of a stream whose frame is       words of a stream whose frame is received or queued is used by
received or queued                             that frame, which uses what the words hold at its start. The
                                               order of the write against the feature stage's write of the same
                                               word is free.
Memory or SHIFT access during a core reset     ERROR response, staging writes included. An access in flight
                                               when the core reset is asserted completes with ERROR, and a write
                                               may or may not be done.
Other register access during a core reset      Served as usual.
First transfer after ``hresetn`` rises         Accepted and served.
First transfer after ``core_rst_n`` rises      A memory or SHIFT access gets ERROR until STATUS.core_reset reads
                                               0, and is served after that.
Restart of stream s                            CTRL.restart[s] stays 1 until the counter is cleared, which is in
                                               the first cycle in which slot s is empty. A restart written while
                                               one is pending adds one more restart. Each restart clears the
                                               counter in an empty cycle of slot s of its own, so when the
                                               stream's next frame enters the slot at once, the second restart
                                               acts after that frame.
=============================================  ================================================================

4. Registers
============

The registers are 32 bits wide. Undefined bits read 0, and writes to STATUS and INFO are ignored with OKAY. The
register map is given in the following table.

==========  ==============  ======  ============  =============================================================
Offset      Name            Access  Reset         Fields
==========  ==============  ======  ============  =============================================================
0x18000     CTRL            RW      0x00000000    run (0), restart[3:0] (7:4)
0x18004     STATUS          RO      see fields    busy (0), core_reset (1), active (2), slot_busy[3:0] (7:4)
0x18008     IRQ_STATUS      RW1C    0x00000000    frame_done[3:0] (3:0), frame_error[3:0] (7:4)
0x1800C     IRQ_ENABLE      RW      0x00000000    Enable of each IRQ_STATUS bit
0x18010     SHIFT           RW      0x00080808    shift_dense (4:0), shift_gru (12:8), shift_head (20:16)
0x18014     INFO            RO      see fields    LANES (7:0), SCAN_CHAINS (15:8), version 1 (23:16)
==========  ==============  ======  ============  =============================================================

CTRL.run enables the acceptance and processing of new frames. With run at 0 the input takes no first beat of a
frame and the sequencer starts no queued frame. A frame whose processing has started finishes and is sent, and queued
frames wait in their slots until run is 1 again. Writing 1 to CTRL.restart[s] requests a restart of stream s. The bit reads 1 until the
core has cleared the frame counter, and writing 0 has no effect.

STATUS.busy is 1 while the core holds a frame (a slot is busy). STATUS.active is 1 while a frame is processed, from
the start of its dense layer to its last output beat. Weights, states and SHIFT are written with run at 0 and active
at 0, and a write that the core receives while a frame is processed gets ERROR (section 3.2). STATUS.core_reset is 1
while the core domain is in reset, as seen through a synchronizer, and reads 1 for up to five ``hclk`` cycles after
the core reset is released.
STATUS.slot_busy shows the slots. These status bits lag the core by up to three ``hclk`` cycles.

IRQ_STATUS.frame_done[s] is set when the last beat of a frame of stream s has been sent, and frame_error[s] when a
frame of stream s was dropped, in both cases within 16 ``hclk`` cycles of the event. A frame dropped by a core reset
sets no frame_error. An event that occurs while ``hresetn`` is low sets its bit after the release, however long the
reset lasts. Writing 1 clears a bit. ``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE are both set. An
event that occurs in the cycle of the clearing write leaves the bit set.

SHIFT holds the requantization shifts. It is kept in the core domain and returns to 0x00080808 on a core reset only,
so firmware writes it again after each core reset. A fabric reset leaves it unchanged, and a read after a fabric
reset returns the value held before it. A write reaches the core through the memory access handshake and is refused
with ERROR while a frame is processed, so every layer of a frame uses the value that SHIFT held when the frame
started. A read returns the core's value through the same handshake.

The wait states of a SHIFT access at the functional clocks are given in the following table. They hold when the
access handshake is idle. An access issued within about four ``hclk`` cycles of the end of another memory or SHIFT
access first waits for that handshake to close, which adds up to four wait states, and the first access after
``hresetn`` rises is held as section 3.1 gives.

=============  ===========  ===========================================================
Access         Wait states  Response
=============  ===========  ===========================================================
Write          3 or 4       OKAY, or ERROR (two cycles) while a frame is processed
Read           5 or 6       OKAY with the core's value
=============  ===========  ===========================================================

5. Reset behaviour
==================

A reset of one domain alone leaves the other working. The following table gives the state after each reset.

===================  ===================================================================================
Reset                Effect
===================  ===================================================================================
``core_rst_n``       Frames in flight dropped, slots, queue and input buffer empty, frame counters
                     cleared. Stream ports accept no transfer from the first ``core_clk`` edge after
                     ``core_rst_n`` falls, and take no beat on the first three ``core_clk`` edges after
                     it rises. SHIFT returns to 0x00080808, and the other registers are unchanged.
                     Memory and SHIFT accesses return ERROR, except a read whose data had already
                     crossed back, which completes with OKAY and correct data. A pending restart
                     completes after the reset.
``hresetn``          Registers other than SHIFT at reset values, so run is 0 and no interrupt is pending.
                     SHIFT is unchanged, and a read of it returns the core's value. The core finishes the
                     frame whose processing has started, with the shifts it started with, and starts no
                     queued frame. STATUS.active falls after that frame's last beat, and row commits, state
                     writes and SHIFT writes get ERROR until then. Memory contents are unchanged, and a memory
                     or SHIFT write in flight is either done whole or not done. A restart pending when
                     ``hresetn`` falls may or may not be done.
===================  ===================================================================================

6. Test
=======

In the shift mode (test_mode and scan_en high) each ``scan_in[i]`` feeds chain i and ``scan_out[i]`` gives its last
flop. Chains hold at most 400 flops and never mix the two clocks. Clock gates pass the clock while scan_en is high.
In test mode ``core_rst_n`` drives the core reset directly.
