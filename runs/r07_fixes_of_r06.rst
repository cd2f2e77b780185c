=========================================
R07 Back end with the fixes of R06
=========================================

1. Run
======

``make signoff FLOW_WORK=build/flow7 FLOW_CORES=12`` started from a clean flow folder at commit db95b69, the RTL
that the specification freezes, with the fixes of R06: the host read return in two stages, writes refused while a
frame is processed, slew repaired to 80% of the limit, chains that start and end on free-clock flops, and the SRAM
mesh of M5 to M8 under M9 straps. It was stopped during global routing, once probes of the grid (below) had shown
that the grid needed more, and R08 took over.

2. Result
=========

The floorplan step derived the outline from the scan netlist as follows.

::

   cells                          9420.0 um2
   macros                        23213.8 um2
   taps (estimate)                 224.8 um2
   core                          280.314 x 217.080 um
   rows                              804
   utilization (expected)          54.00 %

Stitching made 26 ``core_clk`` chains of 385 to 394 flops and 2 ``hclk`` chains of 210 and 213 flops, every chain
starting and ending on a free-clock flop. Timing after the tree read as follows.

::

   tree           slow  setup WNS    -82.3 ps  TNS    -3826.8 ps  hold WNS    -87.1 ps  TNS   -13718.9 ps
   tree           fast  setup WNS     99.2 ps  TNS        0.0 ps  hold WNS    -88.8 ps  TNS   -24425.2 ps
   repaired       slow  setup WNS    -30.9 ps  TNS     -109.6 ps  hold WNS     23.1 ps  TNS        0.0 ps
   repaired       fast  setup WNS    117.7 ps  TNS        0.0 ps  hold WNS     -7.6 ps  TNS       -7.6 ps

Hold repair after the tree inserted 5,963 buffers, starting on the frame buffer's write data at -88.8 ps. Repair at
global route brought setup to +0.019 ps and left one hold endpoint, a scan link, at -25.5 ps.

3. Diagnosis
============

The frame buffer hangs on a leaf 74.9 um away, and its clock buffer stood at the pin, so the long wire loaded the
tree net and the macro was clocked 88 ps after the flops that launch its write data. The buffer now stands beside
its leaf and drives the wire.

The grid was probed on the routed R05 database, its grid replaced by pdngen with the new script, through
``signoff run --only grid,power,ir``. With M9 straps alone (1.6 um at 10.8 um), only the straps under a bump carried
current, and cells midway between bumps read 48 mV of drop (6.9%). With an M7, M8 and M9 mesh of the same straps,
every shape stayed connected and the drop fell to 6.06% (42.4 mV at the frame buffer, 34 mV at the foot of channel
B). M8 and M9 carry no signal, so their straps went to the widest that the kit allows (2 um, PDN-0107 refuses more)
at 5.6 um. The floorplan database of each grid, streamed by the flow's merge with unplaced cells removed, passed
``signoff run --only drc`` on 128 windows.

The same probe with the widened M8 and M9 straps read as follows, and the grid of R09 is this one.

::

   PASS  ir           2 of 2 items passed, 996 s
           note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 80 points of power.sources
   Percentage drop  : 2.52 %    (VDD)
   Percentage drop  : 2.04 %    (VSS)

Its floorplan database passed ``signoff run --only drc`` on 128 windows as well. A run R08 with this grid was stopped
in placement when synthesis settings and two RTL lines were found for the ``rtl`` check (record R09).
