# Jaleo-NR

Jaleo-NR is the deep-filtering noise-reduction engine of a hearing-assist earbud SoC, hardened as one flat ASAP7 block
at 1.125 GHz. It serves four audio streams (two hearing-assist beams, the call uplink and the call downlink). Every
2 ms each stream delivers a frame of 256 complex bins over a 64-bit AXI4-Stream. The block computes 96 features,
runs a recurrent network (input dense layer, a 64-unit GRU, a gain head and a deep-filter head) on a MAC array of 24
INT8 lanes, and returns the frame with interpolated band gains on bins 32 to 255 and an order-5 complex deep filter on
bins 0 to 31. Weights and configuration are loaded over AHB-Lite at 400 MHz. The block holds ten SRAM macros.

![Routed layout](doc/images/jaleo_nr_routed.png)

Release 1.1 is signed off: `make signoff` ran from a fresh clone and an empty build folder at commit 1ed244f to its
end (run R17), from synthesis through the ECO stage to the whole sign-off run, the own checks and the hand-off views,
and closed with `signoff: 0 steps failed`. Its sign-off run on the ECO variant ends SIGNOFF PASS, with 29 checks
passed and five not applicable (no frozen files, no antenna rules in the kit, no rebuilt views, no hardened
sub-block, the faults planted only at a release). R17 repeated the databases of R16 to the checksum. The tables below
give release 1.1.

Since 1ed244f, main holds the flow of release 1.2, which is not yet released. It estimates wires with values fitted
to the extraction, clones each clock gate at its registers and sizes it by slew, balances the tree while holding
early the branches that launch critical paths, times each SRAM's clock tap on estimated wires, keeps the tree's wire
rule from M3 up and through the ECO route, adds 798 spare cells in 57 groups, and gives the ECO stage margins of 25 ps
for setup and 10 ps for hold. Run R22 built it at commit f76d659 from a fresh clone; its `make signoff` was stopped by
the kernel for lack of memory in the ECO stage's detailed route, when a second sign-off run had been started beside
it, and the ECO stage and the remaining steps were then run by hand (run record R22, section 1). Its sign-off run on
the ECO variant ends SIGNOFF PASS (28 checks) with setup +27.5 ps at SS, hold +10.5 ps at FF and 95.365 mW, which meet
release 1.2's slack and total power targets, and its release check (`--release`) ends SIGNOFF PASS with 30 checks, all eight planted faults caught. Still missed: the main flow alone (R22's base variant misses hold by
0.019 ps at FF and one slew pin by 7.4 ps; its setup is +27.4 ps), the clock tree's share of power (5.01 mW against
less than 4.92 mW), the SRAM clocks at FF (six SRAMs 10.4 to 24.4 ps from their registers), two regions 1.3 and 2.3 ps
outside the tree plan's 30 ps, and the wire rule's re-check on a routed base, which has not run to its end. Release
1.2 needs one uninterrupted `make signoff` at its commit; none has run yet at f76d659.

The picture shows the routed block of run R17, from the flow's final report of its ECO variant, scaled by
`make doc-image`.

## RTL freeze

The RTL was frozen at commit ba481fe. One change followed, with a review finding as its reason (design review
RV-18): SHIFT moved to the core clock domain (commit d381d6c), written through the memory-access handshake, refused
with ERROR while a frame is processed and kept by a fabric reset, so that no static crossing remains. The outline was
derived from the measured cell area of the frozen scan netlist (9,456.4 um2), with the macros and taps, at 54%
utilization and an aspect of 1.3: the core is 280.638 x 217.080 um and the die 282.798 x 219.240 um (62,000.6 um2),
as the specification gives in section 11.1, and the locked limits hold that die as a goal.

## Targets and results

The following table gives the targets of the specification against the measured results. Layout figures are from
run R17, one `make signoff` at commit 1ed244f from a clean build folder: the flow to GDS, the ECO stage and the whole
sign-off run on its variant `eco` (record `runs/r17_make_signoff.rst`). The bench figures come from the same
sign-off run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame interval, 4 streams in rotation | at most 53,000 / LANES + 450 = 2,658 cycles | 2,407 cycles | R17, 1ed244f |
| Latency, last input beat to last output beat | at most 2,900 cycles at 24 lanes | 2,565 cycles | R17, 1ed244f |
| Lane count | 24 to 32 | 24 | R03, 7753f6d |
| Standard cells | about 50,000 (estimate), corrected to the synthesis of the frozen RTL | 65,155 after synthesis, 75,545 placed | R17, 1ed244f |
| Utilization (cells, taps, macros over the core, scan netlist) | 54% | 53.85% | R17, 1ed244f |
| Die area (goal of the locked limits) | 62,000 to 62,001 um2 | 62,000.6 um2 | R17, 1ed244f |
| Setup slack, both modes, SS, TT and FF, sign-off | not negative | +25.0 ps (func, SS); +171.1 ps at TT, +232.0 ps at FF; shift mode +632.6 ps at SS | R17, 1ed244f |
| Hold slack, both modes, every corner, sign-off | not negative | +6.4 ps (FF, both modes); +7.3 ps at SS, +9.6 ps at TT | R17, 1ed244f |
| Static drop per rail at the bump feed points | at most 3% | 2.52% (17.6 mV) on the worse rail, 95.4 mW | R17, 1ed244f |
| DRC beyond a stock block's rules, LVS | none | none, LVS passes | R17, 1ed244f |
| Slew and capacitance | within Liberty's limits | no pin over | R17, 1ed244f |
| Port-register clock skew | within 5% of the period of the mean | 23.9 ps against 44.45 ps (func, SS), 0 of 241 port registers over | R17, 1ed244f |
| Clock-pin slew at TT | at most 60 ps | 51.7 ps, 0 of 10,630 pins over | R17, 1ed244f |
| RTL against the final netlist, equivalence with the synthesized netlist | proved | both pass | R17, 1ed244f |
| Coverage, mutants | 90% of lines and branches; 85% and 70% caught | 100% and 99.5%; 29 of 30 and 20 of 20 | R17, 1ed244f |
| Scan chains | at most 400 flops, one clock each | 28 chains of 202 to 395 flops, shift simulation passes | R17, 1ed244f |
| SLVT share | at most 28% of cells | 10.5% of 75,545 cells | R17, 1ed244f |
| Accumulate-loop setup slack, every lane, SS | not negative | worst 27.2 ps (lane 8), sign-off's SPEF | R17, 1ed244f |
| Four-state reset simulation | no control output unknown | passes | R17, 1ed244f |
| Sign-off, both corners, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R17, 1ed244f |

## Status

Closed: the specification, the C reference model, the RTL (frozen at ba481fe, with the SHIFT change of d381d6c),
the self-checking testbench (ten runs, all passing, coverage and mutants in CI), constraints for both modes, and a
back end from a clean build folder to GDS: scan stitching with a delay buffer beside each chain head, a clock tree
built from the floorplan and balanced after the tree, post-tree repair at both corners, repair after global route
with a setup margin of 20 ps and a hold margin of 15 ps, a clean detailed route, fill, a power grid on M8 and M9 fed
at the bumps, an ECO stage that repairs the last misses by threshold-voltage swaps, the whole sign-off run, the own
checks and the hand-off views with their read-back, all in one `make signoff` (R17). The seven cases of the review
after the RTL freeze are in the design review document (RV-14 to RV-20), each with its outcome. `signoff/pending` is
empty. `signoff run signoff/jaleo_nr.toml -D variant=eco --release` on R17 also ends SIGNOFF PASS (30 checks
passed): each of the eight faults planted in the own checks makes its check fail, and the figures lie within 2% of
`runs/signoff.csv`. Release 1.1 is described in `doc/release_notes.rst`.

Open:

- The main flow alone ends one hold miss short: on R16's base variant sign-off reads hold -1.1 ps at FF on the chip
  enable of weight bank 4, and R17's ECO stage read the same on R17's base variant, whose database equals R16's. On extracted wires the SRAM's clock comes 18.2 ps after its launching
  flop's, against 2.6 ps in global route's estimate. The estimate's capacitance on the register trunk's
  double-spaced M4 and M5 wires is about 1.5 times the extraction's, and the SRAM branch runs on M6 and M7, where
  the estimate matches (record R17, section 8). The ECO stage closes the miss by slowing the launching flop.
- The ECO stage's buffering branch (buffers, locked legalization, route of the touched nets) has run to its end only
  in a scratch test, forced on R16's base variant, after two fixes made after R17 (commits 95cd708 and 2e11368): its
  first command no longer stops with EST-0104, and its detailed route holds the nets' double-spacing rules aside,
  which the router flagged 1,099 times on the flow's own clean route. It swapped five cells, put in one hold buffer,
  routed 17 nets clean and ended, fill, final report and GDS included, in 25 minutes (record R17, section 7).
  The whole sign-off run on that variant ended SIGNOFF PASS (hold +6.8 ps at FF). A few hundred changed cells were
  not tried, and R15 to R17 needed swaps only.
- The clock tree spreads the registers over 104.4 ps at SS (356.6 to 461.0 ps), against the plan's aim of 30 ps
  about the median; the MAC array's gated branches come latest (specification, section 16.2). Sign-off's clock
  checks pass.

The weaknesses known so far are listed in `doc/verification.rst`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model self-test, the four-state reset simulation,
the sign-off command's design, bench, coverage and mutant checks (coverage at least 90% of lines and branches), the
flow through global placement with its constraint, macro, supply and floorplan checks, and the sign-off command's
early checks on the placed database. In a fresh clone with an empty HOME it passed all seven steps in 12 min 29 s at
commit 2e11368 (later commits changed documents only), with a sign-off run beside it, and in 14 min 36 s at 95cd708.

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
