==============================================
R15 Release run: flow to GDS, ECO and sign-off
==============================================

1. Run
======

``make signoff FLOW_WORK=build/flow15 FLOW_CORES=12`` ran from a clean flow folder at commit 144f476: the flow of
R13 and R14 with the delay chains kept out of the taps that a late branch may move to (record R14, section 3). It
reached GDS on the base variant. Its ECO stage, which then still rerouted the nets that it touched, stopped in its
detailed route (section 4), and ``make signoff`` ended there. The ECO stage was rewritten to repair by threshold
voltage swaps first (commit 101c9cb) and ``make eco`` was run again on the same base variant. The remaining steps of
``make signoff`` then ran one by one with the variant ``eco``: the sign-off run with ``--record``, the final
floorplan check, the four-state reset simulation, the own checks, the hand-off views and their read-back. The
whole sign-off run was also made on the base variant, for the figures before the ECO. The flow folder was then
renamed from ``build/flow15`` to ``build/flow``, the folder that the sign-off configuration's faults name, for the
release run (section 7).

2. Flow
=======

The stages took the following times on 12 threads.

=======================================  ===========  =======
Stage                                    Time         Peak
=======================================  ===========  =======
Synthesis                                2 min 57 s   0.6 GB
Floorplan, grid, pins                    2 min 9 s    1.0 GB
Global placement (timing driven)         4 min 28 s   2.0 GB
Resizing, detailed placement, stitching  1 min 58 s   1.4 GB
Clock trees and repair                   7 min        1.9 GB
Global route and repair                  11 min 5 s   3.0 GB
Detailed route                           86 min       40.2 GB
Fill and final report                    10 min 37 s  4.9 GB
ECO stage (swaps), fill, report          9 min 40 s   4.9 GB
=======================================  ===========  =======

The balancing of the tree ran five passes: registers from 348.3 to 473.4 ps before it and from 405.6 to 486.8 ps
after it (target 421.5 ps), with 261 delay buffers and 91 branches moved. The SRAM clocks came as follows, against
the mean arrival of the registers that launch into each: weight banks 0 and 1 +32 and +28 ps, banks 2 and 3 -12
ps, bank 4 -29 ps, bank 5 +49 ps, bank 6 +32 ps, the frame buffer -37 ps, the history +18 ps and the state memory
-4 ps.

==================  ===============  ==============  ==============
Point               Setup slow (ps)  Hold slow (ps)  Hold fast (ps)
==================  ===============  ==============  ==============
Tree, repaired      0.0              +15.3           +7.8
Global route        +0.006           +2.5 (repair)   n/a
Final report, base  -12.6            +7.9            -2.6
Final report, ECO   +4.2             +7.9            +2.3
==================  ===============  ==============  ==============

Global routing ended with no overflow and 209 hold buffers; detailed routing was clean after seven passes.

::

   Number of violations: 23037 3702 2785 156 2 2 0

3. Sign-off of the base variant
===============================

``signoff run`` on the base variant (``--out build/signoff/base``) passed 25 checks. Slack failed on three setup
ends at SS (-12.6 ps, the host channel's return ``u_weight_bus.host_channel_return_q[0]`` into
``u_weight_loader.read_pipe_q[27]``, 31.5 ps in all) and one hold end at FF in both modes (-2.3 ps, ``scan_in[23]``
into the SI pin of ``u_weight_bus.bank_select_q[4]``, a chain head). Clocks and electrical failed only on the rows
of ``signoff/pending`` under which nothing failed any more: no slew or capacitance pin over, port skew and clock-pin
slew within their limits. Record failed, since ``runs/signoff.csv`` had no row yet. The static drop read 2.52%
(17.6 mV) and the power 95.3 mW.

4. ECO stage
============

The ECO stage as run by ``make signoff`` read the base variant's SPEF at both corners, saw the same misses (setup
-12.6 ps, hold -1.9 ps at FF) and no slew or capacitance pin over, and put in 2 hold buffers and 3 threshold voltage
swaps. Its detailed route then stopped after 20 minutes with DRT-1231 (``Pin
u_mac_array.g_lane\[1\].u_lane.accumulate_q\[14\]$_DFF_P_/SE does not have access point``) on a net it had not
touched, and its retry, which strips the escapes from the pin's name, found no such instance and stopped.

The stage now swaps first. Each end under its margin (3 ps of setup, 5 ps of hold) takes the cells of its worst path,
from the end back, at the next faster (setup) or slower (hold) threshold voltage, and a swap stands only if the end
gains and the other check keeps its margin at both corners. A swap keeps the footprint and pins, so no placement or
route follows; buffers and the route are left for what swaps cannot mend. On R15 it made the following 11 swaps in
85 s, with setup at +4.2 ps and hold at +3.0 ps in the session.

=======================  =================  ===================================  =======
Cell                     Swap               End                                  Gain
=======================  =================  ===================================  =======
``_108034_``             AND2x2 RVT to LVT  ``read_pipe_q[27]``, setup           10.2 ps
``place14040``           BUFx5 LVT to SLVT  ``read_pipe_q[27]``, setup           11.0 ps
``_107817_``             AND2x2 RVT to LVT  ``read_pipe_q[30]``, setup           11.0 ps
``place14043``           BUFx5 LVT to SLVT  ``read_pipe_q[30]``, setup           9.5 ps
``_107960_``             AND2x2 RVT to LVT  ``read_pipe_q[28]``, setup           10.1 ps
``place14041``           BUFx5 LVT to SLVT  ``read_pipe_q[28]``, setup           10.1 ps
``_108583_``             AND2x2 RVT to LVT  ``read_pipe_q[14]``, setup           12.5 ps
``_096587_``             AO21x1 RVT to LVT  lane 19 ``accumulate_q[29]``, setup  6.8 ps
``scan_head_buffer_23``  BUFx2 LVT to RVT   ``bank_select_q[4]`` SI, hold        2.0 ps
``scan_in_buffer_23``    BUFx4 LVT to RVT   ``bank_select_q[4]`` SI, hold        2.8 ps
``input51``              BUFx2 LVT to RVT   ``data_row_q[10]``, hold             4.7 ps
=======================  =================  ===================================  =======

5. Sign-off of the ECO variant
==============================

``make signoff-run FLOW_WORK=build/flow15 SIGNOFF_VARIANT=eco SIGNOFF_FLAGS=--record``, with ``signoff/pending``
emptied first, ended as follows (``build/signoff/full``).

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   14 of 14 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.004175 hold_slack_ns=0.002559 ...
   SIGNOFF PASS jaleo_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.2 ps at SS (+189.2 ps at TT, +245.6 ps at FF) and hold +2.6 ps at FF (+10.8 ps at SS, +8.2 ps at TT),
the same in both modes. Port skew of ``core_clk`` at SS is 23.3 ps against 44.45 ps (R09: 47.0 ps), and the worst
clock-pin slew at TT 49.4 ps against 60 ps (R09: 62.2 ps), with no pin over. No slew or capacitance pin is over its
limit (R09: 21 pins). The static drop reads 2.52% (17.6 mV) and the power 95.3 mW. DRC beyond a stock block's
rules and LVS are clean, and the die-area goal is met (62,000.6 um2).

6. Own checks, views and probes
===============================

On the ECO variant, after the sign-off run: the final floorplan check passes with the layer rule of M8 and M9
straps, M1 and M2 followpins and M5 to M7 over the SRAMs only; the four-state reset simulation passes in both gate
resolutions; ``scan_shift_sim`` passes on 28 chains of 202 to 395 flops (10,628 in all); ``lane_slack`` passes on
24 lanes, worst 8.5 ps at lane 19 (specification, section 16.1); ``vt_mix`` gives 9.5% SLVT of 75,316 cells;
``clock_skew`` gives ``core_clk`` 358.2 to 463.4 ps at SS (skew 105.2 ps; R09: 145.1 ps) and 217.2 to 271.4 ps at
FF, by region in specification section 16.2. ``make handoff`` wrote the views and ``make view-readback`` passed on
them (292 pins in netlist, LEF and Liberty, 24 port groups within budget at both corners).

``make slew-estimates`` took the twelve nets of the final layout with the worst slew at a load (clock nets left
out, worst over both corners, extracted) and timed them again at placement and at global route on the base
variant's databases. The figures are given in the following table.

=============================  ======  ===========  =========  ==========  ===========
Net                            Loads   Driver       Placement  Global      Extracted
                                                    (ps)       route (ps)  (ps)
=============================  ======  ===========  =========  ==========  ===========
``net19024``                   23      BUFx2 L      161.1      237.3       249.2
``_037540_``                   18      INVx1 R      236.7      251.5       235.7
``net18918``                   23      BUFx2 L      222.3      249.6       231.6
``net19016``                   22      BUFx2 L      171.0      253.3       231.5
``_048425_``                   16      INVx1 R      208.6      231.1       226.4
``u_act_unit.front_load``      6       AOI211x1 R   180.0      228.7       217.4
``_010475_``                   20      SDFHx1 L     204.8      215.6       213.7
``net19299``                   23      BUFx2 L      168.1      232.1       212.3
``net18988``                   24      BUFx2 L      204.7      232.9       211.3
``net19164``                   24      BUFx2 L      163.7      230.8       208.1
``net15386``                   15      BUFx3 L      161.2      188.8       207.0
``_049604_``                   16      INVx1 R      217.2      223.8       206.8
=============================  ======  ===========  =========  ==========  ===========

Global route estimates these nets within 23 ps of extraction, above it on ten of the twelve; placement reads four of
the six BUFx2 nets 44 to 88 ps low, as it read R09's net9937 (165 ps against 337 ps). With the fanout bound of 24, the worst extracted
slew is 249.2 ps against the limit of 320 ps.

7. Release run
==============

``signoff run signoff/jaleo_nr.toml -D variant=eco --release --out build/signoff/release`` ended as follows.

::

   PASS  faults       8 of 8 items passed, 281 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jaleo_nr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault of the own checks made its check exit with 2 and print its message: ``lef_drop_pin`` (view read-back),
``xsim_output_reset`` (four-state reset simulation), ``vt_all_slvt`` (Vt mix), ``scan_skip_flop`` (scan shift
simulation), ``h8_order_early_head`` (h8' order assertion), ``keepout_wire`` (final floorplan check),
``lane_weak_cells`` (lane slack) and ``clock_net_unannotated`` (clock skew).

8. Outcome
==========

R15 is the release run: SIGNOFF PASS on its ECO variant, with ``runs/signoff.csv`` recorded from it. It was not one
``make signoff`` from end to end (section 1), and the main flow alone ends short by 12.6 ps of setup and 2.3 ps of
hold (section 3), which the ECO stage closes by swaps. The buffering branch of the ECO stage has not run to its end.
