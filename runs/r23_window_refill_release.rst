========================================================
R23 Weight window refill at a frame start, release 1.2
========================================================

1. Change
=========

Below 32 lanes the sequencer read row 0 of the weights into its window in one cycle (the fill) and started the frame
in the next, each on the start conditions of its own cycle. Two of those conditions come from the fabric side: ``run``
and the hold of a host write. When either fell in the cycle after the fill, the frame waited with row 0 already in
the window. A row commit of row 0 could then be served and answered OKAY, and the frame started with the row read
before the commit and every later row read after it. A frame of one stream was computed with mixed weights, and its
GRU state carried the error into that stream's later frames.

Commit 8109838 returns the window to empty in every cycle in which no frame is active, no sweep runs and no fill is
made, so the fill is made again in the cycle before the frame starts. The fill and the start are the only decisions of
the sequencer on ``run`` and the host write hold; every other start condition comes from the core side. At 32 lanes
there is no window, and the case does not arise.

2. Testbench
============

The bench run ``commit_race`` (commit 288f939) loads row 0 with every bit inverted and commits the correct row in
the race, so that a frame after an OKAY must equal the C model's vectors. It sweeps a commit of row 0 by word 7, and
then the firmware's order (run cleared, STATUS read, row 0 written, run set), over 13 offsets each of the frame's
last input beat against the host write, one core cycle apart on a grid on which both clocks keep their phase. On
the RTL before 8109838 it failed in one step of each sweep, the first one answered OKAY:

::

   RACE commit offset -2   last beat 95936    active -  commit  OKAY  frame 0 of stream 3 compared with the model, stream restarted  FAIL
   RACE    run offset -3   last beat 154040   active 0  commit  OKAY  frame 0 of stream 2 compared with the model, stream restarted  FAIL
   BENCH FAIL

On 8109838 all 26 steps pass (commit sweep: ERROR at offsets -9 to -3, OKAY at -2 to +3; run sweep: ERROR at -9 to
-4, OKAY at -3 to +3), and the ten other runs give the same figures as before (frame interval 2,407 cycles,
latency 2,565 cycles). ``make mutants`` at 288f939 caught 29 of 30 and 19 of 20 mutants; the two survivors are the
ones of the verification document, section 3.

3. Run
======

``make signoff FLOW_CORES=12`` ran in a fresh clone from an empty build folder, started at commit 8109838 at 05:58
and ended at 09:33 (3 h 35 min). Commits 93d80a8 and 288f939, which change documents, the testbench and the bench's
run list in ``design.json``, were pulled into the clone at 06:16, during the tree stage. No flow stage reads them;
the sign-off run, the own checks and the hand-off views read them. The run is therefore ``make signoff`` at
288f939, and the hand-off manifest names that commit. Its last line reads as follows.

::

   signoff: 1 steps failed

The failed step is the sign-off run, on its record check alone. The RTL change moved the count of endpoints under
exceptions from the recorded 8,932 (R22) to 8,920, and counts are held exactly.

::

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 8920, recorded as 8932 (within 0.02)
   SIGNOFF FAIL jaleo_nr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its 28 other checks passed, and the steps after it passed (final floorplan check, four-state reset simulation, own
checks, hand-off views, read-back). ``make signoff-run SIGNOFF_VARIANT=eco SIGNOFF_FLAGS=--record`` then ran on the
same databases and wrote R23's figures into ``runs/signoff.csv`` (section 6).

The stages took the following times on 12 threads. The peak is the resident memory that the flow's log gives. The
tree stage shared the machine with a mutant run of the testbench and two bench builds.

=======================================  ============  ==========
Stage                                    Time          Peak
=======================================  ============  ==========
Synthesis                                3 min 42 s    0.9 GB
Floorplan, grid, pins                    1 min 48 s    1.0 GB
Global placement (timing driven)         9 min 21 s    1.9 GB
Resizing, detailed placement, stitching  2 min 17 s    1.4 GB
Clock trees, repair and spare cells      28 min 46 s   1.8 GB
Global route and repair                  14 min 54 s   2.9 GB
Detailed route                           71 min 58 s   37.4 GB
Fill and final report                    10 min 38 s   4.9 GB
ECO stage (swaps), fill, report, GDS     17 min 18 s   4.9 GB
Sign-off run                             about 40 min  n/a
Own checks, views, read-back             about 9 min   n/a
=======================================  ============  ==========

4. Flow
=======

Synthesis gave 65,460 cells (R22: 65,155). Repair after global route reached its margins: setup +30.0 ps and hold
+15.0 ps, with 510 cells resized (429 of them to another threshold voltage), 15 buffers and 255 hold buffers. The
detailed route ended clean.

::

   Number of violations: 21541 3062 1951 99 6 6 0

The flow's final report on the base variant read setup -17.6 ps at SS against the flow's bound on the host read
return (40 ps short of the period) and hold -1.8 ps at FF, from ``u_sequencer.bank_write[5]`` into weight bank 5.
The base variant was not put through sign-off.

The ECO stage read the base variant's SPEF at both corners and made 108 threshold-voltage swaps with no route.

::

   [INFO FLW-0609] 108 cells swapped, setup WNS 25.4 ps, hold WNS 3.0 ps over both corners
   [INFO FLW-0610] threshold-voltage swaps only (108 cells), no route needed

The swaps left ends between 0 and 10 ps of hold at FF, short of the stage's margin, where no further swap helped
(no slower twin, or setup would have fallen below its margin). The stage adds buffers only for ends below zero, so
it ended at +3.0 ps.

5. Sign-off
===========

The sign-off run on the variant ``eco`` gave the figures of the following table, against R22.

========================================  ================  ==================
Figure                                    R22 (f76d659)     R23 (288f939)
========================================  ================  ==================
Setup slack, func, SS                     +27.5 ps          +26.6 ps
Setup slack, func, TT / FF (ps)           +194.7 / +250.1   +203.7 / +254.2
Setup slack, shift, SS                    +593.5 ps         +622.9 ps
Hold slack, FF, both modes                +10.5 ps          +3.2 ps
Hold slack, SS / TT (ps)                  +12.4 / +15.7     +14.9 / +12.4
Port skew, core_clk, SS                   30.0 ps           38.2 ps
Clock-pin slew, TT                        53.4 ps           50.4 ps
Mean register clock arrival, SS           303.5 ps          300.3 ps
Power, workload                           95.365 mW         95.283 mW
Clock power, workload                     5.01 mW           4.98 mW
Static drop                               2.52%             2.52%
Cell area                                 10,270.2 um2      10,226 um2
Wire length                               570,601 um        569,063 um
Coverage, lines and branches              100%, 99.5%       100%, 99.5%
Mutants, all and control                  not run           29 of 30, 19 of 20
========================================  ================  ==================

The worst setup end at SS is ``u_mac_array.g_lane[19].u_lane.product_q[15]/D``. The worst hold end at FF is the
scan input of ``u_sequencer.broadcast_element[2]``, from ``u_sequencer.tag_position_q[5]``, in both modes. The
testbench passed all eleven runs on the RTL, on the synthesized netlist and on the final netlist (gate simulation
from four initial states each). DRC has no marker beyond the rules that stock blocks break, and LVS passes.

The own checks gave the following lines.

::

   scan_shift_sim: PASS, 28 chains of 201 to 395 flops (10628 in all) shift 0011 and 60 random bits in exactly their length (47 s)
   lane_slack: PASS, 24 lanes, worst 33.2 ps at lane 4, slow corner, sign-off parasitics (SS.spef)
   vt_mix: PASS, SLVT 10.8% of 72926 standard cells, limit 28%
   clock_skew: PASS, measured at slow/fast, no bound set: core_clk skew 61.3/43.3 ps, insertion 300.0-361.3/181.8-225.1 ps; hclk skew 32.9/21.1 ps, insertion 224.9-257.8/141.9-163.0 ps (parasitics SS.spef/FF.spef)
   view_readback: PASS, 292 pins in netlist, LEF and Liberty, 24 port groups within budget at slow and fast, inputs read by no cell: haddr[0], haddr[1], htrans[0]

6. Record and release check
===========================

``make signoff-run SIGNOFF_VARIANT=eco SIGNOFF_FLAGS=--record`` on R23's databases ended SIGNOFF PASS with 28
checks passed and wrote ``runs/signoff.csv`` (commit f47648f). The release check (``--release``) was not run on R23.
CI (``.ci/run`` with an empty HOME, in a fresh clone at 288f939) passed all seven steps in 30 min 44 s, with the
record run beside it.

7. Not run
==========

The base variant was not signed off, the probes of the SRAM clock arrivals and of the tree regions against their
medians were not run, and the wire rule's re-check of the routed base (``runs/probes/drt_recheck.tcl``, about 37 GB
alone) was not run on R23.
