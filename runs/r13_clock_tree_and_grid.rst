===========================================
R13 Balanced clock tree and new grid to GDS
===========================================

1. Run
======

``make signoff FLOW_CORES=12`` ran from a clean flow folder at commit 5dff353: the frozen RTL with the SHIFT change
of commit d381d6c, the power grid without core M7 straps (commit 3d68a9c), the clock tree of specification section
12.1 (gate clusters of 40 um, sink clusters of 24 registers within 40 um, branches balanced by ``cts_finish.tcl``,
SRAM clocks matched to their launching registers), the fanout bound of 24 in repair and a delay buffer beside each
chain head. The run reached GDS. The ECO stage then failed in its detailed route (section 4), and the whole sign-off
run on the base variant was cut off, with the machine, before it ended; its figures and the build folder were lost,
so this record holds only what was read from the logs while the run went on.

2. Result
=========

=================================  ======================================================
Stage                              Figures
=================================  ======================================================
Synthesis                          65,165 cells; core 280.638 x 217.080 um, 53.90% expected
Global placement                   428 fanout violations repaired in the timing-driven pass
Clock tree and repair              registers 402.5 to 535.9 ps after balancing (target
                                   399 to 417 ps over the passes); setup 0.0 / +166.2 ps,
                                   hold +19.9 / +11.0 ps (slow / fast), 5,623 hold buffers
Global route and repair            no overflow; setup -0.16 ps, hold +5.9 ps, 320 hold
                                   buffers
Detailed route                     clean after seven passes, about 80 minutes
Final report (flow)                slow: setup +2.2 ps, hold -20.3 ps at one endpoint;
                                   fast: setup +246 ps, hold -2.1 ps; static drop 3.19%
                                   on VDD and 2.48% on VSS at 0.63 V
=================================  ======================================================

::

   Number of violations: 22911 3382 2601 144 27 4 0

The flow's own drop analysis read R09's grid at 4.71% where sign-off read 2.65%, so its 3.19% is not sign-off's
figure. The tree left late outliers: the branches of MAC lanes 0, 1, 9 and 20, moved to earlier tree nets in the
second balancing pass, and the weight banks 5 and 6 about 72 ps after their registers, the frame buffer 49 ps before
them.

3. Diagnosis
============

Clean routing with the new grid and the bounded fanout came in about 80 minutes on 12 threads, against 104 for
R09. The hold miss at the end of the main flow and the outliers of the tree were not diagnosed further before the
build folder was lost.

4. ECO stage
============

The ECO stage (commit 24626f4) extracted the routed database in its own session. It started at hold -16.5 ps at the
slow corner with no slew or capacitance pin over, and put 4 hold buffers on ``haddr[15]``, ``hwdata[21]``,
``scan_in[26]`` and one internal net. Its detailed route then found 2,295,553 violations and stopped with DRT-0206
(checkConnectivity) on 12,174 nets. The cause was read in the database: ``extract_parasitics`` rewrites the
database's wires, and after it R13's routed database held 626,281 wire codes where it had held 3,393,732 before, so
the router met every net as broken. The stage now reads the base variant's ``6_final.spef`` for both corners
instead of extracting in its own session (commit 4e47cd6).
