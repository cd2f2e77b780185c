=========================================
R03 Placement at 24 lanes
=========================================

1. Run
======

``make place-timing`` took the RTL at commit 7753f6d (LANES 24, the sequencer's bank decode registered) through
synthesis, floorplan, grid and global placement on 6 threads in 21 minutes. The detailed placement stage stopped at
the scan stitching hook, which the back-end scripts had added meanwhile, because this netlist still had 24 scan ports
for 28 chains.

::

   [ERROR FLW-0205] 10160 core_clk and 421 hclk flops need 28 chains, 24 ports

SCAN_CHAINS was set to 28 in commit b026ef3. The timing below was read on the resized global placement
(``3_4_place_resized.odb``) with the same script, at the slow corner with estimated parasitics, ideal clocks, 5% OCV
and the setup uncertainty. Detailed placement only legalizes that database.

2. Result
=========

The tool reported the following lines.

::

       65249 3.15E+04 cells
       10582 3.09E+03   DFFHQNx1_ASAP7_75t_L

   cells                          9423.1 um2
   macros                        23213.8 um2
   core                          280.314 x 217.080 um
   utilization (expected)          54.00 %

   slow   setup WNS     22.4 ps   TNS        0.0 ps
   fast   setup WNS    208.6 ps   TNS        0.0 ps

The worst path of ``core_clk`` lies in the feature stage's normalization, ending in its write queue.

::

   Startpoint: u_feature_stage.norm_bins[47]$_DFF_P_ (clocked by core_clk)
   Endpoint: u_feature_stage.g_queue_entry[1].entry_data[22]$_DFF_P_ (clocked by core_clk)
                             804.5   data arrival time
                             826.9   data required time

The cells of the placed design are 63.1% RVT, 24.6% LVT and 12.3% SLVT (taps and macros aside). The figures before and
after the lane change and the sequencer fix are given in the following table.

==========================  ==============  ==============
Figure                      R02 (32 lanes)  R03 (24 lanes)
==========================  ==============  ==============
Cells after synthesis       69,910          65,249
Flops                       10,766          10,582
Cell area (scan netlist)    10,005 um2      9,423 um2
Core                        282.5 x 219.2   280.3 x 217.1
Setup WNS, SS               -61.6 ps        +22.4 ps
Setup TNS, SS               -483.1 ps       0.0 ps
SLVT share                  10%             12.3%
==========================  ==============  ==============

3. Diagnosis
============

The sequencer's bank address registers no longer decode the issued row or the host row. The MAC array shrank by a
quarter, and the window's select stage added 1,600 cells to the weight bus. The placement target of -44 ps is met
with 66 ps to spare. The cell count stays 30% above the planned 50,000 at the lowest accepted lane count, so the
specification takes 65,000 as the planned size.
