# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 131,594 synthesised cells (run 017).

Status: not signed off. Run 019 (flow of `430a08e`, record `runs/019-fanout-limit-and-gated-pads.rst`) took run 017's RTL from placement to the final database with fixes for the three misses that run 018 left (below): a fanout limit of 100 loads for the placement repair, clones of the crowded third-level H-tree buffer that had made the lane gates the latest leaves, and balance pads behind the clock gates where the enable's slack allows, so that they stop when the gate does (910 of 1,218 pads). Detailed routing reached no violations in eleven passes. On its final database sign-off's slack check passes (setup +21.9 ps at SS, hold +8.8 ps at FF, both modes), clock insertion is 335.2 ps at SS and skew 58.4 ps, and every other layout check passes; data slew is down to 7 pins at SS (worst 322.9 ps) and 3 at FF (321.6 ps), none at TT, still open. Idle standard-cell power is 13.8% of full load (7.6 mW against 55.1 mW), which passes. Only those checks have run on run 019; its full sign-off (routing, DRC, LVS, IR, power, equivalence and the rest), scan shift, reset and views have not, so the figures below say which run each comes from. The A1 flag's two long nets now get a spare BUFx4 each (`da87d31`), and the bench has two more stimulus steps from an analysis of the seven surviving mutants, none of which a port can show (`doc/mutants.rst`). A1 has not been built from run 019 yet.

Run 018 took the block from the floorplan through detailed routing (no router violation after ten passes), the swap ECO and the final database, and the sign-off command ran on it in full, as `make signoff` runs it: 26 checks pass, setup (+23.2 ps at SS), hold (+10.0 ps at FF), clocks, routing, DRC, LVS, IR drop, power, equivalence with synthesis and with the RTL, gate-level runs and the die area goal among them. Three misses remain, each in `signoff/pending` with its cause: data slew on one 150-load crossbar net (32 pins over 320 ps at SS, worst 327.1 ps; 77 at FF, worst 363.3 ps), clock insertion at SS 1.5 ps over 350 ps, and idle standard-cell power at 16.3% of full load against 15% (both `make own-checks`). The sign-off run also failed on the pending row of run 017's hold miss, which now passes and whose row is gone. Revision A1 was built from run 018's final database by script (`make a1`): change 1 is one AO21 from a spare group, change 2 ten spare gates and the spare scan flop. A1's netlist is proved equivalent to the patched RTL's synthesis, its frozen comparison with A0 and the GDS comparison pass (nothing below V1 changed), its gate-level runs, setup and hold and the scan shift through all chains (the flag included) pass; data slew fails on the flag's long nets driven by x1 spare cells (659 ps at worst), a miss that A0 does not have, and the router's checker still finds 19 violations around change 2's nets, and A1's routing, DRC, LVS and the rest of its sign-off have not run.

![Final database, run 019](runs/019-final.png)

Run 019's final database: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

Run 019 is the RTL of `1a8ef6c` (the synthesis and floorplan of run 017, reused because their inputs were unchanged) with the flow of `430a08e` from placement to the final database; its figures come from `signoff run signoff/acc_engine.toml --only slack,electrical`, `make layout-checks` and `make idle-power` on its final database at that commit. Figures marked 018 come from run 018 (flow `0a6c88b` to detailed routing, ECO and final of `e09187f`), whose final database went through the whole sign-off command with `--record` at `b2c98d9` (`runs/signoff.csv`) and `make own-checks`; those checks have not run on run 019. Figures marked 016 come from run 016 (RTL `1130f48`, flow `07aeac9`). The SRAM models are typical-only, so paths through the macros and the macros' power are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | +21.9 ps, passes (sign-off, both modes); +41.36 ps at global routing and +21.95 ps with extracted wires before the ECO (flow view); run 018: +23.2 ps | 019 |
| Hold at FF | 8 ps uncertainty | +8.8 ps, passes (sign-off, both modes); run 018: +10.0 ps | 019 |
| Clock insertion, root gates included | 350 ps | 335.2 ps at SS, 275.7 at TT, 248.5 at FF, passes (run 018: 351.5 at SS) | 019, `make layout-checks` |
| Core skew | 80 ps | 58.4 ps at SS, 51.1 at TT, 52.4 at FF, passes (run 018: 61.8 at SS) | 019, `make layout-checks` |
| Clock slew | 60 ps (sign-off's limit) | passes at every clock pin, both modes, SS, TT and FF | 018 |
| Data slew | 320 ps | 7 pins over at SS (worst 322.9 ps, crossbar inputs), none at TT (worst 314.9), 3 at FF (321.6, word-queue buffers), open; run 018: 32, 44 and 77 pins on one 150-load net | 019 |
| Hit throughput | 8 bytes per lane and cycle, 3 or 4 lanes | 8.000 (65,280 bytes in 2,720 cycles, 3 lanes; sign-off goal) | 018 |
| Cells | 50,000 planned, 150,000 at most synthesised | 131,594 synthesised (run 017's synthesis, reused); 145,061 placed in the final database | 018 |
| Outline | 1.3:1, 52% at RTL freeze | core 284.634 x 218.700 um (1.301), die 288.735 x 223.018 um (64,393 um2, the die area goal passes); 57.3% of the core in the final database | 018 |
| Signal layers | M1 to M7 | M2 to M7, 1,275,751 um and 1,757,915 vias (run 018: 1,274,606 um) | 019 |
| Static IR drop | 3% per rail | 2.49% on VSS (17.4 mV), 2.09% on VDD, passes | 018 |
| Power | (estimate) | 167.7 mW at TT on the workload run, 111.7 mW of it the macros' Liberty figures | 018 |
| SLVT share | 35% at most | 18.5% | 019, `make layout-checks` |
| Flops behind clock gates | 90% at least | 95.1% | 019, `make layout-checks` |
| Idle standard-cell power | 15% of full load at most | 13.8% (7.6 mW against 55.1 mW at TT), passes; run 018: 16.3% with all 1,525 pads in front of the gates | 019, `make idle-power` |
| Spares | 2% of cell area, every cell within 20 um | 2.39% of the other cells, farthest cell 16.1 um (124 groups) | 019, `make layout-checks` |
| Macro clock lead | at least 0 ps after routing (plan) | least 34.6 / 23.7 / 13.3 ps at SS / TT / FF | 019, `make layout-checks` |
| Scan | sixteen core chains and one ring chain | 16 x 1,152 to 1,153 core flops, 1 x 224 ring flops; shift simulation passes on every chain of the final netlist (1,249 cycles) | 018, `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state, 400 core cycles) | 018, `make reset-x` |
| Function, equivalence, crossings | bench, gate-level runs, proofs | bench, coverage and mutants (7 known survivors) on the RTL; gate-level runs (24 of 24), equivalence with synthesis, comparison with the RTL (1 of 58,385 points on random runs), structure and crossings pass | 018 |
| Routing, DRC, LVS | clean | pass (sign-off; DRC on 134 of 667 windows, as the command samples them) | 018 |

Revision A1, from run 018's final database with `make a1-layout` at `b2c98d9`:

| A1 target | Bar | Result | Source |
|---|---|---|---|
| Spare cells per change | at most 30 | change 1 (ready at six write-backs): 1 (an AO21 in `spare_13`); change 2 (overflow flag): 11 (10 gates and the scan flop `spare_28_38`, in `spare_28` and `spare_3`) | 018, `make a1-checks` |
| Layers below V1 | unchanged | unchanged: no polygon removed or added below V1 (M1 has 14 more polygons, all inside existing pin shapes, and its XOR is empty); every placed instance where it was; M2 to M7 and V1 to V6 changed | 018, `make gds-compare` |
| Frozen against A0 | placement, base layers, pins, outline, ports, clock tree | passes (6 of 6) | 018, sign-off `frozen` |
| Equivalence | A1 netlist against the patched RTL's synthesis | passes (6 of 6) | 018, sign-off `equiv` |
| Gate-level runs | A1's twelve runs on both netlists | 24 of 24 pass | 018, sign-off `gatesim` |
| Bench, coverage, mutants on A1's RTL | as A0 | pass (`signoff run --only lock,design,bench,coverage` and `mutants` on A1's configuration) | A1 RTL (patches as committed), this session |
| Scan | every chain, the flag included | 17 chains, 18,666 flops (the flag in chain 4, 1,153 flops), shift passes | 018, `make scan-shift` on A1 |
| ECO routing | clean | the router's checker finds 19 violations that involve change 2's nets after two passes (FLW-1055); sign-off's routing, DRC and LVS not run on A1 | 018 |
| Setup, hold, slew on A1 | as A0 | setup +23.3 ps at SS and hold +3.4 ps at FF pass (sign-off `slack`); data slew fails on 37 pins at SS against A0's 32: besides A0's crossbar net, the flag's nets, worst `spare_3_11/A` at 659.3 ps, whose x1 spare drivers reach from the flag's group by the lanes to the read leg's group by the registers, and the flag's scan output into `u_iterator/u_word_queue/entry[494]` SI at 583.2 ps; a new miss of A1 | 018 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with revision A1, the plan with the frozen outline and the repair margins derived from sign-off, the review table, the Murphi models and the bank-map enumeration, the reference model with a revision switch, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI and its A1 runs, constraints for `func` and `shift`, the flow to the GDS with its own hooks, detailed routing to zero violations, the swap ECO with its check, setup and hold at sign-off, clock slew, routing, DRC, LVS, IR drop, equivalence, the hand-off views with one SDC per mode, the integration notes, the A1 RTL patches, ECO scripts and sign-off configuration, the GDS comparison and the spare-cell map.

Open (`signoff/pending` lists each with its figure and cause):

- Data slew (run 019): 7 pins at SS up to 322.9 ps and 3 at FF up to 321.6 ps, against 320 ps, on crossbar inputs and word-queue buffers whose drivers are already the fastest flavour, so the ECO's swaps cannot reach them. The 150-load net of run 018 is gone (fanout limit at placement). Resizing on the routed database would close them, but its rerouted nets met the ECO router's corner-spacing problem below.
- Run 019 has had only the slack, electrical and layout checks and the idle power run; its full sign-off, scan shift, reset check and views are next, and then revision A1 from its final database.
- Revision A1: data slew on the flag's nets (659.3 ps at `spare_3_11/A`, 583.2 ps at the next chain flop's scan input in run 018's A1), because change 2 drove nets from the lanes' spare group to the registers' one with x1 spare cells; the ECO script now puts a spare BUFx4 on each (`da87d31`), not yet measured by sign-off. Built again from run 018's database with those buffers, the router's checker finds 16 violations around change 2's nets (14 corner spacing, 2 minimum area on spare tie nets). Routing the nets of each violation again, with their held neighbours released (run 018) or alone with keep-outs at the violations (a trial this session; every keep-out touched a pin or kept shape of a changed net, so none could be placed), left them all: the ECO router holds every other net as special wiring and does not keep corner spacing to it. A1's routing, DRC, LVS, IR, power and the rest of its sign-off have not run (they need a clean route first), nor have its views, its layout checks or `signoff run --release`. No release has been made.
- The ECO router holds every other net as special wiring and does not see corner spacing against it; the ECO now runs the router's checker after each pass and routes the nets of any violation again once (`b2c98d9`). The sizing step after the swaps stays off until its rerouted nets pass sign-off's routing check (run 017: 30 violations).
- Noted and left: `m_axi_rvalid`, `m_axi_bvalid` and `ring_in_valid` pass through a gate or a clock gate's enable before their first flop, where the specification asks for registered inputs.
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
