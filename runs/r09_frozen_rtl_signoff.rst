=========================================
R09 Frozen RTL to GDS and sign-off
=========================================

1. Run
======

``make signoff FLOW_WORK=build/flow9 FLOW_CORES=12`` ran from a clean flow folder at commit ba481fe, the frozen RTL,
with the synthesis settings that keep every register, the M7 to M9 mesh and the SRAM clock buffers beside their
leaves. It went through synthesis, floorplan, placement, stitching, clock trees, repair, global and detailed routing,
fill, the flow's final report and GDS, then the whole sign-off run with ``--record``, the final floorplan check, the
four-state reset simulation, the own checks and the hand-off views. The final floorplan check stopped on a call that
the database does not offer for routed wires; the script was mended and rerun alone on the same database. An ECO
attempt on the result followed (section 4).

2. Result
=========

The stages took the following times on 12 threads.

=================================  ===========
Stage                              Time
=================================  ===========
Synthesis                          3 min 14 s
Floorplan and grid                 1 min
Global placement                   13 min 53 s
Detailed placement and stitching   2 min 6 s
Clock trees and repair             3 min 58 s
Global route and repair            17 min 45 s
Detailed route                     104 min (peak 37.8 GB)
Fill and final report              9 min 15 s
Sign-off run                       28 min
=================================  ===========

Detailed routing ended clean after twelve passes.

::

   Number of violations: 23506 3326 2348 142 42 23 17 6 6 1 1 0
   Total wire length = 585376 um.
   Total number of vias = 767972.

Global routing had no overflow (15.3% usage, M2 24.7%, M7 3.6%). The flow's final report read as follows.

::

   slow  setup WNS      5.2 ps  TNS        0.0 ps  hold WNS      1.5 ps  TNS        0.0 ps
   fast  setup WNS    203.2 ps  TNS        0.0 ps  hold WNS     -5.0 ps  TNS       -7.9 ps

The sign-off run ended as follows.

::

   PASS  rtl          6 of 6 items passed, 360 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1035 s
   FAIL  electrical   7 of 13 items passed, 740 s
     fail slew/func/SS: 21 pins over; worst _111049_/A 0.3368 ns (at most 0.32), _111759_/A 0.3367 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 749 s
     fail hold/func/SS: -0.004198 ns (at least 0), scan_in[8] to u_feature_stage.words_written[5]$_SDFFE_PP0P_/SI
     fail hold/func/FF: -0.009554 ns (at least 0), scan_in[10] to u_sequencer.bank_write[0]$_SDFF_PN0_/SI; 2 of 21976 endpoints miss
   FAIL  clocks       13 of 16 items passed, 1137 s
     fail port_skew/func/SS/core_clk: 0.047004 ns (at most 0.04445), u_stream_in.skid_data[24]$_DFF_P_/CLK at 0.3517,
          mean 0.3987; 62 of 242 port registers over
     fail slew/func/TT: 62.188 ps (at most 60), u_weight_bus.bank_select_q[2]$_SDFF_PN0_/CLK; 1 of 10643 pins over
   SIGNOFF FAIL jaleo_nr (not signed off): 25 passed; failed: slack, clocks, electrical

Setup passes in both modes at all three corners (+5.2 ps at SS). The figures against R06 are given in the following
table.

===========================  ============================  ============================
Figure                       R06 (layout of R05)           R09
===========================  ============================  ============================
Failing checks               rtl, ir, drc, slack, clocks,  slack, clocks, electrical
                             electrical, record
Setup, func SS               -45.4 ps                      +5.2 ps
Hold, worst                  -114 ps (removal, shift)      -9.6 ps (FF, two SI pins)
Drop VDD                     30.5%                         2.65% (18.5 mV)
DRC rules beyond stock       M7.W.2, 135 markers           none
Slew pins over               39                            21
Port registers over skew     6 of 240                      62 of 242, by up to 2.6 ps
Registers unmatched (rtl)    329                           0
Power                        96.2 mW                       96.2 mW
===========================  ============================  ============================

The own checks on sign-off's parasitics passed: scan shift through 28 chains of 210 to 395 flops (10,641 flops) in
47 s, worst accumulate-loop slack 19.6 ps at lane 20, SLVT 10.8% of 76,410 cells, and ``core_clk`` skew 145.1 ps
at the slow corner (insertion 347.5 to 492.6 ps).

3. Diagnosis
============

The slew misses are the loads of BUFx10 placement buffers with 76 loads, which the flow estimated within 80% of the
limit. The hold misses are two scan inputs into chain heads, where the flow's repair stopped with RSZ-0064 at
-4.9 ps. The port registers of the streams are clocked at 352 ps, against a mean of 399 ps over all 242 port
registers, chain ends included. Which registers pull the mean up was not read. One leaf of the tree gives 62 ps of slew at
one flop. Each is listed in ``signoff/pending``.

4. ECO attempt
==============

``make eco`` was written to mend the slew and hold misses on sign-off's parasitics. On the routed R05 it loaded,
repaired 36 hold endpoints and 6 setup endpoints (52 cells), and started the incremental detailed route, which was
stopped at 30% (30 GB on 3 threads) to leave memory to R09. On R09 it stopped three times while loading the routed
database and its written SDC, with 10, 6 and 1 timer threads.

::

   read_sdc /work/main/build/flow9/results/asap7/jaleo_nr/eco/eco_start.sdc
   source /opt/orfs/flow/platforms/asap7/setRC.tcl
   Signal 11 received
    3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

The loaded SDC, written by the flow, names reference pins in its input delays, and the timer stopped when the
script read the flow's SDC again with the tree marked built. The stage now loads the flow's own SDC, as the flow does
before the tree, and reads it again with the tree built, as after the tree. Its run on R09 passed this point,
changed 500 cells and was stopped in its detailed route (record R10). The misses of R09 stand open in ``signoff/pending``.
