# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 132,602 synthesised cells (run 021).

Status: not signed off. Run 022 lays out the RTL at this commit (the RTL of `df64006`, which mends four faults that simulation found after the last layout: a fill error that handed the next fills of its set each other's data, stray R and B responses taken before their ID's address handshake, a brief overlap of the two resets that cleared the AXI4 master without its drain, and a packet boundary inside a 4-byte pair that cost about four cycles a packet; `doc/design_review.rst`, rows T3 to T6 and U1 to U4). The whole sign-off command on run 022's final database gave SIGNOFF FAIL: 26 checks pass, among them setup (+25.3 ps at SS), hold (+9.9 ps at FF), routing, DRC, LVS, IR drop and data slew, which was open on run 019 and now passes (304.3 ps worst at SS against 320 ps). It failed on clock slew at TT (31 clock pins over 60 ps, worst 111.97 ps), a new miss, and on electrical only because two pending rows for run 019's slew pins no longer matched anything; those rows are removed at this commit and the clock-slew items have rows of their own. With these rows, `signoff run signoff/acc_engine.toml --only electrical,clocks` on the same database, with the rows as they stand at this commit, gives electrical PASS (13 of 13) and clocks OPEN, so the rows match exactly what fails. Our own checks pass except the four-state reset check, which the reset mend broke (below). Revision A1 has not been rebuilt on run 022: `make a1-layout` applied change 1 (one AO21 in `spare_79`, with 2 marks of the router's checker left on M2 around `u_miss` nets) and routed change 2 (twelve gates and the flag flop in `spare_100` and `spare_69`) in four rounds, and then its OpenROAD process grew to 40.5 GB in the router's check and the kernel stopped it for want of memory, so A1 has no final database, sign-off or own checks on this RTL, and its idle power is still unmeasured. No release has been made.

![Final database, run 022](runs/022-final.png)

Run 022's final database: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

A0's figures come from run 022 (`runs/022-tap-limit-12-to-sign-off.rst`): the RTL of this commit, synthesis and placement of run 021 and the flow of `be904ca` from the clock tree to the final database, measured by `signoff run signoff/acc_engine.toml -j 8 --record` at `79482ca` (whose flow is that of `be904ca`), with the pending rows of the last landing (`runs/signoff.csv`) and `make own-checks` at the same commit. The SRAM models are typical-only, so paths through the macros and the macros' power are estimates.

| Target | Specification | Result (run 022) | Source |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | +25.3 ps, passes (both modes); +36.7 ps at global routing in the flow's view | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +9.9 ps, passes (both modes) | sign-off `slack` |
| Clock insertion, root gates included | 350 ps | 325.9 ps at SS, 269.7 at TT, 242.5 at FF, passes | `make layout-checks` |
| Core skew | 80 ps | 54.6 ps at SS, 52.1 at TT, 51.8 at FF, passes | `make layout-checks` |
| Clock slew | 60 ps (sign-off's limit) | open: 31 of 18,832 clock pins over at TT in both modes (worst 111.97 ps, `u_iterator/packet_inner_count[10]`, on one leaf net of the iterator's packet gate whose wire reads 30.9 ps at TT); sign-off judges clock slew at TT only | sign-off `clocks` |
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
| Reset | no control output unknown after reset | fails on the RTL and on the final netlist: after the cold reset of four ring cycles from an unknown state, 11 control outputs on the RTL (nine of the AXI4 master's, `in_ready` and `cpl_valid`, which wait for the master's drain) and 10 on the netlist stay unknown through the 400 core cycles checked (Icarus, four-state), because the reset unit's overlap counter starts unknown and a cold reset never clears it | `make reset-x` |
| Function, equivalence, crossings | bench, gate-level runs, proofs | bench (16 of 16), coverage, mutants (27 of 30, 7 known survivors in `doc/mutants.rst`), gate-level runs (24 of 24), equivalence with synthesis, structure and crossings pass | sign-off |

Revision A1 on run 022: not built (see the status above). `make a1-synth` and `make a1-patch-check` pass on this RTL (the patches apply without offset, alone and in turn), so only the layout step is missing.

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

Closed: the specification (`doc/interface.rst`) with revision A1, the plan with the frozen outline and the repair margins derived from sign-off, the review table, the Murphi models and the bank-map enumeration, the reference model with a revision switch, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI and its A1 runs, constraints for `func` and `shift`, the flow to the GDS with its own hooks, and, on run 022, every sign-off check but clock slew at TT (setup, hold, data slew, routing, DRC, LVS, IR drop, power, equivalence, gate-level runs, crossings, the die area goal) and every own check but the reset check (clock insertion and skew, SLVT share, gated flops, spares, idle power, scan shift); the integration notes, the A1 RTL patches, ECO scripts and sign-off configuration, the GDS comparison and the spare-cell map.

Open (`signoff/pending` lists each sign-off item with its figure and cause):

- Clock slew at TT on run 022 (31 pins, worst 111.97 ps against 60 ps). The worst pin's leaf net, from `clkbuf_1_1__f_u_iterator/packet_clk_clone2`, leaves its BUFx12f at 7.6 ps and reaches the pin at 102.8 ps after 30.9 ps of wire in sign-off's TT parasitics (102.7 ps at SS, where sign-off does not judge clock slew), and the buffer stands about 22 um from its 11 flops (at (49.2, 17.8) um, the flops at x = 70.3 to 73.3 um), on 164 wire segments mostly of M2 and M3. The buffer hangs from the third clone of the iterator's packet clock gate, at (49.0, 10.8) um, whose registers run from x = 42 to 73 um: the gate split grouped registers 30 um apart, and the tree put both leaf buffers beside the gate. No attempt has been made yet.
- Reset check (`make reset-x`) fails on the RTL and on run 022's netlist (design review U5). The reset mend clears the AXI4 master only after both synchronised resets have been low together for 23 cycles, counted by `overlap_count` in `rtl/acc_reset.sv`; the counter has no reset of its own, so in four-state simulation it stays unknown through a cold reset, and with it `axi_reset`, the master's outputs and the drain that `in_ready` and `cpl_valid` wait for. In silicon the counter powers up to some value and saturates, so the master is cleared in any case, but a chip's X-propagating simulation would see unknown AXI4 outputs after reset. The mend is in the RTL (for example a 23-stage shift register of the both-low term, which a cold reset fills with ones from any state) and needs a new layout.
- Revision A1 on run 022: not built. `make a1-layout` was stopped by the kernel at 40.5 GB in the router's check after change 2's fourth routing round (run 020's A1 peaked at 7.0 GB); change 1 left 2 marks of the router's checker (M2 spacing and end-of-line spacing on `u_miss/net21173`, `u_miss/_04420_` and a clock leaf net). A1's sign-off, own checks and idle power (a target of both revisions) are therefore not measured on this RTL, and the rows of `signoff/pending` for A1 still give run 020's routing and DRC items (its data slew rows are removed, since A0's data slew now passes). A sign-off run of A0 ran beside it; whether the A1 build fits in the machine's 47 GB when it runs alone is not known.
- Noted and left: `m_axi_rvalid`, `m_axi_bvalid` and `ring_in_valid` pass through a gate or a clock gate's enable before their first flop, as the specification's port section states. A B that comes after its AW handshake but before the burst's last W beat, which AXI4 forbids, is counted (design review U3).
- With three lanes the 16-entry line table holds about nine valid entries at most, so entries 10 to 15 are never taken (found while analysing the surviving mutants); left as the plan sized it.
- Data slew was closed on run 022 without the sizing ECO (`ECO_SIZING = 0`); `flow/eco_size.tcl` and `flow/eco_size_route.tcl` stay in the tree unused, and were last run on run 019's database at `02562c3`.
- Detailed routing takes about 3.5 to 4 hours on eleven threads and 40 GB (run 022: 3 h 38 min), so a full run from the floorplan takes most of a working session, and nothing heavy runs beside its first two passes.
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
