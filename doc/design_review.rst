===========================
Jaleo-NR design review
===========================

The plan went through a design review against the requirements before design work. The review worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards) and gave each finding with its failing case. The plan was then changed
as the table gives.

1. Findings
===========

The findings, their fixes and the tests or runs that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV-1
     - Below 32 lanes the frame misses its cycle bound and the weight image overflows. With one layer a pass, 24 lanes need 2,464 MAC cycles (2,754 with overhead, bound 2,658), and padded rows need 1,932 of 1,792.
     - High
     - Sweep schedule. The GRU gates share sweeps over [a; h8] with a candidate restart at cycle 64, both heads share sweeps, and the image is stored unpadded in sweep order (specification, section 4).
     - Workload run (FIGURE frame_cycles and latency_cycles against the goals), and ``make model-test`` at 24, 28 and 32 lanes
   * - RV-2
     - One stream sent back to back cannot give both figures. One slot a stream makes its period input + compute + output tail, about 2,194 cycles, over the bound.
     - Medium
     - The sustained workload sends the four streams in rotation. frame_cycles is the steady interval between completions, latency_cycles the worst over frames that found the engine idle.
     - Workload run and its FIGURE lines
   * - RV-3
     - A new call on stream 2 starts with the old call's history and GRU state, since only a core reset clears the frame counters and that also disturbs the beams.
     - Medium
     - Restart bit per stream, which clears that stream's frame counter once its slot is empty.
     - Restart run, stream 2 restarted in mid-traffic and checked against the model
   * - RV-4
     - The cell ceiling of 100,000 is twice the estimate, so the size check allows 150,000 cells.
     - Medium
     - None. The ceiling allows for synthesis settings, and the planned 50,000 is held by the project's own count at trial synthesis.
     - Trial synthesis record in runs/ (cells against 50,000 and the LANES chosen)
   * - RV-5
     - Output back-pressure during the deep-filter head overflows the tap buffer or stalls the MAC array in the middle of a sweep.
     - High
     - Tap buffer of two sweeps. A head sweep starts only when the buffer has room for its taps.
     - Back-pressure run, m_axis_tready low for over 1,000 cycles during the heads while other streams arrive
   * - RV-6
     - The first AHB transfer after a fabric reset is lost and answered OKAY, because a reset synchronizer still holds the address-phase flops in reset.
     - High
     - ``hresetn`` is a synchronous input on ``hclk`` with no synchronizer.
     - Fabric reset run with a transfer in the first hclk cycle after hresetn rises, and the four-state reset simulation
   * - RV-7
     - A fabric reset during a bank wait zeroes the staging data, and the core then writes zeros into a loaded weight row.
     - High
     - Qualified data (staging address and data, read-return data) has no reset and holds until the handshake closes.
     - Fabric reset run during a row commit and core reset run during an AHB access, with weights read back
   * - RV-8
     - Register groups behind clock gates miss their synchronous reset. During ``hresetn`` no write opens the gate, so ``run`` stays 1 and power-up values stay unknown.
     - High
     - The gate enable of every group with a reset is the group's enable or the domain's reset.
     - Four-state reset simulation (no control output unknown), mid-traffic reset runs, gate-level runs from all ones
   * - RV-9
     - The IR budget assumed 105 mA. Sign-off adds the stated SRAM power to each macro's own Liberty power, so the workload draws about 150 mA, and a grid sized for 0.20 ohm reads about 4.3%.
     - High
     - Grid sized for about 150 mA (0.14 ohm a rail) and fed at the bump sites.
     - ``signoff`` ir at the stated feed points
   * - RV-10
     - The outline does not fit its own rows. Five banks and three channels need 226 um from x = 44 um and end past a 268 um core, and scan flops and taps push utilization to 55% over the whole core.
     - Medium
     - One utilization definition (cells, taps and macros over the whole core, on the scan netlist), with the core sized from the measured area.
     - The floorplan check in CI, and ``signoff`` placement and macros

2. Second review
================

A second reading of the plan against the requirements gave three more cases, none of them run at the time. Each was
then given a directed bench check on the design, and the outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - RV-11
     - A long output stall lets the next frame's gain sweep overwrite the band gains of the frame being sent. With the output held from beat 20 for over 1,100 cycles, the next frame runs its dense layer, GRU and gain sweep, and the rest of the first frame is scaled with the new gains.
     - Already handled
     - The first head sweep of a frame waits until the output has sent the last beat of the previous frame (specification, section 8), so the gain stage's single set of gains holds until the last gain beat.
     - Backpressure run, output held for 4,500 cycles from beat 20 of a frame with a second stream's frame queued, both checked against the model and in order
   * - RV-12
     - After a fabric reset, a late acknowledge completes the wrong AHB access. The reset clears a request that the core has already taken, the first transfer after the release raises a new request, and the core's acknowledge of the old access answers it.
     - Already handled
     - After a fabric reset the host side waits four cycles and until the core's active level is low before it takes the next memory access, holding that transfer with ``hreadyout`` low, and the staging register holds until then (specification, section 9.2).
     - Late_ack run, weight and state reads and commits cut short by a one-cycle ``hresetn`` at every offset of their wait, each followed by an access to another address in the first cycle after the release
   * - RV-13
     - Weights can be reloaded while the core finishes a frame. ``run`` reads 0 after a fabric reset, but the frame in progress goes on, so a reload mixes old and new weights in one frame and can store a wrong GRU state.
     - Fixed
     - Row commits and state writes get ERROR while a frame is processed, no frame starts while a write is served, and STATUS.active shows a frame in process (interface, sections 3.2 and 4).
     - Weight_reload run, commits refused during a frame and after a fabric reset in the GRU sweeps, STATUS.active polled, rows read back and frames checked against the model

3. Review after the RTL freeze
==============================

A reading of the repository, the run records and the layout picture of R09 against the requirements, after the RTL
freeze, gave seven more cases. One of them (RV-18) changed the RTL after the freeze. The outcome is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - RV-14
     - Clock distribution is stock. In R09 ``core_clk`` arrived at 347.5 to 492.6 ps at SS, 145.1 ps apart, in a block of 281 x 217 um. The stream port registers sat at 352 ps against a port mean of 399 ps, so 62 of 242 port registers broke the port skew limit by up to 2.6 ps, and one leaf gave 62.2 ps of clock slew at TT. The tree builder took the 181 clock gates as macro sinks in clusters up to 168 um across and balanced their branches only coarsely, and the SRAMs were clocked from the nearest leaf, the frame buffer 100 ps after its write-data registers.
     - Fixed
     - The tree follows the plan of specification section 12.1: gate clusters of 40 um and leaf clusters of 24 registers within 40 um, then each branch brought to within 12 ps of the median register arrival by a delay chain or by feeding it from an earlier tree net, and each SRAM clocked from the tree net that brings it nearest the arrival of its launching registers (``flow/cts_finish.tcl``). Probes on R09's placement took the estimated register spread from 401-537 ps to 406-452 ps (run R12). R13 hung late branches on the delay chains of early ones (up to 536 ps); chain nets are no taps for a branch since R15 (run R14)
     - Sign-off clocks check on R15: port skew and clock-pin slew within their limits. Clock skew by region, stock tree against R14's and R15's, in run records R14 and R15
   * - RV-15
     - Power on M7 against the layer plan. The requirements put power on M8 and M9 and signals on M1 to M7, yet the core grid laid M7 straps (0.544 um at 10.8 um for each pair) over the whole block, a tenth of the M7 tracks, and the floorplan check had been widened to allow them. R09 was built with them.
     - Fixed
     - The rails climb to every M9 strap of their net by two-column via stacks, and M8 straps of 0.14 um lie midway between two rails. Only the SRAM grids keep M5 to M7 stripes, within each SRAM and its 2 um halo (specification, section 11.4). The floorplan check allows supply straps on M8 and M9, followpins on M1 and M2, M5 to M7 only over an SRAM and its halo, and elsewhere no supply shape longer than a stack pad.
     - Floorplan check in CI and ``make check-final``, seen to fail on R09's databases with 59 M7 straps. Sign-off ir on R09's routed database with the new grid built on it: 2.52% on VDD and 1.97% on VSS; on R15, built with the grid from the start, 2.52% (17.6 mV). ``make check-final`` passes on R15
   * - RV-16
     - Slew over the limit at 21 pins in R09 (worst 337 ps against 320 ps), all loads of BUFx10 placement buffers driving 76 cells, which the flow had estimated within 80% of the limit. On ``net9937`` the wire capacitance agreed within 22% between placement estimate, global-route estimate and extraction (22, 24 and 27 fF), but the slew at the far loads read 165, 248 and 337 ps: the estimates miss the resistance of the routed tree to its far loads, and a net of 76 loads spread over 15 x 35 um is such a tree.
     - Fixed
     - The flow's SDC bounds fanout at 24 (``set_max_fanout``), so placement's repair builds buffer trees for the broadcast nets (428 fanout violations repaired in the timing-driven global placement of R13) and no routed tree is that long. The ECO stage repairs what is left on extracted wires; on R15 it found nothing to repair.
     - Sign-off electrical check on R15 with no slew or capacitance pin over. The worst nets, estimated at placement and global route against extracted, in run record R15
   * - RV-17
     - Hold at the chain heads. ``scan_in[10]`` and ``scan_in[8]`` reached the SI pins of two chain heads with -9.6 ps at FF and -4.2 ps at SS in R09, after the flow's hold repair had stopped with RSZ-0064 at -4.9 ps. The port's minimum input delay is 0 from the mean clock arrival, one buffer at the port was the whole path, and the heads were clocked 47 ps after the mean.
     - Fixed
     - The stitcher puts a BUFx2 beside each chain's first flop, after the port's buffer (``flow/scan_stitch.tcl``), and the balanced tree brings the heads near the mean arrival. That still left ``scan_in[23]`` into ``u_weight_bus.bank_select_q[4]`` at -2.3 ps at FF on R15's base variant: the repair after global route held it at +2.5 ps for 360 iterations and stopped with RSZ-0064. The cause was read on R15's databases. A scan input has a budget on each clock, and its ``hclk`` budget into a ``core_clk`` chain head fell under the bound of the ``hclk`` to ``core_clk`` crossing, which left those links 11 to 30 ps of setup at SS; the repair keeps setup slack, so it could not add delay there. The flow's SDC sets that combination false, with its reason (``flow/jaleo_nr.sdc``); the links keep their ``core_clk`` budget. In R16 the repair after global route ended with every hold end at +15 ps and no RSZ-0064, and no chain head misses hold at sign-off
     - Sign-off slack check on R16's base variant (no chain head among the misses; its one miss is an SRAM chip enable, mended by the ECO stage) and on R16's ECO variant, hold in both modes at every corner (+6.4 ps at FF)
   * - RV-18
     - SHIFT crossing declared static but not. The three shift fields crossed from ``hclk`` to ``core_clk`` as a static setting, "changed only while no frame is processed", yet a fabric reset returned them to 8 on an ``hclk`` edge and a firmware write during a frame was taken. With ``hresetn`` pulsed during the GRU sweeps of stream 0, the head layer's sample register caught a changing 5-bit value, and the frame's heads used a mix of old and new bits.
     - Fixed
     - SHIFT is core state, reset by the core reset only and left unchanged by a fabric reset. Host reads and writes take the memory access handshake, and a write is refused with ERROR while a frame is processed, as row commits and state writes are (specification, section 9.2, and interface, sections 3.2, 4 and 5). The static crossing is gone from the sign-off configuration.
     - Shift_hold run, with ``hresetn`` pulsed in each layer of frames that use other shifts than the reset value and SHIFT writes refused during a frame, every frame checked against the model. Sign-off crossings check
   * - RV-19
     - The first head sweep starts when six of the eight h8' words are written, and nothing showed that the last two are always written before the sweep reads them. A unit bench had seen a margin of 18 cycles, with no bound.
     - Already handled
     - The worst case, with the update not yet at group 12 when the sweep may start, writes word 0x86 at port cycle 31 and 0x87 at 47, which the sweep reads at cycles 49 and 57. The margins are at least 18 and 10 cycles at every lane count (specification, section 10.1).
     - h8' order assertion bound to the state memory in every bench run, with the smallest margin printed
   * - RV-20
     - The ECO stage never ran to the end. On R09 it read sign-off's SPEF files of an earlier run, saw hold 15 ps worse than sign-off at the slow corner, and changed 500 cells for 48 hold buffers and 2 slew buffers. Its detailed route then worked over the whole die (2,793 and 1,203 markers, 39.9 GB) and ended on DRT-1231 in its third pass, 75 minutes in.
     - Partly fixed
     - The stage starts from the base variant's routed database before fill and reads its final SPEF at both corners (an extraction in the session rewrote the routed wires of R13 and broke 12,174 nets for the router). It first swaps cells of each failing end's worst path to the next faster or slower threshold voltage, the launching flop last, keeping a swap only where the end gains and the other check keeps its margin at both corners. A swap keeps footprint and pins, so no placement or route follows. Only what swaps leave goes on to buffers, locked legalization and the route of the touched nets. On R15 the swaps alone (11 cells, 85 s) closed setup (-12.6 to +4.2 ps) and hold; on R16 three swaps, two of them flops, closed the one hold miss (-1.1 to +6.5 ps in the session, 103 s), and fill, final report and GDS took 12 more minutes. The buffering branch has not run to its end: on R15 its detailed route stopped on DRT-1231 after 20 minutes, and in R16, reached before flops could be swapped, it stopped at its first command with EST-0104 (each swap had marked its nets' parasitics as changed while the session held the SPEF). The stage now makes the placement estimate again and reads the SPEF over it before the branch (commit 95cd708). Forced on R16's base variant, the branch then ran through repair, legalization and global route, and its detailed route kept 1,099 spacing markers on M1 and M2, which the router also reports on the flow's own clean route checked again, on the trunk's double-spacing rule. The stage now holds the nets' non-default rules aside for its route (commit 2e11368), and the forced branch then routed its 17 nets clean and reached GDS in 25 minutes, with SIGNOFF PASS on the result (run record R17, section 7). A change of a few hundred cells was not tried. In R17, one ``make signoff`` at 1ed244f, the stage made the three swaps of R16 in 77 s and needed no route
     - ``make eco`` in R15 and R16 and inside ``make signoff`` in R17, then the whole sign-off run on the variant ``eco`` (run records R15 to R17)

4. Review of release 1.1
========================

A reading of the repository, the run records R12 to R17, the specification's results and the layout picture of
release 1.1 gave five more cases, none of which changes the RTL, the outline, the macros, the pins or the grid. The
outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - RV-21
     - The clock tree misses its own plan by a factor of three. R17 spread ``core_clk`` over 104.4 ps at SS (356.6 to 461.0 ps) against the plan's 30 ps about the median and 450 ps of insertion, and the MAC array's regions over 78 and 80 ps. The tree builder put two buffer levels under every clock gate, so a gated register sat two cells deeper than a free one, and the balancing patched that with 261 delay buffers and branch moves.
     - Partly fixed
     - Each clock gate is cloned at its registers (24 within 30 um) and the tree built on the port nets (commit b1a3ce1, bcbac41). R19 and R20: every register within 24.5 ps of the median at SS, insertion 345.0 ps. Clock power rose to 5.05 mW (target below 4.92); probes of fewer and smaller gates are in run record R19, section 12. Gates sized by slew from ICGx2 up (526e5df) saved 0.01 mW of sign-off's clock figure in R21 (5.04 mW), and R21's south region reached 31.2 ps after its median; R22's figures are in run record R22, section 7. The clock power target is still missed.
     - ``make clock-skew`` and ``runs/probes/clock_regions.tcl`` on sign-off's SPEF (run record R19)
   * - RV-22
     - The flow's wire estimate does not match the extraction. The estimate's capacitance on the trunk's double-spaced M4 and M5 wires is about 1.5 times the extraction's, so each SRAM tap, chosen on estimated wires, landed late on extracted ones and the base variant ended with hold -1.1 ps at FF on weight bank 4's chip enable. The platform's resistance is 1.1 to 1.6 times the extraction's, so the setup margin at global route stood in for an unknown part of the estimate's error.
     - Open
     - The estimate takes the fitted values of ``flow/set_rc.tcl`` (commit 659aa10). On R21 the host read return lost 67.6 ps from global route's estimate to the extraction: its launching leaf sat behind a balancing delay buffer, and its long select and mux nets extracted up to 1.5 times the estimate (run record R21, section 3). The balancing now holds such launches early, and the flow's SDC times the path 40 ps short of the period (12f7473). R22's base variant signs off setup at +27.4 ps (R20: -36.1 ps) but misses hold by 0.019 ps at FF on weight bank 4's chip enable and slew on one scan input (327.4 ps against 320 ps), so the target of no miss is still open. The SRAM taps are tried and timed after the tree stage's passes (12f7473); R22's SRAM figures are in run record R22, section 7.
     - ``runs/probes/slack_estimate.tcl``, ``path_compare.tcl`` and ``sram_clocks.tcl`` (run record R19)
   * - RV-23
     - The trunk's non-default rule is not met, and the ECO route drops it. Checked again with no change, R16's clean routed base gave 1,099 double-spacing markers at M1 and M2 pins and rails on 373 of the 408 nets that carry the rule, and the ECO stage's route held the rules aside (commit 2e11368), so a clock net that an ECO rerouted lost its spacing.
     - Partly fixed
     - The rule starts at M3 (commit d894eab) and the ECO route keeps it (2e11368 reverted). The re-check of R21's routed base with no change was stopped by the kernel for lack of memory 30% into its first pass, with one marker reported until then (R16: 1,099 over the block); it has not been run to its end.
     - ``runs/probes/drt_recheck.tcl`` (run record R21, section 7; incomplete)
   * - RV-24
     - The block has no spare cells, so a fault found after tape-out cannot be mended in metal.
     - Fixed
     - 57 groups of 14 cells (798) after the tree, every register within 30.7 um of a group (R19 to R22). The release check's planted fault that swaps every cell to SLVT stopped at the dont-touch spares (ODB-0368, run R20); the fault now lifts a spare's dont-touch mark for its swap and sets it again (a2ac488), and builds on R21's database (846,385 cells swapped). R22's release check is in run record R22, section 9.
     - ``make check-final``, sign-off's structure and placement checks (R19, R20)
   * - RV-25
     - The release notes named release 1.1's commit as the commit that holds the notes, so an integrator could not rebuild an earlier release by checking its commit out.
     - Fixed
     - The release notes give each release with the commit at which ``make signoff`` rebuilds it and its run (section 1), and say where a release was not built by one ``make signoff`` at that commit (release 1.0).
     - Release notes, section 1
