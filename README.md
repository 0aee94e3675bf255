# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 132,602 synthesised cells (run 021).

Status: not signed off. The RTL at this commit is that of run 022 (`df64006`, whose four mends are in `doc/design_review.rst`, rows T3 to T6 and U1 to U4) with one change: the reset unit keeps the overlap of the two resets as a 23-stage history of the both-low term instead of a counter without reset, so that a cold reset makes the AXI4 master's reset known from any state (row U5); the four-state reset check passes on this RTL and runs with the unit benches. This RTL is laid out only through global routing (run 023, `runs/023-reset-history-and-leaf-spans.rst`), with a clock tree that cuts gate groups at gaps over 15 um and moves far leaf buffers to their registers; its detailed routing, final database and sign-off are not run, since detailed routing takes about 3.5 hours. The A0 figures below are therefore run 022's, of the RTL of `df64006`: the whole sign-off command gave SIGNOFF FAIL there, with 26 checks passing (setup +25.3 ps at SS, hold +9.9 ps at FF, routing, DRC, LVS, IR drop, data slew 304.3 ps against 320 ps) and clock slew at TT failing on 31 register clock pins (worst 111.97 ps); with the pending rows of this commit, `--only electrical,clocks` on that database gives electrical PASS and clocks OPEN. On run 023's global-routed database the worst register clock slew reads 29.1 ps at the slow corner with global-route parasitics, where the same session reads 123.5 ps on run 022's. Revision A1 has no final database on this RTL or on run 022's: the router's check that stopped run 022's A1 build at 40.5 GB now runs in tiles (245 s, 6.7 GB peak in a trial on run 022), and the trial then stopped in change 2's second routing pass (a released neighbour's via could not move). No release has been made.

![Final database, run 022](runs/022-final.png)

Run 022's final database: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

A0's figures come from run 022 (`runs/022-tap-limit-12-to-sign-off.rst`): the RTL of `df64006` (this commit's RTL differs only in the reset unit's overlap history), synthesis and placement of run 021 and the flow of `be904ca` from the clock tree to the final database, measured by `signoff run signoff/acc_engine.toml -j 8 --record` at `79482ca` (whose flow is that of `be904ca`), with the pending rows of that landing (`runs/signoff.csv`) and `make own-checks` at the same commit. The SRAM models are typical-only, so paths through the macros and the macros' power are estimates.

| Target | Specification | Result (run 022) | Source |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | +25.3 ps, passes (both modes); +36.7 ps at global routing in the flow's view | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +9.9 ps, passes (both modes) | sign-off `slack` |
| Clock insertion, root gates included | 350 ps | 325.9 ps at SS, 269.7 at TT, 242.5 at FF, passes | `make layout-checks` |
| Core skew | 80 ps | 54.6 ps at SS, 52.1 at TT, 51.8 at FF, passes | `make layout-checks` |
| Clock slew | 60 ps (sign-off's limit) | open on run 022: 31 of 18,832 clock pins over at TT in both modes (worst 111.97 ps, `u_iterator/packet_inner_count[10]`, on one leaf net of the iterator's packet gate whose wire reads 30.9 ps at TT); sign-off judges clock slew at TT only. Run 023 (not routed): worst register clock pin 29.1 ps at SS with global-route parasitics, an estimate that reads 123.5 ps on run 022's global-routed database | sign-off `clocks`; run 023 record |
| Data slew | 320 ps | passes: worst 304.3 ps at SS, 282.1 at TT, 279.6 at FF | sign-off `electrical` |
| Hit throughput | 8 bytes per lane and cycle, 3 or 4 lanes | 8.000 (65,280 bytes in 2,720 cycles, 3 lanes); split FP32 words 7,168 bytes in 299 cycles | sign-off goal, bench figures |
| Cells | 50,000 planned, 150,000 at most synthesised | 132,602 synthesised | sign-off `size` |
| Outline | 1.3:1, 52% at RTL freeze | core 284.634 x 218.700 um (1.301), die 64,393 um2 (the die area goal passes); 57.5% of the core | sign-off `placement`, `make layout-checks` |
| Signal layers | M1 to M7 | M2 to M7, 1,288,939 um and 1,760,114 vias; no router violation | sign-off `routing` |
| DRC, LVS | clean | pass (DRC on 134 of 667 windows, as the command samples them; LVS traces the GDS's metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | 2.51% on VSS, 2.22% on VDD, passes | sign-off `ir` |
| Power | (estimate) | 166.6 mW at TT on the workload run, 111.7 mW of it the macros' Liberty figures | sign-off `power` |
| SLVT share | 35% at most | 18.3% | `make layout-checks` |
| Flops behind clock gates | 90% at least | 95.0% | `make layout-checks` |
| Idle standard-cell power | 15% of full load at most | 13.6% (7.5 mW against 54.9 mW at TT), passes | `make idle-power` |
| Spares | 2% of cell area, every cell within 20 um | 2.39% of the other cells, farthest cell 16.3 um | `make layout-checks` |
| Macro clock lead | at least 0 ps after routing (plan) | least 23.4 / 13.9 / 8.8 ps at SS / TT / FF | `make layout-checks` |
| Scan | sixteen core chains and one ring chain | 17 chains, 18,698 flops stitched; the shift simulation passes on every chain of the final netlist | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL of this commit (`make reset-x-rtl`, in CI); failed on run 022's RTL and netlist, where 11 control outputs on the RTL (nine of the AXI4 master's, `in_ready` and `cpl_valid`) and 10 on the netlist stayed unknown after the cold reset because the overlap counter started unknown; no netlist of this RTL yet | `make reset-x` |
| Function, equivalence, crossings | bench, gate-level runs, proofs | bench (16 of 16), coverage, mutants (27 of 30, 7 known survivors in `doc/mutants.rst`), gate-level runs (24 of 24), equivalence with synthesis, structure and crossings pass | sign-off |

Revision A1 on this RTL: not built (see the status above). `make a1-patch-check` passes on this RTL (the patches apply without offset, alone and in turn, and do not touch the reset unit).

The last A1 measured is run 020, built from run 019's final database with `make a1-layout` at `ca496e7`; sign-off is `signoff run signoff/acc_engine_a1.toml -j 8 --record` on it at `ca496e7`, with power and IR drop run again with `--only power,ir` after the workload's run name was corrected in the configuration (same commit):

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

That table is of the RTL before the four mends and of run 019's layout, and says nothing of A1 on this RTL.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with revision A1, the plan with the frozen outline and the repair margins derived from sign-off, the review table, the Murphi models and the bank-map enumeration, the reference model with a revision switch, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI and its A1 runs, constraints for `func` and `shift`, the flow to the GDS with its own hooks, and, on run 022, every sign-off check but clock slew at TT (setup, hold, data slew, routing, DRC, LVS, IR drop, power, equivalence, gate-level runs, crossings, the die area goal) and every own check but the reset check (clock insertion and skew, SLVT share, gated flops, spares, idle power, scan shift); the reset check on the RTL of this commit; the integration notes, the A1 RTL patches, ECO scripts and sign-off configuration, the GDS comparison and the spare-cell map.

Open (`signoff/pending` lists each sign-off item with its figure and cause):

- Clock slew at TT on run 022 (31 pins, worst 111.97 ps against 60 ps). The slow leaves hung from two gate clones of the iterator that each clocked two bunches of registers 20 and 24 um apart, with the leaf buffers of the far bunch beside the gate (the worst pin's buffer 22 um from its 11 flops, its wire mostly on M2 and M3). Run 023's tree cuts such groups at gaps over 15 um and moves leaf buffers over 10 um from their registers to them; on its global-routed database the worst register clock pin reads 29.1 ps at SS (global-route parasitics). Sign-off has not judged it, since run 023 is not routed.
- Reset check on a netlist: `make reset-x-rtl` passes on this RTL (design review U5), but the check on a netlist of it waits for run 023's final database, and run 022's netlist fails it.
- Revision A1: no final database on this RTL. In run 022's A1 build the router's check, one box over every changed pin, grew to 40.5 GB and the kernel stopped it; it now checks 10 um tiles along the ECO's wires (`6e1de1c`). A trial of `make a1-layout`'s steps on run 022's database then got through change 1 (2 checker marks left after two passes) and change 2's four routing rounds and check (19 violations on 19 nets, 245 s), and stopped in the second pass's scratch router: a via of `u_cache/u_line_table/net22684`, a neighbour released by the check, is too close to `net22685`'s M2 and has no M1 pin to move into (FLW-1049). A1's sign-off, own checks and idle power (a target of both revisions) are not measured on this RTL, and the A1 rows of `signoff/pending` still give run 020's routing and DRC items.
- Noted and left: `m_axi_rvalid`, `m_axi_bvalid` and `ring_in_valid` pass through a gate or a clock gate's enable before their first flop, as the specification's port section states. A B that comes after its AW handshake but before the burst's last W beat, which AXI4 forbids, is counted (design review U3).
- With three lanes the 16-entry line table holds about nine valid entries at most, so entries 10 to 15 are never taken (found while analysing the surviving mutants); left as the plan sized it.
- Data slew was closed on run 022 without the sizing ECO (`ECO_SIZING = 0`); `flow/eco_size.tcl` and `flow/eco_size_route.tcl` stay in the tree unused, and were last run on run 019's database at `02562c3`.
- Detailed routing takes about 3.5 to 4 hours on eleven threads and 40 GB (run 022: 3 h 38 min), so a run from synthesis to the final database takes more than a working session's landing window; run 023 stops at global routing for that reason. Its estimated insertion is about 340 ps at SS against 350 ps (the latest leaf rose from 364.6 to 379.2 ps at global routing), an estimate from run 022's change between global routing and the final database.
- `doc/integration.rst`'s budget tables carry run 016's figures.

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

The project needs the installed `signoff` command (the block's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and for `make model` the Debian package `rumur`. Detailed routing of this block peaks at about 39 to 40 GB on eleven threads (runs 014 to 022), and the A1 build's router check reached 40.5 GB on run 022, so a machine with 48 GB runs nothing heavy beside either.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: the pipeline, memories, protocol, floorplan and clocks
- `doc/integration.rst`: outline, views, pins and budgets, clocks, resets, scan and power for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/spare_cells.rst`: the spare groups and where revision A1 uses them (generated)
- `doc/models.rst`: the Murphi models, their sizes and what they found
- `doc/mutants.rst`: the mutants that the bench does not catch, and why no port shows them
- `runs/`: the run table and a record of each run that decided something
