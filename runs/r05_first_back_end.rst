=========================================
R05 First back end at 24 lanes
=========================================

1. Run
======

``make clean-flow`` and ``make finish`` took the RTL at commit b026ef3 (LANES 24, SCAN_CHAINS 28) from synthesis
through placement, scan stitching, clock trees, post-tree repair at both corners, global and detailed routing on 8
to 10 threads. The first detailed routing was stopped at 90% of its first pass, and the second ran from the global
route database. The fill step then stopped and was rerun with the fix below, and the flow's final report and GDS
followed in 10 minutes. The whole sign-off run is not in this record. A scratch run of the same hooks on the 32-lane placement of R02 came first and decided
the chain grouping below.

2. Result
=========

The stages took the following times.

=================================  ===========
Stage                              Time
=================================  ===========
Synthesis                          4 min
Floorplan and grid                 2 min
Global placement                   16 min
Detailed placement and stitching   1 min 40 s
Clock trees and repair             5 min 5 s
Global route and repair            18 min 30 s
Detailed route (10 threads)        81 min
=================================  ===========

The stitching script made 26 ``core_clk`` chains of 390 to 391 flops and 2 ``hclk`` chains of 210 to 211 flops, with
all 10,581 scan flops. The floorplan check passed on the placed database (core 280.152 x 217.080 um, 53.94%). Timing
read as follows (ps, estimated parasitics).

=================================  ================  ==========  ===================  ==========
Point                              Setup WNS / TNS   Setup fast  Hold slow            Hold fast
=================================  ================  ==========  ===================  ==========
Clock trees, before repair         -78.1 / -4,542    +212.6      -139.9               -125.1
Clock trees, after repair          -0.0              +212.6      -2.8                 -59.3
Global route, before repair        -42.5 / -3,715                -72.4 (worst)
Global route, after repair         +0.014                        +11.7 (worst)
=================================  ================  ==========  ===================  ==========

Detailed routing ended clean. Its markers fell over seven passes as follows, mostly M2 end-of-line, short and
spacing markers in the dense central band, with a peak of 34 GB of memory.

::

   Number of violations: 24122 3213 1966 103 20 20 0
   Total wire length = 577316 um.
   Total number of vias = 762678.

The fill step stopped because the fill list held LVT fillers only.

::

   [ERROR DPL-0050] No fillers found for RVTN.

The fill list now holds the plain fillers of all three Vt flavours, which placed 801,154 fillers in a rerun of the
step. Both hold figures at global route are of the worst corner.

The flow's final report, with parasitics extracted from the routed layout, read as follows.

::

   slow  setup WNS    -45.4 ps  TNS     -157.4 ps  hold WNS      6.1 ps  TNS        0.0 ps
   fast  setup WNS    259.9 ps  TNS        0.0 ps  hold WNS     -0.3 ps  TNS       -0.3 ps

   -45.4 Startpoint: u_weight_bus.host_channel_return_q[1] -> Endpoint: u_ahb_regs.u_weight_loader.read_return_q[24]

Every failing setup path but a few port paths is the host's weight read return, which crosses the die in one core
cycle from the weight bus in the south-east to the weight loader in the north-west. A register stage on that return
is the fix for the next run. Global routing had no overflow, with 14.7% usage (M2 24.2%, M3 22.4%). Hold repair after the tree stopped on the frame
buffer's write data.

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

3. Diagnosis
============

In the 32-lane scratch run most hold endpoints were SI pins, on chain links between flops of different clock gate
branches. Grouping a chain's flops by their clock net before the tree cut hold endpoints from 5,902 to 3,607 and hold
buffers from 5,288 to 2,901, and the final run uses it. Hold repair in the flow is kept off ``scan_en`` and
``test_mode``, which sign-off holds constant in each mode. Otherwise repair asked for the whole insertion delay on
every scan enable pin (-469 ps, TNS -1.19e6 ps).

The frame buffer's clock pin hangs on the register tree 75 um from its buffer, so it is clocked 171 ps after the flops
that launch its write data (443.6 against 272.7 ps at the fast corner). The write data then needs 14 hold buffers a
bit, while the read path has 309 ps of setup to spare. Banks 5 and 6 hang 63 to 74 um from theirs. The next run picks
each SRAM's tap by arrival time rather than by distance.
