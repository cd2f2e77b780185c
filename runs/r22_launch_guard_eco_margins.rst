=========================================================
R22 Launch-slack hold, SRAM tap trials, ECO margins
=========================================================

1. Run
======

``make signoff FLOW_CORES=12`` ran in a fresh clone at commit 12f7473 with an empty build folder from 16:26. Against
R21 (526e5df) the flow holds early branches whose registers launch paths with less than 40 ps of setup slack within
24 ps of the balancing target, tries the best-ranked taps for SRAMs still off after the tree stage's passes, times the
host read return 40 ps short of the period in the flow's SDC, and gives the ECO a hold margin of 10 ps. During the
detailed route, commits 4e1c75a (scan simulation models for every gate size) and f76d659 (ECO setup margin 25 ps) were
pulled into the clone; no stage before the ECO reads what they change, so the run's databases are those of
``make signoff`` at f76d659.

At 18:02 the kernel stopped the ECO stage's detailed route for lack of memory (37 GB), since a sign-off run on the base
variant (section 4) had been started beside it. ``make signoff`` then stopped with ``make eco`` failed. The ECO stage
was run again alone at 18:12 with ``make eco FLOW_CORES=12``, and the steps that follow it in ``make signoff`` were run
one by one with the same variables (section 6). No single ``make signoff`` at f76d659 ran to its end.

The stages took the following times on 12 threads.

=======================================  ===========  ==========
Stage                                    Time         Peak
=======================================  ===========  ==========
Synthesis                                2 min 32 s   0.9 GB
Floorplan, grid, pins                    58 s         1.0 GB
Global placement (timing driven)         3 min 12 s   1.9 GB
Resizing, detailed placement, stitching  1 min 26 s   1.4 GB
Clock trees, repair and spare cells      11 min 34 s  1.9 GB
Global route and repair                  15 min 39 s  2.9 GB
Detailed route                           36 min 7 s   36.7 GB
Fill and final report                    6 min 58 s   4.8 GB
=======================================  ===========  ==========

The tree stage took 6 minutes more than R21's: each SRAM tap tried is connected and timed on estimated wires. The
stages up to the detailed route shared the machine with R21's sign-off, probes and CI.

2. Tree stage
=============

The placement equals R21's. The balancing added 208 delay buffers (R21: 233) in five passes and held 18 to 23 early
branches in each pass by their launch slack; the registers ended from 283.1 to 329.4 ps on estimated wires, against a
target of 305.8 ps. The passes left four SRAMs more than 6 ps off; the trials moved weight bank 4 (to 3.6 ps off) and
kept the others (weight banks 0 and 2 at 8.0 and 6.2 ps, the frame buffer at 7.2 ps). After the SDC was read again
every SRAM lay within 8.8 ps of its launching registers at SS on estimated wires; weight bank 5, 42.1 ps late in R21,
lay 3.1 ps late.

3. Global route
===============

Repair after global route reached its 30 ps margin (+30.0 ps, no end under it; R21: +14.4 ps with 74 ends under it),
with 1,402 cells resized (1,037 of them to another threshold voltage), 24 buffers and 158 hold buffers. On global
route's estimate, the worst host read return ran from ``host_channel_return_q[0]`` to ``read_pipe_q[28]`` at +38.6
ps against the flow's bound, +78.6 ps against the period; its launching leaf still has a delay buffer.

4. Main flow alone
==================

The flow's final report on the base variant read setup -13.5 ps at SS against the flow's bound on the host read
return, which is +26.5 ps against the period, and hold -0.2 ps at FF. Sign-off's timing and electrical checks on the
base variant (``--only timing`` into a folder of its own) read the figures of the following table.

=====================================  =====================  =====================
Figure                                 R21 base               R22 base
=====================================  =====================  =====================
Setup, func, SS                        -26.5 ps (flow)        +27.4 ps
Setup, shift, SS                       not run                +593.4 ps
Hold, FF, both modes                   +3.7 ps (flow)         -0.019 ps
Hold, SS / TT                          not run                +8.4 ps / +7.1 ps
Slew                                   not run                1 pin over, 327.4 ps (limit 320 ps)
=====================================  =====================  =====================

R21's base variant was not signed off; its figures are the flow's final report. The hold miss of R22's base is
``u_sequencer.bank_enable[4]`` into weight bank 4's chip enable, by 0.019 ps, in both modes; the slew miss is the scan
input of ``u_sequencer.g_bank[3].address_q[0]``. The main flow alone therefore still misses release 1.2's target of
no miss, by one hold end and one slew pin.

5. ECO stage
============

The ECO stage read the base variant's SPEF at both corners and started from setup -13.5 ps at SS (against the flow's
bound) and hold -0.2 ps at FF, with one pin over its slew limit. It made 60 threshold-voltage swaps, all for setup on
the host read return, which reached +25.1 ps; since a slew pin remained, the resizer's round followed, with 3 buffers
for slew and 1 hold buffer, and 153 nets were routed again.

The ECO's own session ended at setup +25.1 ps at SS and hold +10.2 ps at FF. Its detailed route of the 153 nets
(run again alone) ended with no marker, and the stage took 1,370 s up to its final report; the flow's final report on
the variant ``eco`` read setup +23.6 ps at SS and hold +9.5 ps at FF.

6. Sign-off and own checks
==========================

The steps of ``make signoff`` after the ECO stage ran one by one at 18:43 with ``SIGNOFF_VARIANT=eco
OWN_VARIANT=eco FINAL_VARIANT=eco``. The sign-off run failed on ``record`` alone: setup (+27.5 ps) lay outside 2% of
the period from R20's recorded +3.5 ps; its 28 other checks passed. ``check-final``, ``xsim``, ``own-checks`` (scan
shift simulation, lane slack, Vt mix, clock skew), ``handoff`` and ``view-readback`` passed. The sign-off run was then
made again with ``SIGNOFF_FLAGS=--record`` and ended SIGNOFF PASS with 28 checks passed, writing R22's figures to
``runs/signoff.csv``. The main figures against R20 and R21 are given in the following table.

========================================  ==============  ==============  ==============
Figure                                    R20 (902a076)   R21 (526e5df)   R22 (f76d659)
========================================  ==============  ==============  ==============
Setup slack, func, SS                     +3.5 ps         +3.9 ps         +27.5 ps
Setup slack, func, TT / FF                                                +194.7 / +250.1 ps
Setup slack, shift, SS                                                    +593.5 ps
Hold slack, FF                            +5.5 ps         +5.3 ps         +10.5 ps
Hold slack, SS / TT                                                       +12.4 / +15.7 ps
Port skew, core_clk, SS                   28.4 ps         29.1 ps         30.0 ps
Clock-pin slew, TT                        41.7 ps         52.3 ps         53.4 ps
Mean register clock arrival, SS           300.5 ps        300.8 ps        303.5 ps
Power, workload                           95.450 mW       95.467 mW       95.365 mW
Clock power, workload (sign-off's group)  5.05 mW         5.04 mW         5.01 mW
Static drop                               2.52%           2.52%           2.52%
Placed cells                              73,212          73,198          73,340
Cell area                                 10,280.5 um2    10,259.7 um2    10,270.2 um2
Wire length                               568,439 um      567,991 um      570,601 um
========================================  ==============  ==============  ==============

Lane slack is worst at lane 22 (27.5 ps), the SLVT share 9.9% of 73,340 cells, and ``runs/probes/clock_power.tcl``
gives the 1,194 tree cells 4.94 mW.

7. Clock tree and SRAM clocks
=============================

``runs/probes/clock_regions.tcl`` on sign-off's SS parasitics gave the following figures for ``core_clk``.

======  =========================  ==================
Region  min / median / max (ps)    Off the median
======  =========================  ==================
SW      311.8 / 326.1 / 331.5      -14.3 / +5.4
S       308.0 / 321.2 / 353.5      -13.2 / +32.3
SE      326.0 / 337.0 / 346.5      -11.0 / +9.5
W       300.9 / 323.2 / 339.4      -22.3 / +16.2
C       296.0 / 324.8 / 343.9      -28.8 / +19.1
E       303.8 / 330.7 / 344.7      -26.9 / +14.0
NW      309.9 / 328.6 / 342.8      -18.7 / +14.2
N       302.0 / 326.6 / 339.4      -24.6 / +12.8
NE      318.7 / 323.5 / 354.8      -4.8 / +31.3
All     296.0 / 326.8 / 354.8      -30.8 / +28.0
======  =========================  ==================

The latest registers of the south and north-east regions lie 32.3 and 31.3 ps after their medians, outside the
plan's 30 ps; every other region is within it, and insertion is at most 354.8 ps at SS.
The earliest register lies 28.8 ps before its median (centre).

The SRAM clock pins against the mean of their launching registers (``runs/probes/sram_clocks.tcl``, one corner
loaded, sign-off's SPEF of that corner) are given in the following table.

=================  ==========  ==========  ==========  ==========
SRAM               R21 SS      R21 FF      R22 SS      R22 FF
=================  ==========  ==========  ==========  ==========
g_wbank[0]         +14.9       +14.1       +10.2       +10.6
g_wbank[1]         +0.4        +0.3        +1.5        +1.1
g_wbank[2]         +2.5        +8.1        +3.9        +9.9
g_wbank[3]         +5.8        +11.3       +9.4        +15.7
g_wbank[4]         -16.0       -8.1        +0.7        +11.3
g_wbank[5]         +51.0       +39.7       +5.7        +24.4
g_wbank[6]         +5.7        +21.4       -9.3        +10.4
u_frame_buf        +6.8        +14.3       +6.8        +14.4
u_history          -3.1        +2.8        +1.3        +0.4
u_state_mem        -5.0        +0.8        +0.0        +4.0
=================  ==========  ==========  ==========  ==========

Times are in ps. At SS every SRAM but weight bank 0 (+10.2 ps) lies within 10 ps; at FF six SRAMs lie beyond it, up
to +24.4 ps (weight bank 5). The tree stage places every SRAM on estimated wires at SS alone, and several SRAM
buffers take taps tens of um from their pins (weight bank 4 at 71.3 um), whose wire delay shrinks less from SS to FF
than the registers' cell delay does; the tree stage does not look at FF. The target of 10 ps at both corners is missed.

8. Non-default rule re-check
============================

``runs/probes/drt_recheck.tcl`` needs about 37 GB and must run alone; it was not run on R22.

9. Release check
================

``signoff run signoff/jaleo_nr.toml -D flow=build/flow -D variant=eco --release`` ran after the hand-off views and the
recorded sign-off run, and ended SIGNOFF PASS with 30 checks passed, faults and record included: all eight planted
faults were caught, the SLVT swap among them, which now builds with the spare cells in place. A first release check,
started while the hand-off views were still being written, failed its faults check because the clean copy of
``view-readback`` found no hand-off netlist, and its record check on R20's figures; it is not counted.
