==============================
Jaleo-NR integration notes
==============================

Jaleo-NR is delivered to SoC integration as a hard block with its GDS, LEF, Liberty for each corner, gate netlist,
SPEF and SDC, built by ``make handoff`` from the final run. This document gives what the SoC must provide and what it
can expect at the block's boundary. Ports, registers and outcomes are in the Jaleo-NR interface document.

1. Block
========

The block is flat, with no hierarchy to time across. Its views and figures are given in the following table.

=====================  ===============================================================================
Item                   Value
=====================  ===============================================================================
Top cell               ``jaleo_nr``
Core                   280.638 x 217.080 um (run R09), die 1.08 um larger on every side
Routing layers         Signals on M1 to M7, power straps on a tenth of M7 and on M8 and M9
Pins                   Streams on the west edge (M4), AHB-Lite and ``irq`` on the north edge (M5),
                       clocks, resets and scan on the south edge (M5)
Keep-out               30 x 30 um for the SoC's process and thermal monitor, no cells and no M1 to M4
                       routing inside it. The SoC may place its monitor there and route over it on M5 to M7.
Macros                 Ten ASAP7 fakeram views inside the block
=====================  ===============================================================================

2. Clocks and resets
====================

``core_clk`` (1.125 GHz) and ``hclk`` (400 MHz) are asynchronous to each other, and every crossing is inside the block.
``core_rst_n`` may be asserted at any time and is released inside the block through a two-stage synchronizer.
``hresetn`` must be released on an ``hclk`` edge, as AHB systems do, because the block takes it as a synchronous
input. Either reset may be applied alone, and the other domain keeps working. In scan mode (``test_mode`` high)
``core_rst_n`` drives the core reset directly.

3. Timing budgets
=================

The block is timed against the following budgets, counted from the mean clock arrival at its registers. The SoC
must meet the complementary budgets outside the block.

=====================================  ==========  ===========  =================================
Ports                                  Input       Output       Load and driver
=====================================  ==========  ===========  =================================
``s_axis_*``, ``m_axis_*``             360 ps      360 ps       5 fF, BUFx4 drive
``h*`` (AHB-Lite)                      1.3 ns      1.25 ns      10 fF, BUFx4 drive
``irq``                                            1.25 ns      10 fF
Scan shift mode, every port            2.0 ns      2.0 ns       both clocks at 200 MHz
=====================================  ==========  ===========  =================================

4. Power
========

The block draws about 150 mA from 0.7 V in the sustained workload, with the stated SRAM power. Its grid is a mesh of
M7, M8 and M9 straps, with M9 straps of 2 um at a 5.6 um pitch for each VDD and VSS pair, and expects the SoC's bumps
over it on a 50 um grid for each rail, VSS offset by half a pitch in both directions, anchored at the core's lower
left corner. Bumps whose pads reach over the core's edge feed the straps under them. The static drop inside the block is held to 3% of the supply at those
feed points, and the SoC's own drop adds to it.

5. Operation
============

After both resets, software loads the weight image (1,748 rows of eight words, word 7 of a row last), writes SHIFT
and IRQ_ENABLE, and sets CTRL.run. The DSP then sends frames of any stream at any time. Each frame returns on the
output stream in arrival order, and IRQ_STATUS.frame_done marks each one. A new call on a stream is started by
CTRL.restart of that stream, which clears its history and GRU state once its slot is empty. To load new weights,
software clears CTRL.run and waits for STATUS.active to read 0. Queued frames may stay in their slots meanwhile.
Row commits and state writes made while a frame is processed are answered ERROR and must be repeated. SHIFT should
be changed only with STATUS.active at 0.

6. Test
=======

The block has 28 scan chains of at most 400 flops, each between ``scan_in[i]`` and ``scan_out[i]``. A chain holds flops
of one clock only, and the chains invert, since the kit's scan flop has an inverted output only. Clock gates pass the
clock while ``scan_en`` is high. ``scan_out`` is low in the functional mode.
