# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 132,602 synthesised cells (run 021).

Status: not signed off, and the RTL at this commit has no routed database yet. The RTL mends four faults that simulation found after the last layout: a fill error that handed the next fills of its set each other's data, stray R and B responses taken before their ID's address handshake, a brief overlap of the two resets that cleared the AXI4 master without its drain, and a packet boundary inside a 4-byte pair that cost about four cycles a packet (`doc/design_review.rst`, rows T3 to T6 and U1 to U4). The bench, coverage and mutants pass on it (`make test` at `46864bb`: twelve runs, 99.56% of lines and 98.95% of branches, 27 of 30 mutants with the seven known survivors of `doc/mutants.rst`), and run 021 takes it through the flow from synthesis (`runs/021-rtl-mends-placement.rst`); detailed routing, the ECOs and sign-off on it, and revision A1 built from it, have not run. The tables below are the last full results, from run 019 (A0) and run 020 (A1), which are of the RTL before the mends (`1a8ef6c`) and describe that RTL only. On run 019 the whole sign-off command gave SIGNOFF OPEN, with only data slew open (7 pins at SS up to 322.9 ps and 3 at FF up to 321.6 ps against 320 ps) and every own check passing; on run 020 A1's sign-off failed on routing (two marks) and DRC (one mark) around change 2's new wires. No release has been made.

![Final database, run 019](runs/019-final.png)

Run 019's final database: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

These figures are of the RTL before the four mends and are not yet measured on the RTL at this commit. A0's figures come from run 019: the RTL of `1a8ef6c` (the synthesis and floorplan of run 017, reused because their inputs were unchanged) with the flow of `430a08e` from placement to the final database, measured by `signoff run signoff/acc_engine.toml -j 8 --record` at `86fe99e` (`runs/signoff.csv`) and `make own-checks` at the same commit. The flow at `02562c3` and at `e1cad70`, whose ECO scripts changed, rebuilt the same final database (its DEF and netlist compare byte for byte). The SRAM models are typical-only, so paths through the macros and the macros' power are estimates.

| Target | Specification | Result (run 019) | Source |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | +21.9 ps, passes (both modes); +41.4 ps at global routing in the flow's view | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +8.8 ps, passes (both modes) | sign-off `slack` |
| Clock insertion, root gates included | 350 ps | 335.2 ps at SS, 275.7 at TT, 248.5 at FF, passes | `make layout-checks` |
| Core skew | 80 ps | 58.4 ps at SS, 51.1 at TT, 52.4 at FF, passes (sign-off's port skew 14.0 ps) | `make layout-checks` |
| Clock slew | 60 ps (sign-off's limit) | worst 26.9 ps at TT, passes at every clock pin, both modes, SS, TT and FF | sign-off `clocks` |
| Data slew | 320 ps | 7 pins over at SS (worst 322.9 ps, crossbar inputs), none at TT, 3 at FF (321.6 ps, word-queue buffers), open | sign-off `electrical` |
| Hit throughput | 8 bytes per lane and cycle, 3 or 4 lanes | 8.000 (65,280 bytes in 2,720 cycles, 3 lanes) | sign-off goal |
| Cells | 50,000 planned, 150,000 at most synthesised | 131,574 synthesised (119,095 without buffers and ties); 145,519 placed | sign-off `size`, `placement` |
| Outline | 1.3:1, 52% at RTL freeze | core 284.634 x 218.700 um (1.301), die 288.735 x 223.018 um (64,393 um2, the die area goal passes); 57.4% of the core | sign-off `placement` |
| Signal layers | M1 to M7 | M2 to M7, 1,275,751 um and 1,757,915 vias; no router violation | sign-off `routing` |
| DRC, LVS | clean | pass (DRC on 134 of 667 windows, as the command samples them; LVS traces the GDS's metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | 2.49% on VSS (17.5 mV), passes | sign-off `ir` |
| Power | (estimate) | 166.8 mW at TT on the workload run, 111.7 mW of it the macros' Liberty figures | sign-off `power` |
| SLVT share | 35% at most | 18.5% | `make layout-checks` |
| Flops behind clock gates | 90% at least | 95.1% | `make layout-checks` |
| Idle standard-cell power | 15% of full load at most | 13.8% (7.6 mW against 55.1 mW at TT), passes | `make idle-power` |
| Spares | 2% of cell area, every cell within 20 um | 2.39% of the other cells, farthest cell 16.1 um (124 groups) | `make layout-checks` |
| Macro clock lead | at least 0 ps after routing (plan) | least 34.6 / 23.7 / 13.3 ps at SS / TT / FF | `make layout-checks` |
| Scan | sixteen core chains and one ring chain | 16 x 1,152 to 1,153 core flops, 1 x 224 ring flops; the shift simulation passes on every chain of the final netlist | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state, 400 core cycles) | `make reset-x` |
| Function, equivalence, crossings | bench, gate-level runs, proofs | bench (16 of 16), coverage (99.5% of lines, 98.9% of branches), mutants (27 of 30, 7 known survivors in `doc/mutants.rst`), gate-level runs (24 of 24), equivalence with synthesis (18,675 registers), structure and crossings pass | sign-off |

Revision A1 (run 020), from run 019's final database with `make a1-layout` at `ca496e7`; sign-off is `signoff run signoff/acc_engine_a1.toml -j 8 --record` on it at `ca496e7`, with power and IR drop run again with `--only power,ir` after the workload's run name was corrected in the configuration (same commit):

| A1 target | Bar | Result (run 020) | Source |
|---|---|---|---|
| Spare cells per change | at most 30 | change 1 (ready at six write-backs): 1, an AO21 in `spare_13`; change 2 (overflow flag): 13, twelve gates (two of them the BUFx4s that drive the long nets) and the scan flop `spare_28_38`, in `spare_28` and `spare_3` | `make a1-checks` |
| Layers below V1 | unchanged | unchanged: no polygon removed or added below V1 (M1 has 16 more polygons, all inside existing pin shapes, and its XOR is empty); every placed instance where it was; M2 to M7 and V1 to V6 changed | `make gds-compare` |
| Frozen against A0 | placement, base layers, pins, outline, ports, clock tree | passes (6 of 6) | sign-off `frozen` |
| Equivalence | A1 netlist against the patched RTL's synthesis | passes (6 of 6) | sign-off `equiv` |
| Function | bench, coverage, gate-level runs on A1 | bench 16 of 16, coverage, gate-level runs 24 of 24 pass | sign-off |
| ECO routing | clean | 4 marks left by the router's checker around change 2's nets (2 corner spacing, 1 end-of-line keep-out, 1 minimum area on a spare tie net), against 16 on run 018's database; change 1 clean | flow, FLW-1055 |
| Routing, DRC, LVS | clean | open: sign-off's routing check finds 2 marks (M3 corner spacing between `lane_overflow[2]` and `u_iterator/u_word_queue/net19457` at (38.727, 99.835) um, M3 minimum area on a kept piece of `spare_28_tie`), DRC one (M3.S.6 at the first); LVS passes | sign-off |
| Setup, hold on A1 | as A0 | setup +23.6 ps at SS, hold +8.7 ps at FF, both modes, pass | sign-off `slack` |
| Data slew on A1 | 320 ps | A0's 7 pins at SS (322.9 ps) and 3 at FF (321.6 ps), no new one: the flag's nets, 659 ps in run 018's A1, pass with their spare BUFx4s | sign-off `electrical` |
| IR drop, power | 3%, estimate | 2.49% on VSS; 166.8 mW on A1's workload run | sign-off `ir`, `power` |
| Idle standard-cell power on A1 | 15% of full load at most | not measured: run 020 predates the measurement on A1, which `make a1-own-checks` (part of `make signoff`) now makes on A1's final database with A1's workload and idle runs | `make idle-power` on A1 |
| Clock, spares, scan, reset on A1 | as A0 | insertion 335.2 ps and skew 56.6 ps at SS; spares 2.39%; the shift passes on all 17 chains, the flag included; reset check on A1's netlist passes | `make a1-own-checks` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with revision A1, the plan with the frozen outline and the repair margins derived from sign-off, the review table, the Murphi models and the bank-map enumeration, the reference model with a revision switch, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI and its A1 runs, constraints for `func` and `shift`, the flow to the GDS with its own hooks, and, on run 019 of the RTL before the four mends, every sign-off check but data slew (setup, hold, clocks, routing, DRC, LVS, IR drop, power, equivalence, gate-level runs, crossings, the die area goal) and every own check (clock insertion and skew, SLVT share, gated flops, spares, idle power, scan shift, reset); A0's hand-off views with one SDC per mode (`make views` on run 019), the integration notes, the A1 RTL patches, ECO scripts and sign-off configuration, the GDS comparison and the spare-cell map.

Open (`signoff/pending` lists each with its figure and cause):

- Layout of the RTL at this commit: run 021 (`runs/021-rtl-mends-placement.rst`) is the flow of this commit from synthesis; its detailed routing (3 to 4 hours), the ECO and final stages, both sign-offs and revision A1 rebuilt from its final database are next. The rows of `signoff/pending` give run 019's and run 020's items, the last ones measured.

- Data slew (run 019): 7 pins at SS up to 322.9 ps and 3 at FF up to 321.6 ps, against 320 ps, on crossbar inputs and word-queue buffers whose drivers are already the fastest flavour, so the ECO's swaps cannot reach them. Sizing the two drivers on the routed database (a BUFx12 and a BUFx24) would bring them to 307.2 and 312.2 ps in the flow's view (`02562c3`); it stays off (`ECO_SIZING = 0`) until its four rerouted nets pass sign-off's routing check with the ECO router's new held wiring, and applying it means signing A0 off again.
- Revision A1 (run 020): routing and DRC around change 2's new wires. The ECO router now types the held wiring next to new wires FIXED, so that its checker keeps corner spacing to it (`e1cad70`), which took the marks from 16 (run 018's database) to 4 by the router's checker and to 2 routing marks and 1 DRC mark at sign-off. What is left lies where a new wire meets metal that a changed net keeps, which the scratch session holds as a fixed pin; routing those nets with their kept metal released is next (`runs/020-a1-eco-routing.rst`). A1's power and IR drop pass (run with `--only power,ir` after the configuration's run name was corrected); the whole A1 sign-off has not been run again with that correction. A1's views are built (`make a1-views`); `signoff run --release` has not run, since neither revision passes.
- Noted and left: `m_axi_rvalid`, `m_axi_bvalid` and `ring_in_valid` pass through a gate or a clock gate's enable before their first flop, as the specification's port section states. A B that comes after its AW handshake but before the burst's last W beat, which AXI4 forbids, is counted (design review U3).
- With three lanes the 16-entry line table holds about nine valid entries at most, so entries 10 to 15 are never taken (found while analysing the surviving mutants); left as the plan sized it.
- Detailed routing takes about 3 to 4 hours on eleven threads and 40 GB (run 019: 3 h 46 min), so a full run from the floorplan takes most of a working session, and nothing heavy runs beside its first two passes.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make bench` | the bench's fourteen runs on the RTL with their figures (Verilator) |
| `make unit` | the unit benches of the lane, front end, cache core, miss handling and ring |
| `make ci` | everything CI runs (`.ci/run`): the above, and beside them the flow through global placement, the floorplan check and `signoff run --early` |
| `make model` | the Murphi protocol models and the bank-map enumeration (outside CI) |
| `make place`, `make final` | the flow through timed global placement, or to the routed database and GDS; each stage is redone only when its inputs' content changes |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC per mode |
| `make signoff` | A0 from this checkout to GDS, `signoff run` with every group and `--record` (rewrites `runs/signoff.csv`) and our own checks; then A1 from A0's final database, the same on `signoff/acc_engine_a1.toml` and A1's own checks; fails unless all four pass |
| `make layout-checks`, `make scan-shift`, `make reset-x`, `make idle-power`, `make eco-check-test` | our own checks, each on the final database by default (the last on the ECO's database) |
| `make a1-rtl`, `make a1-patch-check`, `make bench REVISION=A1` | revision A1's RTL (the frozen RTL copied to `build/a1` and patched from `eco/`), the check that each patch applies alone and in turn, and the bench on A1 |
| `make a1`, `make a1-views`, `make a1-checks` | revision A1: the patched RTL's synthesis and A0's final database with both metal-only changes (`build/a1/flow`), its hand-off views, and its own targets (spare cells per change from the ECO logs, at most 30, and the GDS comparison with A0) |
| `make gds-compare`, `make gds-compare-test`, `make spare-map` | the layer-by-layer comparison of the A0 and A1 GDS, its test on bad inputs made from the A0 GDS, and the spare-cell map (`doc/spare_cells.rst`) |

The project needs the installed `signoff` command (the block's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and for `make model` the Debian package `rumur`. Detailed routing of this block peaks at about 39 GB on eleven threads (runs 014, 016 and 017), so a machine with 48 GB runs nothing heavy beside it.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: the pipeline, memories, protocol, floorplan and clocks
- `doc/integration.rst`: outline, views, pins and budgets, clocks, resets, scan and power for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/spare_cells.rst`: the spare groups and where revision A1 uses them (generated)
- `doc/models.rst`: the Murphi models, their sizes and what they found
- `doc/mutants.rst`: the mutants that the bench does not catch, and why no port shows them
- `runs/`: the run table and a record of each run that decided something
