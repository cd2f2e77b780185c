=================================================================
R16 Main flow with its own margins: flow to GDS, ECO and sign-off
=================================================================

1. Run
======

``make signoff FLOW_CORES=12`` ran in a fresh clone at commit 9249d31 with an empty build folder. Two changes
against R15 (commits ea78d14 and 9249d31) came from reading R15's databases (section 2). The run reached GDS on the
base variant. Its ECO stage then made one swap, fell through to its buffering branch and stopped there at once
(section 4), and ``make signoff`` ended there, as R15's had. The stage was mended (commit f5e8f25), ``make eco`` was
run again on the same flow folder, and the remaining steps of ``make signoff`` then ran one by one with the variant
``eco``: the sign-off run (with ``--record``, since the checkout had no ``runs/signoff.csv``), the final floorplan
check, the four-state reset simulation, the own checks, the hand-off views and their read-back. The whole sign-off run
was also made on the base variant (``--out build/signoff/base``), for the figures of the main flow alone.

A first start at commit ea78d14 carried the scan input exception of section 2 in sign-off's functional SDC. CI's
early sign-off step failed it on the unstitched netlist (``1 of 16 exceptions match no path in any mode``), so that
start was stopped in its clock tree stage and the exception moved to the flow's SDC (commit 9249d31). CI then passed
its seven steps at 9249d31 in a fresh clone with an empty HOME (17 min 13 s, beside this run).

2. Diagnosis of R15's base variant
==================================

R15's main flow ended with setup -12.6 ps at SS on three host read-return ends and hold -2.3 ps at FF on one chain
head. Both were read on R15's databases, at global route with estimated wires and at the end with its SPEF.

Hold at the chain head. The flow's hold repair after global route had left ``u_weight_bus.bank_select_q[4]/SI``
(fed from ``scan_in[23]``) at +2.5 ps through 360 iterations and 209 buffers elsewhere, and ended with RSZ-0064. A
scan input has an input delay on both clocks, so that it may feed a chain of either clock. Its ``hclk`` budget into a
``core_clk`` chain head made a path of the ``hclk`` to ``core_clk`` crossing, whose bound of one core period from the
``hclk`` mean arrival left that link 28.6 ps of setup at SS, and 11 to 30 ps on the other core_clk chain heads. The
repair keeps setup slack, so it could not add the delay that hold at FF asked for. The flow's SDC now sets that
combination false (``flow/jaleo_nr.sdc``, with its reason); the link keeps its ``core_clk`` budget in setup and hold.
Sign-off's functional SDC keeps the crossing bound, which the routed links meet by far.

Setup on the host read return. ``u_weight_bus.host_channel_return_q[0]`` to ``u_weight_loader.read_pipe_q[27]``
read +3.1 ps at global route and -12.6 ps on extracted wires: the routed path ran through another branch of the
return merge, whose ``OA211x2`` drove 20.7 fF at 174 ps of slew where global route's worst branch drove 16.4 fF. The
repair after global route had stopped at +0.006 ps, with no room for that loss; 489 ends were under 20 ps. Repair
after global route now keeps a setup margin of 20 ps (``SETUP_SLACK_MARGIN`` in ``flow/config.mk``); the floorplan's
and the tree's repairs stay at 0 ps.

3. Flow
=======

The stages took the following times on 12 threads. Synthesis, floorplan and placement gave the same databases as
R15 (same checksums of ``2_1_floorplan.odb`` and ``3_3_place_gp.odb``), and the tree the same figures before repair.

=======================================  ===========  ==========
Stage                                    Time         Peak
=======================================  ===========  ==========
Synthesis                                3 min 18 s   0.6 GB
Floorplan, grid, pins                    1 min 10 s   1.0 GB
Global placement (timing driven)         5 min 31 s   2.0 GB
Resizing, detailed placement, stitching  1 min 32 s   1.4 GB
Clock trees and repair                   6 min 39 s   1.9 GB
Global route and repair                  23 min 14 s  2.9 GB
Detailed route                           91 min 51 s  40.1 GB
Fill and final report                    10 min 56 s  4.9 GB
ECO stage (swaps), fill, report          13 min 50 s  4.9 GB
=======================================  ===========  ==========

Global route ended with no overflow. Its setup repair started from 658 ends under the margin, resized 1,841 cells
(1,330 of them threshold-voltage swaps), put in 86 buffers and ended at +15.2 ps (RSZ-0062: 12 ends stayed under 20
ps). Its hold repair started from 502 ends under 15 ps, put in 493 buffers and ended at +15.0 ps on every end, with
no RSZ-0064. The repair took 1,015 s (R15: 405 s). Detailed routing was clean after eight passes.

::

   Number of violations: 23114 3365 2487 108 8 5 5 0

==================  ==================  ==============  =================
Point               Setup slow (ps)     Hold slow (ps)  Hold fast (ps)
==================  ==================  ==============  =================
Tree, repaired      0.0                 +15.3           +14.7 (R15: +7.8)
Global route        +15.2               +15.0 (repair)  n/a
Final report, base  +25.0 (R15: -12.6)  +7.3            -1.1 (R15: -2.6)
Final report, ECO   +25.0               +7.3            +6.1
==================  ==================  ==============  =================

The chain heads no longer lead the hold list: the worst scan input link at FF in the final report is ``scan_in[0]``
into ``u_stream_out.m_axis_tlast`` at +8.4 ps. The one hold miss of the main flow is the chip enable of weight
bank 4, ``u_sequencer.bank_enable[4]`` through two hold buffers and an inverter into
``g_wbank[4].u_wbank.u_macro/ce_in`` (-1.1 ps at FF, against the SRAM's hold time of 50 ps), which the repair after
global route had brought to +15 ps. The same path timed at FF on the base variant's global route database with
estimated wires and on its final database with its SPEF (a probe with the final SDC, which reads -3.1 ps where
sign-off reads -1.1 ps) shows where the slack went: the launching flop is clocked at 258.2 ps and the SRAM at 260.8
ps in the estimate, and at 218.5 and 236.7 ps on extracted wires, so the SRAM's clock comes 15.6 ps later against its
launching flop, and the data path is 8.2 ps shorter (73.1 against 81.3 ps). The SRAM clock tap, chosen on estimated
wires, is the larger part.

4. ECO stage
============

The ECO stage of commit 9249d31 read the base variant's SPEF at both corners, saw setup +25.0 ps and hold -1.1 ps
at FF and no slew or capacitance pin over, and swapped one cell (``input51``, BUFx2 LVT to RVT, for
``u_ahb_regs.data_row_q[10]``, +4.7 ps). The path into ``ce_in`` held two RVT buffers and an RVT inverter, the
slowest twins already, and the stage did not swap flops for hold, so the miss went on to the buffering branch. That
branch stopped at its first command:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 281 EST-0104

``repair_design`` asks for estimated parasitics, and the session holds the SPEF that it read. The stage now lets a
hold swap slow the launching flop as well, the last cell on the way back from the end (commit f5e8f25). Run again,
it made the following three swaps in 103 s, with setup at +25.0 ps and hold at +6.5 ps in the session, and needed no
route.

==============================  =================  ==========================================  ======
Cell                            Swap               End                                         Gain
==============================  =================  ==========================================  ======
``u_sequencer.bank_enable[4]``  SDFHx1 LVT to RVT  ``g_wbank[4].u_wbank.u_macro/ce_in``, hold  7.8 ps
``u_stream_in.head_data[4]``    SDFHx1 LVT to RVT  ``u_stream_in.beat_data[4]/D``, hold        6.8 ps
``input51``                     BUFx2 LVT to RVT   ``u_ahb_regs.data_row_q[10]/D``, hold       4.7 ps
==============================  =================  ==========================================  ======

The buffering branch still stops at its first command when it is reached; it is listed as a weakness in the
Jaleo-NR verification document.

5. Sign-off of the base variant
===============================

``signoff run`` on the base variant (``--out build/signoff/base``) passed 27 checks. Slack failed on one hold end at
FF in both modes, the chip enable of weight bank 4 (-1.1 ps, 1 of 21,950 ends), and record failed, since the
checkout had no ``runs/signoff.csv``. Setup passed at +25.0 ps at SS (R15's base variant: -12.6 ps), and no chain
head failed hold (R15's base variant: -2.3 ps at ``scan_in[23]``). Clocks, electrical, ir and the rest passed.

::

   fail hold/func/FF: -0.001088 ns (at least 0), u_sequencer.bank_enable[4]$_SDFF_PN0_/QN to
        g_wbank[4].u_wbank.u_macro/ce_in; 1 of 21950 endpoints miss, by 0.001088 ns in all
   SIGNOFF FAIL jaleo_nr (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna,
        rebuilt, levels, faults

6. Sign-off of the ECO variant
==============================

``make signoff-run SIGNOFF_VARIANT=eco`` recorded the figures into ``runs/signoff.csv`` (the checkout had none) and
ended as follows (``build/signoff/full``, 34 minutes, of which the routing check took the last 11).

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=95.448 period_ns=0.889 setup_slack_ns=0.025 hold_slack_ns=0.006352 ...
   SIGNOFF PASS jaleo_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +25.0 ps at SS (+171.1 ps at TT, +232.0 ps at FF), on the host read return into
``u_weight_loader.read_pipe_q[24]``, and hold +6.4 ps at FF (+7.3 ps at SS, +9.6 ps at TT), on ``hwdata[21]`` into
a staging register, the same in both modes. Port skew of ``core_clk`` at SS is 23.9 ps against 44.45 ps, and the
worst clock-pin slew at TT 51.7 ps against 60 ps, with no pin over. No slew or capacitance pin is over its limit
(worst slew 286.1 ps at SS against 320 ps). The static drop reads 2.52% (17.6 mV) on VDD and 1.97% on VSS, and the
power 95.4 mW (SRAM macros 79.6 mW, clock tree 4.9 mW, registers 5.6 mW, other logic 5.3 mW; leakage 1.4 mW).
DRC beyond a stock block's rules and LVS are clean, and the die-area goal is met (62,000.6 um2).

7. Own checks and views
=======================

On the ECO variant, after the sign-off run: the final floorplan check passes with the layer rule of M8 and M9
straps, M1 and M2 followpins and M5 to M7 over the SRAMs only; the four-state reset simulation passes in both gate
resolutions; ``scan_shift_sim`` passes on 28 chains of 202 to 395 flops (10,628 in all); ``lane_slack`` passes on
24 lanes, worst 27.2 ps at lane 8 (R15: 8.5 ps at lane 19; specification, section 16.1); ``vt_mix`` gives 10.5% SLVT
of 75,545 cells (R15: 9.5% of 75,316); ``clock_skew`` gives ``core_clk`` 356.6 to 461.0 ps at SS (skew 104.4 ps;
R15: 105.2 ps) and 217.1 to 270.5 ps at FF, by region in specification section 16.2. ``make handoff`` wrote the
views and ``make view-readback`` passed on them (292 pins in netlist, LEF and Liberty, 24 port groups within budget
at both corners). The remaining steps of ``make signoff`` ended with ``signoff: 0 steps failed``.

8. Release run
==============

``signoff run signoff/jaleo_nr.toml -D variant=eco --release --out build/signoff/release``, with the recorded
``runs/signoff.csv`` committed first (commit 9949236), ended as follows (33 minutes).

::

   PASS  faults       8 of 8 items passed, 264 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jaleo_nr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of the eight faults of the own checks made its check fail with its message, as in R15, and the figures matched
the record.

9. Outcome
==========

The two causes read on R15's base variant are mended where they arose: no chain head misses hold, and setup on the
base variant passes at +25.0 ps. The main flow alone still ends one hold miss short, on an SRAM chip enable whose
clock tap was chosen on estimated wires (section 3), and the ECO stage closes it by swapping two flops and a buffer.
R16 ends SIGNOFF PASS on its ECO variant with ``runs/signoff.csv`` recorded from it. It was not one ``make
signoff`` from end to end: the ECO stage of the run's commit fell through to its buffering branch, which stopped at
its first command.
