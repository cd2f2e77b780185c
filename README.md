# Jaleo-NR

Jaleo-NR is the deep-filtering noise-reduction engine of a hearing-assist earbud SoC, hardened as one flat ASAP7 block
at 1.125 GHz. It serves four audio streams (two hearing-assist beams, the call uplink and the call downlink). Every
2 ms each stream delivers a frame of 256 complex bins over a 64-bit AXI4-Stream. The block computes 96 features,
runs a recurrent network (input dense layer, a 64-unit GRU, a gain head and a deep-filter head) on a MAC array of 24
INT8 lanes, and returns the frame with interpolated band gains on bins 32 to 255 and an order-5 complex deep filter on
bins 0 to 31. Weights and configuration are loaded over AHB-Lite at 400 MHz. The block holds ten SRAM macros.

![Routed layout](doc/images/jaleo_nr_routed.png)

The block is not signed off: the whole sign-off run of R09 ends SIGNOFF FAIL, with 25 checks passed and three failing (hold on two scan inputs by up to 9.6 ps, slew at 21 pins, port-register skew by 2.6 ps and one clock pin's slew), each listed in `signoff/pending`. The picture shows the routed block of run R09, from the flow's final report, scaled by `make doc-image`.

## RTL freeze

The RTL is frozen at commit ba481fe. The outline is derived from the measured cell area of that commit's scan
netlist (9,456.4 um2), with the macros and taps, at 54% utilization and an aspect of 1.3: the core is 280.638 x
217.080 um and the die 282.798 x 219.240 um (62,000.6 um2), as the specification gives in section 11.1.

## Targets and results

The following table gives the targets of the specification against the measured results, with the run and commit
that gave each (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame interval, 4 streams in rotation | at most 53,000 / LANES + 450 = 2,658 cycles | 2,407 cycles | R09, ba481fe |
| Latency, last input beat to last output beat | at most 2,900 cycles at 24 lanes | 2,565 cycles | R09, ba481fe |
| Lane count | 24 to 32 | 24 | R03, 7753f6d |
| Standard cells | about 50,000 (estimate), corrected to the synthesis of the frozen RTL | 65,433 after synthesis, 76,410 placed | R09, ba481fe |
| Utilization (cells, taps, macros over the core, scan netlist) | 54% | 53.94% | R09, ba481fe |
| Setup slack, both modes, SS, TT and FF, sign-off | not negative | +5.2 ps (func, SS) | R09, ba481fe |
| Hold slack, both modes, every corner, sign-off | not negative | -9.6 ps at FF on two scan inputs (open) | R09, ba481fe |
| Static drop per rail at the bump feed points | at most 3% | 2.65% (18.5 mV), 96.2 mW | R09, ba481fe |
| DRC beyond a stock block's rules, LVS | none | none, LVS passes | R09, ba481fe |
| Slew and capacitance | within Liberty's limits | 21 pins over, worst 337 ps at SS (open) | R09, ba481fe |
| Port-register clock skew | within 5% of the period of the mean | 47.0 ps against 44.45 ps (open) | R09, ba481fe |
| Clock-pin slew at TT | at most 60 ps | 62.2 ps at one pin (open) | R09, ba481fe |
| RTL against the final netlist, equivalence with the synthesized netlist | proved | both pass | R09, ba481fe |
| Coverage, mutants | 90% of lines and branches; 85% and 70% caught | 100% and 99.5%; 29 of 30 and 19 of 20 | R09, ba481fe |
| Scan chains | at most 400 flops, one clock each | 28 chains of 210 to 395 flops, shift simulation passes | R09, ba481fe |
| SLVT share | at most 28% of cells | 10.8% of 76,410 cells | R09, ba481fe |
| Accumulate-loop setup slack, every lane, SS | not negative | worst 19.6 ps (lane 20), sign-off's SPEF | R09, ba481fe |
| Four-state reset simulation | no control output unknown | passes | R09, ba481fe |
| Sign-off, both corners, both modes | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed | R09, ba481fe |

## Status

Closed: the specification, the C reference model, the RTL (frozen at ba481fe), the self-checking testbench (nine runs,
all passing, coverage and mutants in CI), constraints for both modes, and a back end from a clean flow folder to GDS
with scan stitching, the project's own clock-tree handling, post-tree repair at both corners, a clean detailed route,
fill, a mesh power grid fed at the bumps, the whole sign-off run and the hand-off views (`make signoff`, run R09).
The sign-off run passes the RTL and equivalence proofs, crossings, gate-level runs, DRC, LVS, the grid, static drop,
routing and setup in both modes at every corner. The three cases of the second review of the plan are in the design
review document (RV-11 to RV-13): two were already handled and one, weight writes while a frame is processed, is
fixed.

Open: four misses of R09, listed with their figures in `signoff/pending`: hold on two scan inputs (by up to 9.6 ps),
slew at 21 pins (worst 337 ps against 320 ps), port-register skew (47.0 ps against 44.45 ps) and the slew of one
clock pin (62.2 ps against 60 ps). The ECO stage (`make eco`) written to mend the first two stopped in the timer while
loading R09 with the written SDC (record R09, section 4); it now loads the flow's own SDC, and its run on R09 (R10)
was stopped in its detailed route, so the misses stand. The Liberty views were written one corner a session, but the
views were not read back at an integrating level. The weaknesses known so far are listed in `doc/verification.rst`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model self-test, the four-state reset simulation,
the sign-off command's design, bench, coverage and mutant checks (coverage at least 90% of lines and branches), the
flow through global placement with its constraint, macro, supply and floorplan checks, and the sign-off command's
early checks on the placed database.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above, closing with a line of passed and failed steps |
| `make model-test`, `make cases` | C model self-test at 24, 28 and 32 lanes, and the test vectors in `tests/cases/` |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make place-timing` | Synthesis, floorplan, grid and placement, then timing at the slow corner |
| `make signoff` | From a clean flow folder to GDS, then the whole sign-off run, the final floorplan check, the four-state reset simulation, the own checks and the hand-off views; the last line counts failed steps |
| `make eco` | Timing repair on the routed block with sign-off's parasitics, in the variant `eco`, to GDS |
| `make handoff` | GDS, abstract LEF, Liberty of each corner (one session a corner), gate netlist, SPEF and the SDC of each mode, in `build/handoff/` |
| `make own-checks` | Scan shift simulation, lane slack, Vt mix and clock skew on the final layout |

`make signoff FLOW_CORES=12 FLOW_WORK=build/flowN` runs in a folder of its own; the thread count is pinned by
`FLOW_CORES` (8 by default). A checkout without `runs/signoff.csv` records the run's figures there.

## Tools

The project needs the following installed tools: `signoff` (the project's sign-off command, whose verdict alone
signs the design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and gcc. `build/` holds every result and is not committed.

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
