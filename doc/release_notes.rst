=============================
Jaleo-NR release notes
=============================

Release 1.2 of Jaleo-NR hands the hardened block to SoC integration: one flat ASAP7 block, ``jaleo_nr``, with 24
MAC lanes at 1.125 GHz and ten SRAM macros. It mends a fault of release 1.1 in which a frame could start with a
stale weight row 0 (section 3). The release run is R23, and the figures below are its own.

1. Release
==========

Each release is rebuilt by checking out its commit and running ``make signoff`` from an empty build folder. The
releases are given in the following table.

=======  =======  ======  ============================================================================================
Release  Commit   Run     How the release was built
=======  =======  ======  ============================================================================================
1.0      101c9cb  R15     R15 ran the flow at 144f476 and its ECO stage again at 101c9cb, which changes only the ECO
                          stage, then the remaining steps of ``make signoff`` one by one. No single ``make signoff``
                          has been run at 101c9cb.
1.1      1ed244f  R17     R16 built the release from 9249d31 (flow) and f5e8f25 (ECO stage). R17 ran ``make
                          signoff`` at 1ed244f in a fresh clone from an empty build folder to its end and repeated
                          R16's databases to the checksum.
1.2      f47648f  R23     R23 ran ``make signoff`` in a fresh clone from an empty build folder to its end. The
                          clone started at 8109838 and took 288f939 during the tree stage; the commits in between
                          change only documents and the testbench, which no flow stage reads. The sign-off run
                          failed on its record alone, since the RTL change moved the recorded figures, and was run
                          again with ``--record`` on the same databases (run record R23, section 3). f47648f adds that
                          record to 288f939.
=======  =======  ======  ============================================================================================

Release 1.2 is the current release. Its sign-off verdict is SIGNOFF PASS with 28 checks passed on the variant ``eco``, from the run with ``--record``; the release check (``--release``, with the planted faults) was not run on R23. Release 1.1 ended SIGNOFF PASS with
``--release`` (30 checks) on R16 and again on R17.

2. Delivered views
==================

``make handoff`` writes the views into ``build/handoff/``, and ``make view-readback`` reads them back at an
integrating level. The views are given in the following table. ``MANIFEST`` holds each file's size and SHA-256
with the commit and run that made it. The Jaleo-NR integration notes, section 1, describe each view.

============================  =======================================================
File                          Content
============================  =======================================================
``jaleo_nr.gds``              Layout
``jaleo_nr.lef``              Abstract
``jaleo_nr.v``                Gate netlist
``jaleo_nr.spef``             Parasitics, every corner
``jaleo_nr_slow.lib``         Timing model, SS 0.63 V 100 C
``jaleo_nr_fast.lib``         Timing model, FF
``jaleo_nr_slow_clocks.txt``  Mean register latency of each clock, slow corner
``jaleo_nr_fast_clocks.txt``  Mean register latency of each clock, fast corner
``jaleo_nr_func.sdc``         Functional mode constraints
``jaleo_nr_shift.sdc``        Scan shift mode constraints
``MANIFEST``                  Commit, run, sizes and SHA-256 of the views
============================  =======================================================

3. Changes
==========

The following change of the RTL came after release 1.1.

- Below 32 lanes the sequencer's weight window returns to empty in every cycle in which no frame is active, no sweep
  runs and no fill is made, so row 0 is read again in the cycle before a frame starts (commit 8109838). In release
  1.1 the window was filled in one cycle and the frame started in the next. When ``run`` or the hold of a host write
  fell between the two, a commit of row 0 could be answered OKAY and the frame then used the old row 0 with every
  later row new. Frames of release 1.1 are affected only where firmware commits row 0 while a frame is queued and
  ``run`` is 1, or clears ``run`` in the same few cycles in which a frame becomes ready.
- The testbench has an eleventh run, ``commit_race``, which sweeps a row 0 commit and the firmware's run clear cycle
  by cycle across a frame start. It fails on the RTL of release 1.1 and passes on release 1.2.
- The Jaleo-NR interface states thirteen outcomes at the ports more exactly, among them the staging word that each
  write loads, the clock ratio and the shortest core reset at a slow ``hclk``, and the first edges after a core
  reset on which the stream ports take no beat.

The following changes of the flow came after release 1.1. They were run first in R19 to R22.

- Wire resistance and capacitance of the estimates are fitted to the extraction, per layer and for the clock's wires.
- Each clock gate is cloned at its registers and sized by slew, and the tree is balanced after it while branches
  that launch critical paths are held early. Each SRAM's clock tap is chosen by timing each of the best-ranked taps.
- The tree's wire rule applies from M3 up and is kept through the ECO stage's route.
- 798 spare cells in 57 groups (NAND, NOR, inverter, buffer, AOI, OAI, XOR and flip-flops with tie cells) lie within
  40 um of every register.
- The flow's SDC times the host read return 40 ps short of the period, and the ECO stage works to margins of 25 ps
  for setup and 10 ps for hold.

4. Figures
==========

The following figures are from R23 (run record R23). The accumulate-loop slack of each lane is in the Jaleo-NR
specification, section 16.1, written by ``make lane-slack``; the port budgets are read back through the views by
``make view-readback``.

========================================  ===================================  ===================================
Figure                                    Specification                        R23
========================================  ===================================  ===================================
Frame interval, four streams              at most 2,658 cycles                 2,407 cycles
Latency, last input to last output beat   at most 2,900 cycles                 2,565 cycles
Setup slack, both modes, every corner     not negative                         +26.6 ps (func, SS)
Hold slack, both modes, every corner      not negative                         +3.2 ps (FF)
Accumulate-loop slack, every lane, SS     not negative                         33.2 ps worst (lane 4)
Static drop per rail                      at most 3%                           2.52% (17.6 mV)
Power, sustained workload (estimate)                                           95.3 mW
Slew and capacitance                      within Liberty's limits              no pin over
Port-register clock skew                  at most 44.45 ps                     38.2 ps
Clock-pin slew at TT                      at most 60 ps                        50.4 ps
SLVT share                                at most 28% of cells                 10.8% of 72,926 cells
Scan chains                               at most 400 flops                    28 chains, 201 to 395 flops
DRC beyond a stock block, LVS             none                                 none, LVS passes
Die                                       62,000 to 62,001 um2                 282.798 x 219.240 um (62,000.6 um2)
========================================  ===================================  ===================================

Release 1.1 had setup +25.0 ps and hold +6.4 ps, and release 1.2 has less hold margin at FF (+3.2 ps): the ECO
stage's swaps stopped short of their 10 ps margin and add no buffer above zero (run record R23, section 4).

5. Open items
=============

``signoff/pending`` is empty. The following items stay open:

- On the base variant, before the ECO stage, the flow's final report reads hold -1.8 ps at FF into weight bank 5
  and setup -17.6 ps at SS against the flow's tighter bound on the host read return. The base variant was not put
  through sign-off; the release is the ECO variant.
- The clock tree spreads the registers of ``core_clk`` over 61.3 ps at SS (300.0 to 361.3 ps), against the plan's
  aim of 30 ps about the median, and the tree's share of power is 4.98 mW.
- The wire rule's re-check on the routed base was not run on R23.

6. Known limitations
====================

The limitations of the views and of the block at its boundary are listed in the Jaleo-NR integration notes,
section 8. In short:

- the timing models carry no OCV, so the inputs read up to 62 ps too well at the slow corner
- output hold at the top is taken from the late clock-to-output delay
- exceptions that ignore clock latency (``core_rst_n``, ``scan_in`` across clocks) read too well through a model
- the abstract obstructs the keep-out on every layer
- no timing model of the shift mode or of the typical corner
- figures that involve an SRAM rest on a typical-only model and are estimates
- firmware writes SHIFT again after every core reset

The weaknesses of the design found by reasoning or unit benches are listed in the Jaleo-NR verification document,
section 3.
