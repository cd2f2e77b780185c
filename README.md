# Jaleo-NR

Jaleo-NR is the deep-filtering noise-reduction engine of a hearing-assist earbud SoC, hardened as one flat ASAP7 block
at 1.125 GHz. It serves four audio streams (two hearing-assist beams, the call uplink and the call downlink). Every
2 ms each stream delivers a frame of 256 complex bins over a 64-bit AXI4-Stream. The block computes 96 features,
runs a recurrent network (input dense layer, a 64-unit GRU, a gain head and a deep-filter head) on a MAC array of 24
INT8 lanes, and returns the frame with interpolated band gains on bins 32 to 255 and an order-5 complex deep filter on
bins 0 to 31. Weights and configuration are loaded over AHB-Lite at 400 MHz. The block holds ten SRAM macros.

![Routed layout](doc/images/jaleo_nr_routed.png)

Release 1.2 is signed off by its sign-off run, without a release check yet: `make signoff` ran from a fresh clone and an empty build folder to its end (run R23),
from synthesis through the ECO stage to the whole sign-off run, the own checks and the hand-off views, at commit
288f939 for every step that reads the repository's files. Its sign-off run on the ECO variant failed on its record
check alone, because the RTL change of this release moved the recorded figures (a count of excepted endpoints from
8,932 to 8,920); its 28 other checks passed, as did every later step. The run was made again with `--record` on the
same databases, and `runs/signoff.csv` holds R23's figures from commit f47648f on. The release check (`--release`, with the planted faults) was not run on R23. The tables
below give release 1.2.

Release 1.2 mends a fault of release 1.1: below 32 lanes a frame could start with the weight row 0 read before a
row commit that was answered OKAY, when `run` or the host write's hold fell in the cycle after the sequencer's window
fill. The window now empties again while the engine waits (commit 8109838), and the testbench run `commit_race`
sweeps the commit and the run clear across a frame start (doc/release_notes.rst, section 3).

The picture shows the routed block of run R23, from the flow's final report of its ECO variant, scaled by
`make doc-image`.

## RTL freeze

The RTL was frozen at commit ba481fe. Two changes followed. SHIFT moved to the core clock domain (commit d381d6c,
design review RV-18), written through the memory-access handshake, refused with ERROR while a frame is processed and
kept by a fabric reset, so that no static crossing remains. The sequencer's weight window empties again while the
engine waits, so that a frame never starts with a row 0 read before a commit (commit 8109838, release 1.2). The
outline was
derived from the measured cell area of the frozen scan netlist (9,456.4 um2), with the macros and taps, at 54%
utilization and an aspect of 1.3: the core is 280.638 x 217.080 um and the die 282.798 x 219.240 um (62,000.6 um2),
as the specification gives in section 11.1, and the locked limits hold that die as a goal.

## Targets and results

The following table gives the targets of the specification against the measured results. Layout figures are from
run R23, one `make signoff` at commit 288f939 from a clean build folder: the flow to GDS, the ECO stage and the whole
sign-off run on its variant `eco` (record `runs/r23_window_refill_release.rst`). The bench figures come from the same
sign-off run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame interval, 4 streams in rotation | at most 53,000 / LANES + 450 = 2,658 cycles | 2,407 cycles | R23, 288f939 |
| Latency, last input beat to last output beat | at most 2,900 cycles at 24 lanes | 2,565 cycles | R23, 288f939 |
| Lane count | 24 to 32 | 24 | R03, 7753f6d |
| Standard cells | about 50,000 (estimate), corrected to the synthesis of the frozen RTL | 65,460 after synthesis, 72,926 standard cells placed | R23, 288f939 |
| Utilization (cells, taps, macros over the core, scan netlist) | 54% | 53.89% | R23, 288f939 |
| Die area (goal of the locked limits) | 62,000 to 62,001 um2 | 62,000.6 um2 | R23, 288f939 |
| Setup slack, both modes, SS, TT and FF, sign-off | not negative | +26.6 ps (func, SS); +203.7 ps at TT, +254.2 ps at FF; shift mode +622.9 ps at SS | R23, 288f939 |
| Hold slack, both modes, every corner, sign-off | not negative | +3.2 ps (FF, both modes); +14.9 ps at SS, +12.4 ps at TT | R23, 288f939 |
| Static drop per rail at the bump feed points | at most 3% | 2.52% (17.6 mV) on the worse rail, 95.3 mW | R23, 288f939 |
| DRC beyond a stock block's rules, LVS | none | none, LVS passes | R23, 288f939 |
| Slew and capacitance | within Liberty's limits | no pin over | R23, 288f939 |
| Port-register clock skew | within 5% of the period of the mean | 38.2 ps against 44.45 ps (func, SS), 0 of 239 port registers over | R23, 288f939 |
| Clock-pin slew at TT | at most 60 ps | 50.4 ps, 0 of 10,630 pins over | R23, 288f939 |
| RTL against the final netlist, equivalence with the synthesized netlist | proved | both pass | R23, 288f939 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% caught | 100% and 99.5%; 29 of 30 and 19 of 20 | R23, 288f939 |
| Scan chains | at most 400 flops, one clock each | 28 chains of 201 to 395 flops, shift simulation passes | R23, 288f939 |
| SLVT share | at most 28% of cells | 10.8% of 72,926 cells | R23, 288f939 |
| Accumulate-loop setup slack, every lane, SS | not negative | worst 33.2 ps (lane 4), sign-off's SPEF | R23, 288f939 |
| Four-state reset simulation | no control output unknown | passes | R23, 288f939 |
| Sign-off, both corners, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with `--record` (the run inside `make signoff` failed only on the old record) | R23, 288f939 |

## Status

Closed: the specification, the C reference model, the RTL (frozen at ba481fe, with the SHIFT change of d381d6c and
the weight window change of 8109838), the self-checking testbench (eleven runs, all passing, coverage and mutants in
CI), constraints for both modes, and a back end from a clean build folder to GDS: scan stitching with a delay buffer
beside each chain head, a clock tree built from the floorplan with cloned clock gates and balanced after the tree,
SRAM clock taps timed after the tree, 798 spare cells in 57 groups, post-tree repair at both corners, repair after
global route with a setup margin of 30 ps and a hold margin of 15 ps, a clean detailed route, fill, a power grid on
M8 and M9 fed at the bumps, an ECO stage that repairs the last misses by threshold-voltage swaps, the whole sign-off
run, the own checks and the hand-off views with their read-back, all in one `make signoff` (R23). `signoff/pending`
is empty. Release 1.2 is described in `doc/release_notes.rst`.

Open:

- The main flow alone ends with misses that the ECO stage closes: R23's flow report on the base variant reads hold
  -1.8 ps at FF into weight bank 5, and setup -17.6 ps at SS against the flow's bound on the host read return, which
  is 40 ps tighter than the period. The base variant was not put through sign-off in R23.
- Hold at FF is +3.2 ps on the released variant, below release 1.1's +6.4 ps: the ECO stage's swaps stop short of
  their 10 ps margin and add buffers only below zero (record R23, section 4).
- The clock tree spreads the registers of `core_clk` over 61.3 ps at SS (300.0 to 361.3 ps), against the plan's aim
  of 30 ps about the median, and its share of power is 4.98 mW. The SRAM clock arrivals against their launching
  registers and the wire rule's re-check on the routed base were not measured on R23 (record R22, sections 7 and 8,
  gives them for the flow before the RTL change).

The weaknesses known so far are listed in `doc/verification.rst`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model self-test, the four-state reset simulation,
the sign-off command's design, bench, coverage and mutant checks (coverage at least 90% of lines and branches), the
flow through global placement with its constraint, macro, supply and floorplan checks, and the sign-off command's
early checks on the placed database. In a fresh clone with an empty HOME it passed all seven steps in 12 min 29 s at
commit 2e11368, and all seven steps in 30 min 44 s at 288f939 with a sign-off run beside it.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above, closing with a line of passed and failed steps |
| `make model-test`, `make cases` | C model self-test at 24, 28 and 32 lanes, and the test vectors in `tests/cases/` |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make place-timing` | Synthesis, floorplan, grid and placement, then timing at the slow corner |
| `make signoff` | From a clean flow folder to GDS, the ECO stage, then on its variant the whole sign-off run, the final floorplan check, the four-state reset simulation, the own checks, the hand-off views and their read-back; the last line counts failed steps (`SIGNOFF_FINAL=base` leaves the ECO out) |
| `make eco` | Timing repair on the routed block with the base variant's final parasitics, in the variant `eco`, to GDS: threshold-voltage swaps first, buffers and a route of the touched nets only for what swaps leave |
| `make handoff` | GDS, abstract LEF, Liberty of each corner (one session a corner), gate netlist, SPEF and the SDC of each mode, in `build/handoff/` |
| `make own-checks` | Scan shift simulation, lane slack, Vt mix and clock skew (by region) on the final layout |
| `make view-readback` | The hand-off views read back in a generated test top: pins, placement and port budgets at both corners |
| `make slew-estimates`, `make clock-regions`, `make wire-rc-fit` | Probes for the run records: slew of the worst nets as estimated and as extracted; register clock arrivals by region, stock tree against the flow's; wire resistance and capacitance per layer fitted to the final SPEF against the estimate's values |

`make signoff FLOW_CORES=12 FLOW_WORK=build/flowN` runs in a folder of its own; the thread count is pinned by
`FLOW_CORES` (8 by default). A checkout without `runs/signoff.csv` records the run's figures there.

## Tools

The project needs the following installed tools: `signoff` (the project's sign-off command, whose verdict alone
signs the design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, gcc, and Python 3 with NumPy for `make wire-rc-fit`. `build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `jaleo_pkg.sv` holds the sizes and the shared arithmetic |
| `macros/` | Behavioural models of the SRAM macros |
| `model/` | C reference model, vector generator and self-test |
| `tb/`, `tests/` | Top-level testbench, test vectors, four-state reset simulation, scan shift simulation |
| `constraints/` | SDC of the functional and the scan shift mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks, from synthesis to ECO and hand-off views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, verification |
| `runs/` | Run table, records and the recorded sign-off figures |
