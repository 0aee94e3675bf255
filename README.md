# acc_engine

`acc_engine` is the typed accumulate-on-unpack engine of a 200 Gb/s NIC port. It takes 256-bit payload beats from the wire, walks a two-level strided descriptor to turn every element into a host address, and applies sum, min, max or replace on FP64, FP32, INT64 and INT32 into a 32 KiB two-way write-back cache, which fills and evicts over a 256-bit AXI4 master. Completions leave on a 64-bit port, and descriptors, checkpoints and status are reached over a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 at 875 MHz with OpenROAD-flow-scripts: 20 SRAM macros, three lanes (24 bytes per cycle) and 135,213 synthesised cells.

Status: first full pass, not signed off. The RTL is frozen, its bench passes all twelve runs with mutants and coverage, and the frozen netlist is placed, clock-tree synthesised and globally routed without overflow (run 007). Detailed routing ran out of the machine's 47 GB in its first iteration, so there is no GDS and no whole sign-off run yet.

![Placement after the clock tree, run 007](runs/007-clock-tree.png)

Run 007 after the clock tree: macro wall along the north edge with the tag RAM at its west end, descriptor and checkpoint RAMs in the south-west; cells coloured by unit (lanes red, crossbar dark blue, line table green, tag unit light green, iterator orange, ingress light orange, miss handling purple, completion brown, registers and ring pink, spare groups black).

## Targets and results

Flow figures come from run 007 on commit `ee85cbe` (RTL of `a840bd4`); bench, mutant and coverage figures from commit `1130f48`. Timing is the flow's own view at SS with propagated clocks and estimated parasitics, which is not sign-off timing.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 875 MHz (1.142 ns) | -73 ps at global route, 1,284 endpoints failing; +0.6 ps at placement with ideal clocks | 007 |
| Hold at FF | 8 ps uncertainty | +8.4 ps at global route, after 12,902 hold buffers | 007 |
| Clock insertion, root gates included | 350 ps | 473 ps at SS, 390 at TT, 353 at FF, open | 007 |
| Core skew | 80 ps | 123 ps at SS, 107 at TT, 103 at FF, open | 007 |
| Hit throughput | 8 bytes per lane and cycle, 3 or 4 lanes | 8.00 (65,536 bytes in 2,731 cycles, 3 lanes); misaligned FP32 7.98 | bench `workload` |
| Cells | 50,000 planned, 150,000 at most synthesised | 135,213 synthesised (size check passes) | 007 |
| Outline | 1.3:1, 52% at RTL freeze | core 284.634 x 218.700 um, die 288.735 x 223.018 um; 58.2% after the tree | 007 |
| SLVT share | 35% at most | 18.0% after the tree | 007 |
| Flops behind clock gates | 90% at least | 95.1% | 007 |
| Spares | 2% of cell area, every cell within 20 um | 2.33%, farthest cell 16.1 um | 007 |
| Scan | sixteen core chains and one ring chain | 16 x 1,147 to 1,148 core flops, 1 x 224 ring flops; shift simulation passes on every chain of the globally routed netlist | 007, `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and on the globally routed netlist (Icarus, four-state) | 007, `make reset-x` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 27 of 30 and 16 of 20; 99.5% of lines, 98.9% of branches | `make test` |
| Gate-level runs | every bench run on the synthesised and final netlists | 24 of 24 on the synthesised and placed netlists | 007 |
| Static IR drop, idle power, DRC, LVS, sign-off timing | see the specification | not measured: no routed database | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with the frozen outline, the review table, the Murphi models and the bank-map enumeration, the reference model, the full-size RTL and its unit benches, the self-checking bench with mutants and coverage in CI, constraints for `func` and `shift`, the flow through clock tree and global routing with its own hooks (macro wall, pins, power grid, scan chains by clock branch, spare groups, sized clock gates, macro clock taps), and our own checks (`make layout-checks`, `make scan-shift`, `make reset-x`, `make idle-power`). The RTL is frozen at `a840bd4`; the word-queue change of `1130f48` was made on run 007's timing report.

Open, in order of the next work (`signoff/pending` lists each with its figure):

- Detailed routing within the machine's memory (run 007 stopped at 47 GB in the first iteration).
- Setup at SS: the lookup decision feeds the line table, tag flags and bank inputs in one 1,142 ps cycle with no room for clock skew. Run 007 at global route shows -73 ps. The word-queue change of `1130f48` takes the take decision out of the worst group of endpoints but has not been through the flow yet, and the rest needs RTL work on the lookup stage.
- Clock tree: insertion and skew over target at every corner. The stock builder balances gated branches coarsely; the plan's own trunk and H-tree is still to be built, and the macro clock taps now judged at the macro's pin (`f4033f1`) are untried on a full run.
- The whole `signoff` run in both modes, the GDS and the hand-off views, the idle-power ratio, and the scan and reset checks on the final netlist.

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

The project needs the installed `signoff` command (the block's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and for `make model` the Debian package `rumur`. Detailed routing of this block needed more than 47 GB of memory in run 007, whatever the thread count.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: the pipeline, memories, protocol, floorplan and clocks
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models, their sizes and what they found
- `runs/`: the run table and a record of each run that decided something
