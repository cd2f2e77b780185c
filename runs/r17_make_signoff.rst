====================================================
R17 One make signoff from a fresh clone at 1ed244f
====================================================

1. Run
======

``make signoff FLOW_CORES=12`` ran in a fresh clone at commit 1ed244f with an empty build folder, from 19:48 to
22:11 (2 h 23 min). Against R16 (commit 9249d31 for the flow), the commits in between changed only the ECO stage
(f5e8f25, hold swaps may slow the launching flop), ``runs/signoff.csv`` and documents. Every step ran in one
command: synthesis to GDS on the base variant, the ECO stage on its routed database, fill, final report and GDS of
the variant ``eco``, then on that variant the whole sign-off run, the final floorplan check, the four-state reset
simulation, the own checks, the hand-off views and their read-back. Its last line reads as follows.

::

   signoff: 0 steps failed

Beside it ran the scratch ECO test of section 7 (during the clock tree and global route, stopped before this run's
detailed route, and again from the own checks on) and the probes of section 8, which read R16's files.

2. Flow
=======

The stages took the following times on 12 threads. The peak is the resident memory that the flow's log gives.

=======================================  ===========  ==========
Stage                                    Time         Peak
=======================================  ===========  ==========
Synthesis                                3 min 33 s   0.9 GB
Floorplan, grid, pins                    1 min 27 s   1.0 GB
Global placement (timing driven)         4 min 49 s   2.0 GB
Resizing, detailed placement, stitching  1 min 40 s   1.4 GB
Clock trees and repair                   7 min 23 s   1.9 GB
Global route and repair                  24 min 34 s  3.0 GB
Detailed route                           59 min 34 s  40.0 GB
Fill and final report                    6 min 54 s   4.9 GB
ECO stage (swaps), fill, report, GDS     7 min 46 s   4.9 GB
Sign-off run                             18 min 18 s  n/a
Own checks, views, read-back             7 min 0 s    n/a
=======================================  ===========  ==========

The run repeated R16 exactly. The following databases have the same checksums in both runs: ``4_cts.odb``,
``5_2_route.odb`` and ``6_final.odb`` of the base variant, and ``5_2_route.odb`` and ``6_final.odb`` of the
variant ``eco``. The detailed route passed through the same marker counts and ended clean.

::

   Number of violations: 23114 3365 2487 108 8 5 5 0

The detailed route took 32 minutes less than in R16, whose last part shared the machine with CI and a sign-off run.

3. ECO stage
============

The ECO stage read the base variant's SPEF at both corners and started from setup +25.0 ps and hold -1.1 ps at FF,
with no slew or capacitance pin over. It made the three swaps of R16 and needed no route.

::

   u_sequencer.bank_enable[4]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at
       g_wbank[4].u_wbank.u_macro/ce_in (+7.8 ps)
   u_stream_in.head_data[4]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at
       u_stream_in.beat_data[4]$_DFF_P_/D (+6.8 ps)
   input51 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for hold at u_ahb_regs.data_row_q[10]$_SDFF_PP0_/D (+4.7 ps)
   3 cells swapped, setup WNS 25.0 ps, hold WNS 6.5 ps over both corners
   threshold-voltage swaps only (3 cells), no route needed

4. Sign-off
===========

The sign-off run on the variant ``eco`` compared its figures with ``runs/signoff.csv`` (recorded from R16) and ended
as follows.

::

   PASS  slack        42 of 42 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  routing      6 of 6 items passed, 1098 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jaleo_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals R16's: setup +25.0 ps at SS (+171.1 ps at TT, +232.0 ps at FF), hold +6.4 ps at
FF (+7.3 ps at SS, +9.6 ps at TT), shift-mode output setup +632.6 ps at SS, port skew of ``core_clk`` 23.9 ps at SS
against 44.45 ps, clock-pin slew 51.7 ps at TT against 60 ps, worst slew 286.1 ps at SS against 320 ps, drop 2.52%
(17.6 mV) on VDD and 1.97% on VSS, and power 95.4 mW. The only difference lies in the mutants that the command drew.
In R16 the control-logic mutant 111 (``g_level2[2].shift_q`` stuck at 1) survived (19 of 20). In R17 the command set
it aside by its rule and drew another, and 20 of 20 were caught. The mutant itself still survives the testbench, for
the reason that the Jaleo-NR verification document gives in section 3.

5. Own checks and views
=======================

On the variant ``eco``, the final floorplan check passed with the restored layer rule, and the four-state reset
simulation passed in both gate resolutions. ``scan_shift_sim`` passed on 28 chains of 202 to 395 flops (10,628 in
all), and ``lane_slack`` on 24 lanes (worst 27.2 ps at lane 8). ``vt_mix`` gave 10.5% SLVT of 75,545 cells.
``clock_skew`` gave ``core_clk`` at 356.6 to 461.0 ps at SS (skew 104.4 ps) and 217.1 to 270.5 ps at FF. The hand-off
views were written, and the read-back passed (292 pins in netlist, LEF and Liberty, 24 port groups within budget at
both corners). The views' ``MANIFEST`` names commit 1ed244f and the variant ``eco``.

6. Release run
==============

``signoff run signoff/jaleo_nr.toml -D variant=eco --release --out build/signoff/release`` in the same clone ended as
follows (23 minutes, beside CI's run at 95cd708).

::

   PASS  faults       8 of 8 items passed, 167 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jaleo_nr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of the eight faults of the own checks made its check fail with its message, and the figures matched the
record.

7. ECO buffering branch
=======================

The ECO stage's second branch (buffers, locked legalization, incremental route of the touched nets) was not entered
in R16 or R17, and in R16 it had stopped at its first command with EST-0104. The cause is that each swap marks the
parasitics of its cell's nets as changed, while the session holds the SPEF. ``repair_design`` then finds the
estimator in a state that it does not accept. A swap keeps footprint and pins, so the stage now makes the placement
estimate again before the branch, which clears the marks, and reads the SPEF over it once more (commit
95cd708, after R17).

The branch was run in a scratch copy on R16's base variant, whose routed database equals R17's, with the branch
forced for every end under 8 ps and a hold margin of 8 ps.

::

   5 cells swapped, setup WNS 25.0 ps, hold WNS 6.7 ps over both corners
   Found 2 endpoints with hold violations.
   Inserted 1 hold buffers.
   repair slow setup WNS    25.0 ps  TNS      0.0 ps  hold WNS    12.6 ps  TNS      0.0 ps
   repair fast setup WNS   282.0 ps  TNS      0.0 ps  hold WNS     8.1 ps  TNS      0.0 ps
   6 cells added, resized or moved, 0 removed, 17 nets to reroute

The EST-0104 stop is gone: ``repair_design`` and ``repair_timing`` ran on the SPEF, the legalizer placed the changed
cells with every other cell locked, and the incremental global route took 3 s. The detailed route then worked over the whole die on 10
threads, as in R10, and did not converge on its markers.

::

   Number of violations = 1128.      (first pass, 17 min 19 s, peak 39.2 GB)
   Viol/Layer          M1     M2     M3     V3     M4     V4
   Metal Spacing      401    698      0      0      1      0
   Short                0      3      0      0     13      0
   Number of violations = 1099.      (second pass, 16 min 40 s, peak 39.8 GB)
   Metal Spacing      401    698

The 1,099 markers left after the second pass are all metal spacing on M1 and M2. The test was stopped in the third
pass, 38 minutes into the route. R10's ECO route on R09 had also kept about 1,200 markers over the whole die.

The routed base variant was then given to the router again with no change at all (two passes, 12 threads). It
reported the same 1,099 markers in both passes, so they lie in the flow's own clean route when the router checks it
again, not in the ECO's changes. Of the 468 signal and clock nets that they name, 373 carry the tree's
double-spacing rule (the block has 408 such nets), and the other 95 carry none. Of the markers, 890 name a supply
rail and 84 a cell.

::

   violation type: Metal Spacing
       srcs: net:VDD net:clknet_0_u_gain_stage.product_clk
       bbox = (24.2500, 151.4790) - (24.2870, 151.5060) on Layer M2

Sign-off's routing check holds these nets to the LEF's spacing and passes. The stage now holds the nets'
non-default rules aside for its detailed route and gives them back after it (commit 2e11368), so that the route
judges every wire by the LEF's spacing. The forced test, run again from its start with that change on 12 threads,
routed clean.

::

   Number of violations = 25.        (first pass, 6 min 47 s)
   Number of violations = 0.
   Found 0 net violations.           (antennas)
   detailed route     done at 1075 s

The forced branch changed the following cells. Besides the swaps, ``repair_timing`` put in one hold buffer.

=======================================  ===================================
Cell                                     Change
=======================================  ===================================
``u_sequencer.bank_enable[4]``           SDFHx1 LVT to RVT
``u_stream_in.head_data[4]``             SDFHx1 LVT to RVT
``input51``, ``input81``                 BUFx2 LVT to RVT
``place14281``                           BUFx3 LVT to RVT
``hold25713``                            new BUFx2 RVT
=======================================  ===================================

Fill, final report and GDS of the forced variant followed (6 min 20 s), so that the stage took 25 minutes in all.
The flow's final report read the following figures on its own extraction.

::

   slow  setup WNS     25.0 ps  TNS        0.0 ps  hold WNS     12.6 ps  TNS        0.0 ps
   fast  setup WNS    283.2 ps  TNS        0.0 ps  hold WNS      6.8 ps  TNS        0.0 ps

The whole sign-off run on the forced variant (``--out build/signoff/forced`` in the scratch copy, 18 minutes)
ended as follows.

::

   PASS  slack        42 of 42 items passed, 445 s
   PASS  routing      6 of 6 items passed, 1067 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jaleo_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup reads +25.0 ps at SS and hold +6.8 ps at FF, on the chip enable of weight bank 4, +12.6 ps at SS and +10.9 ps
at TT. Port skew is 24.0 ps, clock-pin slew 51.7 ps and drop 2.52%, as on R17's ECO variant. The forced variant is a
test of the stage only: R17's release variant is the one of section 3.

8. Clock wires, estimated and extracted
=======================================

The one hold miss of the main flow (R16, section 3) comes from an SRAM clock that arrives later against its
launching flop on extracted wires than in global route's estimate. Both clock paths of that end were timed at FF on
R16's base variant, once on the global route database with estimated wires and once on the final database with its
SPEF. Both arrive earlier on extracted wires, by unequal amounts.

==================================================  ==========  =========  ======
Clock pin                                           Estimate    Extracted  Change
==================================================  ==========  =========  ======
``u_sequencer.bank_enable[4]/CLK`` (register tree)  258.2 ps    218.5 ps   -39.7
``g_wbank[4].u_wbank.u_macro/clk`` (SRAM branch)    260.8 ps    236.7 ps   -24.1
==================================================  ==========  =========  ======

``make wire-rc-fit`` fitted per-layer resistance and capacitance by least squares to the SPEF of R16's base variant
on the routed lengths (19,140 nets of at least 5 um, 1,236 of them clock nets). Resistance agrees with the
platform's layer values within 2% on M5 to M7 and reads 11 to 36% lower on M2 to M4, and via resistance agrees
within 4%. Capacitance differs most on the clock nets of M4 and M5, as the following table gives.

=====  ===============  ================  ==================  ========================
Layer  Platform, fF/um  Fit, signal nets  Fit, clock, no NDR  Fit, clock, double space
=====  ===============  ================  ==================  ========================
M4     0.189            0.161             0.152               0.126
M5     0.172            0.159             0.114               0.101
M6     0.176            0.156             0.129               too little length
M7     0.147            0.190             0.169               too little length
=====  ===============  ================  ==================  ========================

Routed and global-route lengths of the clock nets agree (25,393 against about 24,800 um; median ratio 1.02 per
net), so the difference lies in capacitance per length. On the register path the platform's values give 122.1 fF
of wire against 88.4 fF extracted. Most of that path runs on the trunk's double-spaced M4 and M5 nets (extracted at
0.68 of the estimate) and on ``clknet_3_5_0_core_clk_regs``, which crosses weight bank 4 on M5 and M6. The SRAM
branch leaves the trunk early and puts its longest net, ``delaynet_7_core_clk``, on M6 and M7, where the estimate
matches (20.8 against 20.4 fF). Its wires read 92.0 fF against 74.7 fF extracted. The tap delay of an SRAM is chosen
on estimated wires, so on extracted wires the register tree gains 15.6 ps on the SRAM at FF.

Wires over an SRAM outline read less capacitance in the SPEF than elsewhere (signal nets on M5: 0.118 against 0.166
fF/um). The DEF holds no metal of the SRAMs' abstracts. Whether the extraction counts the macros' obstructions was
not checked; if it does not, the extraction is optimistic over the SRAMs.

Any of three changes would take the cause away, and none was run: the same wire rule on the SRAM branches as on the
register trunk, so that both are estimated alike; a capacitance table fitted to the extraction for the estimate after
the tree; or the SRAM tap delays chosen again on extracted wires in the ECO stage. Each changes the flow from the
tree on and needs a full run.

9. Outcome
==========

``make signoff`` ran from a clean checkout and an empty build folder at one commit (1ed244f) to its end and gave
SIGNOFF PASS for ``jaleo_nr`` against the locked limits, the die-area goal included, with the own checks and the
views passing, and the release run on it ended SIGNOFF PASS with the faults and the record. It repeated R16's
databases to the checksum, so the thread count pinned by ``FLOW_CORES`` makes the flow repeatable. CI passed its
seven steps in a fresh clone with an empty HOME at 95cd708 in 14 min 36 s and at 2e11368 in 12 min 29 s. The ECO stage's buffering branch,
mended twice after R17, ran to its end in a forced scratch test on the same database. The main flow alone still ends with the one hold miss at FF on the chip enable of weight bank 4,
which the ECO stage closes by swaps. The clock tree's spread (104.4 ps at SS) stays above the plan's aim of 30 ps.
