# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 132,896 synthesised cells.

Status: not signed off. The RTL is frozen, and run 010 has taken it to a routed database, a GDS and a whole `signoff` run in both modes at SS, TT and FF, which ends in `SIGNOFF FAIL` (20 checks pass, 8 fail). Detailed routing was stopped after its first pass, so that database still has routing violations and shorts, and the timing ECO has not yet been applied to it. Since then the clock tree has been rebuilt with clock gates split into two-level branches and new macro clock taps (runs 012 and 013). After the tree it gives 327 ps of insertion and 47 ps of skew at SS with placement parasitics, and every macro clock leads its registers. Run 012's tree routed globally without overflow and at +1.5 ps of setup, and its detailed routing went from 68,837 violations after the first pass to 13,455 after the second, and the run was stopped in its third pass. The flow now holds run 013's tree, which has not been routed yet.

![Final database, run 010](runs/010-final.png)

Run 010's final database: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

Figures come from run 010 (routing and sign-off on run 009's globally routed database, commit `0a2b241` with `af142db`, RTL of `1130f48`, routed with the settings of `dd7ddd9`), except where a row names another source. Run 012 is commit `c88880f` with `d63f785` (tree, global routing and the first routing pass) and run 013 is commit `2073780` (the clock-tree stage alone, on run 009's placement). Sign-off figures are `signoff run` on the final database, with extracted parasitics. The SRAM models are typical-only, so paths through the macros and the macros' power are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | -66.5 ps, 70 endpoints (sign-off, both modes); +0.5 ps at global route in the flow's view (run 009) | 010 |
| Hold at FF | 8 ps uncertainty | -8.9 ps, 89 endpoints (scan-in, AXI inputs and one internal pair; sign-off) | 010 |
| Clock insertion, root gates included | 350 ps | 458 ps at SS, 378 at TT, 336 at FF on the final layout, open; 327 ps at SS, 267 at TT, 240 at FF after the new tree, placement parasitics | 010 and 013, `make layout-checks` |
| Core skew | 80 ps | 123 ps at SS, 111 at TT, 104 at FF on the final layout, open; 47 ps at SS, 40 at TT, 43 at FF after the new tree, placement parasitics | 010 and 013, `make layout-checks` |
| Hit throughput | 8 bytes per lane and cycle, 3 or 4 lanes | 8.000 (65,280 bytes in 2,720 cycles, 3 lanes) on the RTL; run 010's sign-off read 7.999 from a window of 65,536 bytes, which is not a multiple of 24 | `signoff run --only bench,goals` at `3bbc6f2` |
| Cells | 50,000 planned, 150,000 at most synthesised | 132,876 synthesised (the size check passes) | 010 |
| Outline | 1.3:1, 52% at RTL freeze | core 284.634 x 218.700 um (1.301), die 288.735 x 223.018 um; 57.9% of the core in the final database | 010 |
| Signal layers | M1 to M7 | M2 to M7 | 010 |
| SLVT share | 35% at most | 18.7% | 010 |
| Flops behind clock gates | 90% at least | 95.1% | 010 |
| Idle standard-cell power | 15% of full load at most | 18.1% (11.2 mW against 62.2 mW), open; 4.5 mW of the idle figure was in 1,513 BUFx4 balance pads, which the new tree cuts to 491 BUFx2 (not yet measured) | 010, `make idle-power`; 013 |
| Static IR drop | 3% per rail | VSS 4.98%, VDD 3.01%, open | 010 |
| Spares | 2% of cell area, every cell within 20 um | 2.35%, farthest cell 16.0 um | 010 |
| Scan | sixteen core chains and one ring chain | 16 x 1,147 to 1,148 core flops, 1 x 224 ring flops; shift simulation passes on every chain of the final netlist | 010, `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state) | 010, `make reset-x` |
| Function, equivalence, crossings | bench, gate-level runs, proofs | bench, coverage, mutants, gate-level runs (24 of 24), equivalence with synthesis, comparison with the RTL, structure and crossings pass | 010 |
| Routing, DRC, LVS | clean | 53,536 router rule violations and 7,782 shorts; 2,328 DRC violations in 134 of 667 windows; 3,518 LVS shorts; run 012's routing left 68,837 violations after its first pass and 13,455 after its second (stopped) | 010, 012 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with the frozen outline, the review table, the Murphi models and the bank-map enumeration, the reference model, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI, constraints for `func` and `shift`, the flow to the GDS with its own hooks (macro wall, pins, power grid, scan chains by clock branch, spare groups, trunk and H-tree to the clock gates with balanced branches and buffered macro taps), and our own checks (`make layout-checks`, `make scan-shift`, `make reset-x`, `make idle-power`). The RTL is frozen at `a840bd4`; the word-queue change of `1130f48` was made on run 007's timing report.

Open, in order of the next work (`signoff/pending` lists each with its figure):

- Detailed routing to the end. The first pass takes 38 to 51 minutes and leaves about 69,000 violations, two thirds on M2 and M3, and the second takes about 54 minutes and leaves 13,455 (run 012), so the route converges but has not yet fitted in a working session beside the other work. Raising global routing's M2 and M3 adjustments moved wire up but cost 200 to 400 ps of setup at global routing through detours (run 011), so the flow keeps the platform's adjustments. The next attempt is cell padding in detailed placement, which widens the gaps between the M1 pins that M2 must reach. The route stage now runs the router's stock passes, so `make final` does not end in a working session.
- The timing ECO (`make eco`). Rebuffering on the routed database stops with RSZ-0074, so the script repairs setup by sizing and swaps. On copies of run 010 that took setup to +0.17 ps and fixed hold with 312 buffers in the flow's view, but the reroute met DRT-1231 on untouched scan inputs next to changed cells, did not return and ran out of memory. The script now also reroutes the nets of cells that abut a changed cell. That has not run yet, and a reroute of an unconverged database is expected to take as long as the route itself.
- Sign-off timing and electrical checks on a routed database, the clock tree's insertion and skew after routing with the new tree, the macro clock lead at TT and FF (35.6 ps least at SS, 19.0 ps at FF), static IR drop and idle power.
- `make views` ran on run 010's final database (both timing views written), but `make final`, `make views` and `make signoff` need the route and ECO stages to end first. Run 010's final database was made from the detailed-route database by the flow's own fill, final and GDS steps, run by hand.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make bench` | the bench's twelve runs on the RTL with their figures (Verilator) |
| `make unit` | the unit benches of the lane, front end, cache core, miss handling and ring |
| `make ci` | everything CI runs (`.ci/run`): the above, and beside them the flow through global placement, the floorplan check and `signoff run --early` |
| `make model` | the Murphi protocol models and the bank-map enumeration (outside CI) |
| `make place`, `make final` | the flow through timed global placement, or to the routed database and GDS; each stage is redone only when its inputs' content changes |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the block from this checkout to GDS, `signoff run` with every group, then our own checks |
| `make layout-checks`, `make scan-shift`, `make reset-x`, `make idle-power` | our own checks, each on the final database by default |

The project needs the installed `signoff` command (the block's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and for `make model` the Debian package `rumur`. Detailed routing of this block peaks at about 37 GB on eleven threads (run 008).

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: the pipeline, memories, protocol, floorplan and clocks
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models, their sizes and what they found
- `runs/`: the run table and a record of each run that decided something
