# Jaleo-NR

Jaleo-NR is the deep-filtering noise-reduction engine of a hearing-assist earbud SoC, hardened as one flat ASAP7 block
at 1.125 GHz. It serves four audio streams (two hearing-assist beams, the call uplink and the call downlink). Every
2 ms each stream delivers a frame of 256 complex bins over a 64-bit AXI4-Stream. The block computes 96 features,
runs a recurrent network (input dense layer, a 64-unit GRU, a gain head and a deep-filter head) on a MAC array of 24
INT8 lanes, and returns the frame with interpolated band gains on bins 32 to 255 and an order-5 complex deep filter on
bins 0 to 31. Weights and configuration are loaded over AHB-Lite at 400 MHz. The block holds ten SRAM macros.

![Placed layout](doc/images/jaleo_nr_placed.png)

The block is not signed off. The picture shows the placed design of run R03, written by `make layout-image` and
scaled down.

## Targets and results

The following table gives the targets of the specification against the measured results, with the run that gave
each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame interval, 4 streams in rotation | at most 53,000 / LANES + 450 = 2,658 cycles | 2,407 cycles | R04 |
| Latency, last input beat to last output beat | at most 2,900 cycles at 24 lanes | 2,565 cycles | R04 |
| Lane count | 24 to 32 | 24 | R01 |
| Standard cells | about 50,000 (estimate); ceiling 100,000 | 65,249 after synthesis | R03 |
| Setup slack after placement, func, SS | at least -44 ps (5% of 889 ps) | +22.4 ps (TNS 0) | R03 |
| Utilization (cells, taps, macros over the core) | 54% | 54.0% at the floorplan, core 280.3 x 217.1 um | R03 |
| Scan chains | at most 400 flops | 28 chains of 210 to 391 flops, shift simulation passes | R05 |
| SLVT share | at most 28% of cells | 10.9% of 76,330 cells after routing | R05 |
| Accumulate-loop setup slack, every lane, SS | not negative | worst 18.4 ps (lane 9), flow's SPEF | R05 |
| Setup and hold after routing, SS and FF, flow's own report | not negative | setup -45.4 ps (TNS -157.4 ps, host read return), hold -0.3 ps | R05 |
| Global route overflow | none | none, 14.7% usage | R05 |
| Detailed route markers | none | none after seven passes | R05 |
| Sign-off, both corners, both modes | SIGNOFF PASS | not run yet | |

## Status

Closed: the specification, the C reference model, the full RTL at 24 lanes, the self-checking testbench (seven runs,
all passing), coverage and mutants in CI, constraints for both modes, and the flow through placement on the designed
floorplan, with setup met after placement.

Open: the back end runs through scan stitching, clock trees and a clean detailed route to GDS (R05). Setup misses by
45.4 ps on the host's weight read return, which needs a register stage. The hand-off views and the whole sign-off run
have not completed yet, so `signoff/pending` lists no measured miss.
The RTL is not frozen. The project's own scan shift, lane slack, Vt mix and clock skew scripts pass on R05, but with
the flow's own parasitics rather than sign-off's. The weaknesses known so far are listed in `doc/verification.rst`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model self-test, the four-state reset simulation,
the sign-off command's design, bench, coverage and mutant checks, the flow through global placement with its
constraint, macro, supply and floorplan checks, and the sign-off command's early checks on the placed database.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above, closing with a line of passed and failed steps |
| `make model-test`, `make cases` | C model self-test at 24, 28 and 32 lanes, and the test vectors in `tests/cases/` |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make place-timing` | Synthesis, floorplan, grid and placement, then timing at the slow corner |
| `make signoff` | Every stage to GDS, then the whole sign-off run |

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
| `tb/`, `tests/` | Top-level testbench, test vectors, four-state reset simulation |
| `constraints/` | SDC of the functional and the scan shift mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, verification |
| `runs/` | Run table and records |
