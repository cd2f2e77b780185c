=====================================================
R21 Clock gates by slew, SRAM taps at load pins
=====================================================

1. Run
======

``make signoff FLOW_CORES=12`` ran in a fresh clone at commit 526e5df with an empty build folder, from 14:57 to
16:43 (1 h 46 min). Against R20 (902a076) the flow has the SRAM buffers taken off tree nets at a load pin near
the SRAM's clock pin, half way where no tap lies within 40 um (401e9a4), the clock gates sized by slew within 65 ps
(``CLOCK_GATE_SLEW``, 526e5df), and the planted SLVT fault lifting the spares' dont-touch mark for its swap
(a2ac488). ``runs/signoff.csv`` held R20's figures, and the run was held to them. Its last line reads as follows.

::

   signoff: 1 steps failed

The failed step is ``own-checks``: the scan shift simulation did not compile, since the final netlist holds clock
gates of sizes ICGx2 and ICGx3, for which ``tests/scan`` had no model (section 5). CI ran at 526e5df alongside the
run's first stages and passed 7 of 7 steps in 12 min.

The stages took the following times on 12 threads.

=======================================  ===========  ==========
Stage                                    Time         Peak
=======================================  ===========  ==========
Synthesis                                2 min 7 s    0.9 GB
Floorplan, grid, pins                    53 s         1.0 GB
Global placement (timing driven)         2 min 58 s   1.9 GB
Resizing, detailed placement, stitching  1 min 15 s   1.4 GB
Clock trees, repair and spare cells      5 min 5 s    1.9 GB
Global route and repair                  13 min 4 s   2.9 GB
Detailed route                           36 min 3 s   36.8 GB
Fill and final report                    6 min 46 s   4.8 GB
=======================================  ===========  ==========

The detailed route shared the machine with the probes of section 7 and with tree-stage probes on 2 to 3 threads.

2. Tree stage
=============

The gates took 368 ICGx2, 243 ICGx3 and 12 ICGx4, and 160 size steps up for gates whose registers came more than
12 ps after the median (304.7 ps). The balancing added 233 delay buffers in five passes and ended with the registers
from 293.6 to 329.4 ps on estimated wires. Weight bank 5's first tap lay 55.8 um from its pin, so its buffer stood
half way; the buffer and its wire then took 58 ps against the 25 ps of the first guess, no tap within the 60 um
reach was ranked better by the passes' model, and the bank stayed 42.1 ps after its registers on estimated wires
(357.3 ps against 315.2 ps).

Global route's repair stopped at +14.4 ps of its 30 ps margin, with 74 ends under it.

3. Main flow alone and the ECO stage
====================================

The flow's final report on the base variant read setup -26.5 ps at SS (TNS -101.2 ps) and hold +3.7 ps at FF. The
misses are again the host read return, from ``u_weight_bus.host_channel_return_q[1]`` into
``u_weight_loader.read_pipe_q``. The same path to ``read_pipe_q[28]``, on global route's estimate (the base
variant's ``5_1_grt.odb`` routed again, one corner loaded) and on the flow's extraction, is compared in the
following table.

==============================================  ==================  ==================
Item                                            Global route        Extracted
==============================================  ==================  ==================
Launching register's clock arrival              348.3 ps            323.4 ps
Capturing registers' clock arrival              313.7 ps            282.2 ps
Data path, clock pin to D                       772.2 ps            832.1 ps
Select inverter ``_105689_``, load              11.1 fF             13.0 fF
Mux cell ``_107899_`` (OA211x2), load           9.8 fF              14.8 fF
Slack                                           +43.9 ps            -23.7 ps
==============================================  ==================  ==================

The launching register's leaf ``clkbuf_leaf_68_core_clk_regs`` sits behind a balancing delay buffer
(``clkdelay_1_24``, 29.5 ps at global route), which took that leaf from the early side of the median to the late
end of the spread. The data path lost 59.9 ps from the estimate to the extraction, most of it on the long select
and mux nets (the OA211x2 alone 14.6 ps, the inverter 13.8 ps). Repair after global route never saw the path below
its 30 ps margin.

The ECO stage (margins 5 ps hold, 3 ps setup) made 19 threshold-voltage swaps, needed no route, and ended at
setup +3.3 ps and hold +5.2 ps in its own session. An ECO of the same base with margins of 10 ps hold and 25 ps
setup, run after the sign-off in a variant of its own (``eco25``), made 70 swaps in 87 s, needed no route, and ended
at setup +25.0 ps at SS and hold +8.7 ps at FF in its session; the flow's final report on it read +25.0 ps and
+7.2 ps. Sign-off on that variant, run with ``--only timing,power`` into a folder of its own (SIGNOFF PARTIAL, 9
checks passed, none failed), read setup +25.3 ps at SS in func, hold +8.7 ps at FF in both modes, and 95.466 mW.

4. Sign-off
===========

The sign-off run on the variant ``eco`` ended SIGNOFF PASS with 29 checks passed. The main figures against R20 are
given in the following table.

========================================  ==================  ==================
Figure                                    R20 (902a076)       R21 (526e5df)
========================================  ==================  ==================
Setup slack, func, SS                     +3.5 ps             +3.9 ps
Hold slack, FF                            +5.5 ps             +5.3 ps
Port skew, core_clk, SS                   28.4 ps             29.1 ps
Clock-pin slew, TT                        41.7 ps             52.3 ps
Mean register clock arrival, SS           300.5 ps            300.8 ps
Power, workload                           95.450 mW           95.467 mW
Clock power, workload (sign-off's group)  5.05 mW             5.04 mW
Static drop                               2.52%               2.52%
Placed cells                              73,212              73,198
Cell area                                 10,280.5 um2        10,259.7 um2
Wire length                               568,439 um          567,991 um
========================================  ==================  ==================

``runs/probes/clock_power.tcl`` on sign-off's power table gave 4.97 mW for the 1,219 tree cells (R19: 4.99 mW).
The smaller gates saved 0.14 mW at SS on the tree stage's estimate, but sign-off's workload leaves most gates
disabled most of the time, and its clock figure fell by 0.01 mW only.

5. Own checks
=============

``make check-final`` passed (57 spare groups, every register within 30.7 um of one). ``lane-slack`` passed (worst
25.8 ps, lane 8), ``vt-mix`` passed (SLVT 11.9%), and ``clock-skew`` gave ``core_clk`` 298.8 to 353.8 ps at SS and
179.5 to 218.1 ps at FF. ``scan-sim`` failed to compile on the unknown modules ICGx2 and ICGx3; with models for every
gate size (commit 4e1c75a) it passed on R21's ECO variant: 28 chains, 10,628 flops.

6. Clock tree
=============

``runs/probes/clock_regions.tcl`` on sign-off's SS parasitics gave the following figures for ``core_clk``.

======  =========================  ==================
Region  min / median / max (ps)    Off the median
======  =========================  ==================
SW      306.5 / 320.3 / 330.4      -13.8 / +10.1
S       302.4 / 316.5 / 347.7      -14.1 / +31.2
SE      322.1 / 330.0 / 353.8      -7.9 / +23.8
W       298.8 / 317.8 / 335.7      -19.0 / +17.9
C       300.3 / 321.4 / 339.8      -21.1 / +18.4
E       311.9 / 328.8 / 341.8      -16.9 / +13.0
NW      307.0 / 325.1 / 338.8      -18.1 / +13.7
N       308.9 / 323.5 / 337.3      -14.6 / +13.8
NE      313.0 / 319.3 / 338.5      -6.3 / +19.2
All     298.8 / 323.0 / 353.8      -24.2 / +30.8
======  =========================  ==================

The south region's latest register lies 31.2 ps after its median, 1.2 ps outside the plan's 30 ps; R19 and R20 held
every register within 24.5 ps. Insertion is at most 353.8 ps at SS.

The SRAM clock pins against the mean of their launching registers (``runs/probes/sram_clocks.tcl``, one corner
loaded, sign-off's SPEF of that corner) are given in the following table.

=================  ==========  ==========
SRAM               SS (ps)     FF (ps)
=================  ==========  ==========
g_wbank[0]         +14.9       +14.1
g_wbank[1]         +0.4        +0.3
g_wbank[2]         +2.5        +8.1
g_wbank[3]         +5.8        +11.3
g_wbank[4]         -16.0       -8.1
g_wbank[5]         +51.0       +39.7
g_wbank[6]         +5.7        +21.4
u_frame_buf        +6.8        +14.3
u_history          -3.1        +2.8
u_state_mem        -5.0        +0.8
=================  ==========  ==========

Four SRAMs lie within 10 ps at both corners. Weight bank 5 is the tree stage's miss of section 2. The others missed
by 4 to 11 ps more on extracted wires than on the tree stage's estimate.

7. Non-default rule re-check
============================

``runs/probes/drt_recheck.tcl`` on R21's routed base (``5_2_route.odb``, with no change) ran with 4 threads while
the sign-off run went on, and was stopped by the kernel for lack of memory at 32.5 GB, 30% into its first pass. Up
to then it had reported one marker; R16's routed base had 1,099 over the whole block, with the rule on M1 and M2. The
re-check is not complete.

8. What was changed from this run
=================================

- The tree stage tries, for each SRAM still more than 6 ps off after the passes, the four taps that the passes'
  model ranks best, each connected and timed on estimated wires, and keeps the best measured (12f7473). On R21's
  placement, in a tree stage of its own, every SRAM then lay within 8.8 ps of its registers at SS on estimated wires.
- The balancing holds an early branch within 24 ps below its target where its registers launch a path with less
  than 40 ps of setup slack (12f7473). On R21's placement it held 18 to 23 branches in each pass, and the earliest
  register rose from 293.6 to 283.1 ps against a target of 305.8 ps.
- The flow's SDC times the host read return 40 ps short of the period (``set_max_delay 849``, 12f7473); a report
  on R21's extraction showed that the max delay counts the clock latencies, uncertainty and setup time as the
  period does.
- The ECO's margins become 10 ps for hold and 25 ps for setup (12f7473, f76d659).
- The scan shift simulation reads a model for each gate size (4e1c75a).
