==============================
Jaleo-NR integration notes
==============================

Jaleo-NR is delivered to SoC integration as a flat hard block, ``jaleo_nr``, with no hierarchy to time across.
``make handoff`` writes its views from the final database of a run. This document gives what the SoC must provide
and what it can expect at the block's boundary. Ports, registers and outcomes are in the Jaleo-NR interface
document. Figures marked R23 come from run R23, the run of release 1.2 (Jaleo-NR release notes), whose views
``MANIFEST`` names.

1. Views
========

``make handoff`` writes the views into ``build/handoff/`` as the following table gives. It writes them from the
final results as they stand and does not start the flow again.

============================  =======  ======================================================================
File                          Scope    Content
============================  =======  ======================================================================
``jaleo_nr.gds``              all      Layout, fill included
``jaleo_nr.lef``              all      Abstract: outline, signal pins, VDD and VSS straps on M9, obstructions
``jaleo_nr.v``                all      Gate netlist
``jaleo_nr.spef``             all      Parasitics of the flow's extraction
``jaleo_nr_slow.lib``         slow     Timing model at SS 0.63 V 100 C, functional mode
``jaleo_nr_fast.lib``         fast     Timing model at FF, functional mode
``jaleo_nr_slow_clocks.txt``  slow     Mean register latency of each clock, from which the port budgets count
``jaleo_nr_fast_clocks.txt``  fast     The same at the fast corner
``jaleo_nr_func.sdc``         func     Block constraints of the functional mode, written from the routed block
``jaleo_nr_shift.sdc``        shift    Block constraints of the scan shift mode
``MANIFEST``                           Commit, flow folder, variant and database date of the run, and each
                                       view's scope, size and SHA-256
============================  =======  ======================================================================

One SPEF serves every corner, because ASAP7 has one set of extraction rules. The timing models are written one
corner a session, with the ports' driving cell removed, since the SoC brings its own drivers.

``make view-readback`` reads the views back at an integrating level. A generated test top holds the block as its
one instance, with a port for each of its pins. The LEF is read with the kit's technology LEF and the block is
placed in a floorplan 10 um larger on every side. Every pin of the netlist must appear in the LEF, with a shape,
and in the Liberty of each corner, and neither view may hold a pin that the netlist lacks (the supplies aside).
The functional SDC is then read at the test top, with the outside registers clocked at the mean latency of the
clock files, and every timed port must meet its budget at setup and hold at both corners, each corner in a session
of its own. A missing or unreadable view, a missing pin, a budget missed or a missing section ends it with a FAIL
line and a nonzero exit. It does not check the following:

- the GDS, the SPEF and the two SDC views, which it does not read
- pin positions, edges and layers in the LEF, and the keep-out
- the scan shift mode, for which no timing model is written
- the model's accuracy against sign-off (section 8 gives the differences seen on R09)

2. Outline and pins
===================

The die is 282.798 x 219.240 um and the core 280.638 x 217.080 um, 1.08 um inside it on every side (R23). The
outline was fixed with the RTL freeze. Signals route on M1 to M7, and the straps of the grid are on M8 and M9; M5 to
M7 carry supply only over an SRAM and its halo.

The pins lie on three edges as the following table gives. Each is a shape of 0.024 by 0.24 um at the edge.

=======================================  ======  =====  =====  ===============================================
Ports                                    Edge    Layer  Pins   Place
=======================================  ======  =====  =====  ===============================================
``s_axis_*``                             West    M4     69     Above the history SRAM, lower half of the edge
``m_axis_*``                             West    M4     69     Upper half of the edge
``h*`` (AHB-Lite), ``irq``               North   M5     92     West of the keep-out
``hclk``, ``hresetn``, ``test_mode``     South   M5     3      Between the frame buffer and bank 0
``core_rst_n``, ``scan_en``              South   M5     2      Mouth of channel A
``core_clk``                             South   M5     1      Mouth of channel B, nearest the MAC corridor
``scan_in``, ``scan_out``                South   M5     56     Spread over the three southern gaps
=======================================  ======  =====  =====  ===============================================

The east edge has no pins. ``haddr[1:0]`` and ``htrans[0]`` are read by no cell, so they carry no timing arc.

3. Keep-out
===========

The monitor keep-out is a 30 x 30 um square centred at 45% of the core width and 55% of its height, at
112.367 105.474 142.367 135.474 in block coordinates (R23). It holds no cell and no M1 to M4 metal of the block, and
the cell rows are cut 2 um around it. Block signals may cross it on M5 to M7, and the power straps cross it on M8
and M9. The SoC places its process and thermal monitor there.

4. Clocks and resets
====================

4.1 Clocks
----------

``core_clk`` (1.125 GHz) and ``hclk`` (400 MHz) are asynchronous to each other, and every crossing is inside the
block. The limit on their ratio, and the shortest ``core_rst_n`` pulse at a slow ``hclk``, are given in the Jaleo-NR
interface, section 1. Both clocks enter on the south edge, and each drives its own tree. The insertion delay and
skew of R23 are given in the following table. The mean is the one from which the port budgets count, midway between
the early and late arrival. The range and skew are of the late arrival at the register clock pins, SRAMs aside, with
sign-off's parasitics.

==========  ======  ==========  =====================  =========  ==============================
Clock       Corner  Mean (ps)   Register range (ps)    Skew (ps)  SRAM clock pins (ps)
==========  ======  ==========  =====================  =========  ==============================
core_clk    slow    300.5       300.0 to 361.3         61.3       316.1 to 345.6
core_clk    fast    184.2       181.8 to 225.1         43.3       197.2 to 223.0
hclk        slow    228.4       224.9 to 257.8         32.9       none
hclk        fast    145.8       141.9 to 163.0         21.1       none
==========  ======  ==========  =====================  =========  ==============================

Each timing model holds the tree's least and greatest delay in its clock pins (min_clock_tree_path and
max_clock_tree_path), and its arcs include the tree. The SoC should balance its own registers at a port to the mean
of the clock file. Note that OpenSTA, with an ideal clock at the top, takes the clock tree delay off the model's
arcs and checks. The read-back gives the block's clock pins that delay back as latency, the least for early and the
greatest for late edges.

4.2 Resets
----------

``core_rst_n`` may be asserted at any time and is released inside the block through a two-stage synchronizer.
``hresetn`` must be released on an ``hclk`` edge, as AHB systems do, because the block takes it as a synchronous
input. Either reset may be applied alone, and the other domain keeps working, as the following table gives.

==================  ===================================================================================
Reset alone         Effect
==================  ===================================================================================
``core_rst_n``      Frames in flight are dropped, the slots and the queue emptied and the frame
                    counters cleared, so history and GRU state read as zero. The stream ports accept no
                    transfer until shortly after the release (Jaleo-NR interface, section 5). SHIFT
                    returns to 0x00080808 and must be written again. Other registers keep their values.
                    Memory and SHIFT accesses get ERROR until STATUS.core_reset reads 0, and register
                    accesses are served.
``hresetn``         Registers other than SHIFT return to their reset values, so ``run`` and IRQ_ENABLE are 0
                    and ``irq`` is low. SHIFT keeps its value. The core finishes the frame in progress with
                    the shifts that it started with and starts no queued frame. No AHB transfer is accepted
                    while ``hresetn`` is low, and the first transfer after its release is served.
==================  ===================================================================================

In the shift mode (``test_mode`` high) ``core_rst_n`` drives the core reset directly.

5. Timing budgets
=================

The block is timed against the following budgets in the functional mode, counted from the mean clock arrival at its
registers (section 4.1). Each input has a minimum delay of 0 and each output a minimum of 0. The SoC must meet the
complementary budgets outside the block. The block's SDC drives every input with the kit's BUFx4.

=====================================  ==========  =====  ======  ======
Ports                                  Clock       Input  Output  Load
=====================================  ==========  =====  ======  ======
``s_axis_*``, ``m_axis_*``             core_clk    360    360     5 fF
AHB-Lite, ``hresetn``                  hclk        1300   1250    10 fF
``irq``                                hclk               1250    10 fF
``scan_in``                            both        360
=====================================  ==========  =====  ======  ======

Times are in ps. ``core_rst_n`` has a maximum delay of 889 ps to the synchronizer's clear pins and no hold check.
In the functional mode ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is 0.

The scan shift mode runs both clocks at 200 MHz (5 ns). Every input, ``core_rst_n``, ``scan_en`` and ``test_mode``
included, has a budget of 2000 ps on its clock, and every output 2000 ps, again counted from the mean arrival.
The scan ports carry the budget on both clocks, since a chain may belong to either.

6. Power
========

6.1 Supply and feed points
--------------------------

The block has one supply pair, VDD and VSS at 0.7 V. The abstract shows them as M9 straps, 2 um wide with 0.8 um
between VDD and VSS, at 5.6 um for each pair, over the whole core. The block expects the SoC's bumps over it on a
50 um grid for each rail, VSS offset by half a pitch in both directions, anchored at the core's lower left corner.
A bump's 16 um pad lands on every M9 strap of its net under it, and each such strap is fed at the bump's centre, or
where the pad passes the core's edge, at the middle of the overlap.

6.2 Drop
--------

The block's limit is a static drop of 3% a rail (21 mV) from those feed points to its cells, with the specification's
SRAM power. R23 reads 2.52% (17.6 mV). The SoC's own drop, from the supply to the bumps, adds to it. An SoC that
holds the whole chip to 3% therefore has 0.48% (3.4 mV) left for its package and bumps at this block, and must
either meet that or give the block a smaller share and a new limit.

6.3 Power on the workload
-------------------------

The following figures are sign-off's power of R23 with the activity of the testbench's sustained workload. They
are estimates, since the SRAM models are typical only and the SRAM power is the specification's figure (6 mW for
each 256 x 256 macro, 2 mW for each other).

=====================  ========
Part                   Power
=====================  ========
SRAM macros            79.6 mW
Clock tree             5.0 mW
Registers              5.6 mW
Other logic            5.1 mW
Total                  95.3 mW
=====================  ========

Leakage takes 1.4 mW of the total. At 0.7 V the total is about 136 mA.

7. Test
=======

The block has 28 scan chains, each between ``scan_in[i]`` and ``scan_out[i]``, of 201 to 395 flops in R23 (at most
400). A chain holds flops of one clock only, and the chains invert, since the kit's scan flop has an inverted output
only. Every flop but the two stages of the core reset synchronizer is on a chain.

In the shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at 200 MHz. Clock gates pass the clock
while ``scan_en`` is high, and ``core_rst_n`` drives the core reset directly. A scan output is the AND of its chain's
last flop with ``scan_en``, so it is 0 in the functional mode.

8. Known limitations
====================

The following limitations apply to the views. The figures in the first three items were read on R09's views against
R09's sign-off and were not measured again on R15, R16 or R23, whose views pass the read-back of section 1.

- The timing models carry no OCV. OpenSTA sets the derates aside while it writes a model, so the checks at the
  inputs hold neither the 5% derate of the paths and clock inside nor the 10% of the SRAMs. Against sign-off on R09,
  the read-back gave the inputs up to 62 ps more setup or hold slack at the slow corner and up to 35 ps more at
  the fast corner. The SoC should keep that margin at the inputs of the block.
- The clock-to-output arcs hold the late delay only, so an output's hold check at the top uses its slowest path. On
  R09 the read-back gave ``hreadyout`` 466.1 ps of output hold slack at the slow corner, where sign-off gave
  178.3 ps. Output setup reads up to 27 ps less than sign-off.
- A model folds the capture clock's delay into each input check, so the block's exceptions that ignore clock latency
  (``core_rst_n``, and ``scan_in`` into a chain of the other clock in the functional mode) read far too well at the
  top. Sign-off gives ``scan_in`` 67.6 ps of setup slack at the slow corner, the read-back 328.1 ps.
- The abstract obstructs M1 to M9 over the whole outline, the keep-out included. The SoC must cut the keep-out out
  of the M1 to M4 obstructions before it places the monitor there.
- No timing model is written for the scan shift mode or the typical corner.
- The SRAM views are typical only, with a derate of 10% each way, so every figure that involves an SRAM is an
  estimate.
- Firmware must write SHIFT again after every core reset, and a write while a frame is processed gets ERROR. A
  fabric reset leaves SHIFT unchanged.
