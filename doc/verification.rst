=============================
Jaleo-NR verification
=============================

The block is checked against the C reference model by a self-checking top-level testbench, and signed off by the
``signoff`` command. The project's own scripts cover what the command does not measure. This document lists what was
run, what was not, and the weaknesses known so far.

1. Checks
=========

The checks and their state are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - What it covers
     - State
   * - C model self-test (``make model-test``)
     - Arithmetic spot values, the sweep schedule and packer at 24, 28 and 32 lanes (image fits the seven banks, MAC
       cycles per layer, packed-image results equal the direct computation)
     - Passes, in CI
   * - Testbench on RTL (``signoff`` bench)
     - Eleven runs: workload with the FIGURE lines, core reset, fabric reset, back-pressure with a 4,500-cycle output
       stall behind which a second frame waits, stream restart, framing errors, read-back, accesses cut short by a
       fabric reset (late_ack), writes refused while a frame is processed (weight_reload), SHIFT kept through
       fabric resets in each layer of a frame and refused while a frame is processed (shift_hold), and a commit of
       weight row 0 and the firmware's run clear swept cycle by cycle across the start of a queued frame
       (commit_race)
     - Passes at 24 lanes, in CI (about 30 s of simulation). The first seven runs passed at every LANES from 24 to 32
       (run R04). The shift_hold run fails on the frozen RTL, whose fabric reset returns SHIFT to 0x00080808. The
       commit_race run was seen to fail on a copy of the RTL whose weight window stays filled while a frame waits,
       in one step of each sweep (a frame after an OKAY differs from the model)
   * - Order of h8' writes and head sweep reads (``tb/h8_order.sh``)
     - Every bench run with ``h8_order_check`` bound into the block, which stops the run when a head sweep reads an
       h8' word before the frame has written it, and prints the smallest margin
     - Passes on all eleven runs at 24 lanes. Smallest margin 17 cycles (word 0x87), in every run. Seen to fail once
       (section 2), a case that the sign-off faults check replays (``h8_order_early_head``). In CI as
       ``make h8-order``
   * - Coverage and mutants (``signoff``)
     - 90% of lines and branches, 30 mutants over all modules and 20 in control logic
     - Pass, in CI. Lines 100% (1,668), branches 99.5% (608 of 611), mutants 29 of 30 and 19 of 20 caught at
       288f939 (run R23, section 3)
   * - Four-state reset simulation (``make xsim``)
     - No control output unknown after each reset, register reset values in the first AHB cycle after ``hresetn``
     - Passes, in CI. Seen to fail on a copy of ``rtl/stream_out.sv`` whose ``m_axis_tuser`` and ``m_axis_tlast``
       have no reset, in both gate resolutions (``open: ERROR 9.779 ns: m_axis_tlast unknown``). Replayed by the
       sign-off faults check (``xsim_output_reset``)
   * - Flow through global placement (``make ci-flow``)
     - No unconstrained endpoint, no constraint matching nothing, legal macros, supplies connected, floorplan and scan
       targets
     - Passes, in CI
   * - Early sign-off checks (``make early``)
     - Constraints, exceptions and taps on the placed database
     - In CI
   * - Scan shift simulation through every chain (``make scan-sim``)
     - Each chain shifts a pattern from ``scan_in`` to ``scan_out`` in the shift mode
     - Passes on the 28 chains of runs R16, R17 and R23 (201 to 395 flops, 10,628 flops) in 25 to 47 s. It checks each chain's length and
       inversion, not which flops it holds. Seen to fail on a netlist with one flop skipped in chain 0, a case that
       the sign-off faults check replays (``scan_skip_flop``)
   * - Worst accumulate-loop setup slack of each lane, SLVT share, clock skew and insertion delay (``make lane-slack``,
       ``vt-mix``, ``clock-skew``)
     - Figures from the routed design and sign-off's parasitics
     - Pass on R23 with sign-off's SPEF. Worst lane slack 33.2 ps (lane 4), no lane negative. SLVT 10.8% of 72,926
       cells. core_clk skew 61.3 ps slow, insertion 300.0 to 361.3 ps, by region in the specification, section
       16.2. hclk skew 32.9 ps slow. Seen to fail on damaged copies: lane 3's accumulate cone on the weakest RVT
       cells, every cell swapped to SLVT, and one clock leaf net without parasitics (faults ``lane_weak_cells``,
       ``vt_all_slvt`` and ``clock_net_unannotated``)
   * - Final floorplan check (``make check-final``)
     - Utilization, keep-out contents, pin edges and layers, macro orientation, strap and routing layers, scan flops
     - The strap rule allows supply straps on M8 and M9, followpins on M1 and M2, and M5 to M7 only over an SRAM and
       its 2 um halo. It fails on R09's floorplan and final databases, whose core grid still has M7 straps (59
       faults, the first ``FAIL  VDD has a 130.977 um special wire on M7 at 279.008 1.08``), and passes on R09's
       routed database with the grid of ``flow/pdn.tcl`` built on it again. The rule was also seen to fail on an M6
       strap added in a channel. The routed-wire rules fail on that database with one net added, routed on M3
       through the keep-out and on M8 above it (``FAIL  keepout_crossing has a M3 wire inside the keep-out`` and
       ``FAIL  keepout_crossing is routed on M8``), a case that the sign-off faults check replays (``keepout_wire``).
       Passes on the ECO variants of R15, R16, R17 and R23
   * - Hand-off view read-back (``make view-readback``)
     - Netlist pins in the LEF and in the Liberty of each corner, the block placed in a test top, port budgets at
       setup and hold at both corners through the timing models
     - Passes on the views of R09 and of the ECO variants of R15, R16, R17 and R23 (292 pins, 24 port groups). Seen to fail on copies of the views with pin
       ``hwdata[5]`` taken out of the LEF (``LEF lacks 1 pins of the netlist: hwdata[5]``), with the setup of
       ``s_axis_tvalid`` raised by 300 ps in the slow Liberty (budget not met by 165.3 ps), with the fast Liberty
       missing, and with it cut short. What it leaves out is listed in the Jaleo-NR integration notes, section 1
   * - Whole ``signoff`` run (``make signoff``)
     - Every check at three corners and both modes
     - ``make signoff`` ran to its end in a fresh clone at 288f939 (run R23, ``signoff: 1 steps failed``): its
       sign-off run on the ECO variant failed only on the record, which the RTL change of release 1.2 moved, and
       ended SIGNOFF PASS with 28 checks passed when made again with ``--record`` on the same databases.
       The release check with ``--release`` was not run on R23.
       Before it, ``make signoff`` ran to its end at 1ed244f (run R17, ``signoff: 0 steps failed``) with SIGNOFF PASS,
       29 checks passed. R16's ECO variant had ended SIGNOFF PASS with 28 checks passed and ``--record``, and its
       base variant SIGNOFF FAIL on one hold end (-1.1 ps at FF, an SRAM chip enable) and on record. In R15 and R16
       ``make signoff`` had stopped at the ECO stage. R09 ended SIGNOFF FAIL with 25 checks passed. With ``--release`` on R16's ECO variant (and
       before on R15's), SIGNOFF PASS with 30 checks passed: the eight faults of the own checks each made their check
       fail with its message

2. Order of h8' writes and head reads
=====================================

The first head sweep of a frame may start before the last two words of h8' are written (Jaleo-NR specification,
section 10.1). ``h8_order_check`` watches the state memory port in every bench run of ``tb/h8_order.sh``. The
smallest margin seen over the eleven runs is 17 cycles, from the write of word 0x87 to its first read, against the 10
cycles that the specification derives as the worst case. No run reached that worst case.

The sign-off command fails its design check when a bench binds into the design (``bench/inside``), so the check
runs outside the sign-off bench, as ``make h8-order``, which CI calls. The check was seen to fail on a copy of the RTL whose head sweep
starts on ``state_loaded`` instead of ``state_head_ready`` (``rtl/sequencer.sv``, start condition of the heads),
with the following command and first failing line.

.. code-block:: text

   tb/h8_order.sh build/tbshift/scratch/h8_order build/tbshift/scratch/rtl
   %Error: h8_order_check.sv:82: Assertion failed in jaleo_nr_tb.dut.u_h8_order_check: h8' word 5 (state word
   85) read before the current frame wrote it

All ten runs failed this way.

3. Survivors
============

Two mutants survive the testbench. Both change nothing at the ports, so no test can catch them. The reasoning below
was checked by probes in a scratch copy of the RTL over the seven runs of that time. Both mutants survive the eleven
runs at commit 288f939 (``make mutants``: 29 of 30 and 19 of 20 caught).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port sees it
   * - ``feature_stage.sv``: bit 1 of ``words_written[0]`` stuck at 0 (``ready_tag``)
     - It changes ``ready_tag`` only when the count is 14. A frame has exactly 12 feature words, the count is reset in
       the cycle it reaches 12, and a dropped frame resets it, so the count never passes 12.
   * - ``mac_array.sv``: ``g_level2[2].shift_q`` stuck at 1 (result chain shift of lanes 8 to 11)
     - The shift window starts in the cycle after each capture, with no gap, and captures are at least 64 cycles
       apart. The extra shifts move values that the next capture overwrites before lane 7 takes them.

4. Known weaknesses
===================

The following weaknesses were found by reasoning, by unit benches or by probes. None is covered by a test that fails
today.

- The host interface waits a fixed four ``hclk`` cycles after a fabric reset or an aborted access before it checks
  that the core side is idle, and a core reset is stretched by three core cycles so that the fabric side sees it.
  Both set the limits on the clocks and on the shortest core reset in the Jaleo-NR interface, section 1. No bench
  run goes outside them.
- A core reset drops frame-done and frame-error events not yet carried to the fabric (those of the last 10 ns or so).
- An event during a fabric reset sets its IRQ_STATUS bit after the release (Jaleo-NR interface, section 4).
  IRQ_ENABLE is 0 then, so ``irq`` stays low.
- One staging register serves weight rows and state words, so interleaved row and word writes commit mixed data.
- The feature stage has no back-pressure on its input. It assumes that its state memory writes are granted within
  about five cycles on average (the sequencer grants within two). Assertions fire on a queue overflow.
- A host weight read waits until the whole channel of its bank is free, which can take about 500 cycles during the
  dense layer and the first GRU sweeps. Writes wait only for the bank.
- The first head sweep starts before the last two words of h8' are written. The smallest margin seen in the bench
  runs is 17 cycles (``h8_order_check``, section 2), and the specification derives 10 cycles as the worst case.
- Idle lanes in the last sweep of a layer multiply leftover weights, whose results are ignored. The power is spent.
- Two clamps can never act: the gain stage's ``sat16`` (the gain is at most 255/256) and the log feature's ``sat8``
  (features lie from -64 to 79). The RTL leaves both out.
- The testbench does not check scan mode, the exact latency of the crossings, an event in the cycle of a clearing
  write, or output data while ``m_axis_tvalid`` is low.
- Lane counts 25 to 27 and 29 to 31 were tested only with weight images that are not committed.
- A row commit or state write refused while a frame is processed is answered ERROR and must be repeated by
  firmware. STATUS.active lags the core by up to three ``hclk`` cycles, so a write issued just after it reads 0 can
  still meet the start of a queued frame if ``run`` is 1. Firmware clears ``run`` first.
- A core reset returns SHIFT to 0x00080808 while run keeps its value, so a frame that arrives before firmware has
  written SHIFT again is processed with the reset value. The core_reset run writes SHIFT while the first frame after
  the release is still arriving.
- A changed dense or GRU shift is not compared with the model, because the vectors hold outputs for one SHIFT. The
  shift_hold run checks a changed head shift against a value that the bench derives and the C model confirms.
- The ECO stage's buffering branch (hold and slew buffers, locked legalization, route of the touched nets) has run to
  its end only in a scratch test, with the branch forced on R16's base variant. In R16 it had stopped at its first
  command with EST-0104, since each swap had marked its nets' parasitics as changed while the session held the SPEF,
  and the stage now makes the placement estimate again and reads the SPEF over it (commit 95cd708). Its detailed
  route then kept 1,099 spacing markers that the router also reports on the flow's own clean route checked again, on
  the clock trunk's double-spacing rule; the stage now holds the nets' non-default rules aside for that route
  (commit 2e11368). The forced test then routed its 17 nets clean in 25 minutes to GDS, and the whole sign-off run on it ended
  SIGNOFF PASS (run record R17, section 7).
  A change of a few hundred cells was not tried. R15 to R17 needed swaps only (11, 3 and 3 cells).
- The ECO stage's hold swaps work to a margin of 10 ps in its session but add buffers only for ends below zero. On
  R23 they stopped at +3.0 ps, and sign-off read +3.2 ps at FF on the scan input of
  ``u_sequencer.broadcast_element[2]``.
- The main flow alone ends with misses that the ECO stage closes. On R23's base variant the flow's final report reads
  hold -1.8 ps at FF into weight bank 5 and setup -17.6 ps at SS against the flow's bound on the host read return.
  In R16 it was one hold miss (-1.1 ps at FF on the chip enable of weight bank 4): the repair after global route had
  brought it to +15 ps. On extracted wires the SRAM's clock comes
  18.2 ps after its launching flop's, against 2.6 ps in global route's estimate, and the data path is 8 ps shorter
  (probe on the base variant's databases, run record R16). The estimate's capacitance on the register trunk's
  double-spaced M4 and M5 wires is about 1.5 times the extraction's (``make wire-rc-fit``, run record R17). Only the
  ECO stage closes it. Setup on the base variant passes at +25.0 ps.
- Wires over an SRAM read less capacitance in the SPEF than elsewhere (0.118 against 0.166 fF/um on M5). Whether
  the extraction counts the SRAM abstracts' metal under them was not checked.
- The clock tree spreads ``core_clk`` over 61.3 ps at SS (R23; R17: 104.4 ps), against the plan's 30 ps about the
  median.
- The view read-back's figures of model accuracy against sign-off (integration notes, section 8) were read on R09's
  views and not measured again on R15, R16, R17 or R23.
