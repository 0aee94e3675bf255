#!/usr/bin/env python3
"""Four-state reset simulation of acc_engine in Icarus, on the RTL or on a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tb" / "scan"))
from cell_models import KIT_MODELS, write_cell_models  # noqa: E402

BENCH = ROOT / "tb" / "reset_x" / "acc_reset_x_tb.sv"
WRITE_NETLIST = ROOT / "tb" / "scan" / "write_netlist.tcl"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
SEQUENTIAL_LIBERTY = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))
SEQUENTIAL_MODELS = KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"RESET FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with log.open("w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return "timeout"
    return result.returncode


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing file {path}")


def elaborate_rtl(build, rtl_dir, timeout):
    """Icarus cannot index packed arrays of structs as the RTL does, so yosys
    elaborates the RTL and Icarus simulates the result. Branches become
    multiplexers on the way, which turns an unknown condition into an unknown
    result instead of taking the else branch."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir and path.parent == ROOT / "rtl":
            path = rtl_dir / path.name
        sources.append(path)
    require([*sources, *MACRO_MODELS, SEQUENTIAL_LIBERTY])

    elaborated = build / "rtl_elaborated.v"
    elaborated.unlink(missing_ok=True)
    macros = " ".join(str(model) for model in MACRO_MODELS)
    script = (f"read_liberty -lib {SEQUENTIAL_LIBERTY}; read_verilog -lib {macros}; "
              f"read_slang {' '.join(map(str, sources))} --top {design['top']}; "
              f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    status = run(["yosys", "-q", "-p", script], build / "elaborate.log", timeout)
    if status != 0 or not elaborated.is_file():
        fail(f"yosys could not elaborate the RTL (see {build / 'elaborate.log'})")
    return [elaborated, SEQUENTIAL_MODELS]


def netlist_sources(build, args):
    if args.odb:
        require([args.odb])
        netlist = build / "netlist.v"
        netlist.unlink(missing_ok=True)
        environment = {**os.environ, "NETLIST_ODB": str(args.odb.resolve()), "NETLIST_OUT": str(netlist.resolve())}
        status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(WRITE_NETLIST)],
                     build / "netlist.log", args.timeout, environment)
        if status != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {args.odb} (see {build / 'netlist.log'})")
    else:
        netlist = args.netlist
        require([netlist])
    return [netlist, write_cell_models(build / "cells.v")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="netlist written from a database")
    source.add_argument("--rtl-dir", type=Path, help="a copy of rtl/ to use in its place")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "own" / "sim" / "reset_x")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    args.build.mkdir(parents=True, exist_ok=True)
    for log in args.build.glob("*.log"):
        log.unlink()
    require([BENCH])

    if args.odb or args.netlist:
        design = netlist_sources(args.build, args)
    else:
        design = elaborate_rtl(args.build, args.rtl_dir, args.timeout)
    require(MACRO_MODELS)

    # Compile
    binary = args.build / "acc_reset_x_tb.vvp"
    binary.unlink(missing_ok=True)
    status = run(["iverilog", "-g2012", "-o", str(binary), "-s", "acc_reset_x_tb", str(BENCH),
                  *map(str, design), *map(str, MACRO_MODELS)], args.build / "compile.log", args.timeout)
    compile_log = (args.build / "compile.log").read_text()
    if status != 0 or not binary.is_file() or re.search(r"^.*: error: ", compile_log, re.M):
        fail(f"iverilog failed (see {args.build / 'compile.log'})")
    compiled = time.monotonic()

    # Simulate
    log = args.build / "simulation.log"
    status = run(["vvp", "-n", str(binary)], log, args.timeout)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("RESET ", "resets ")):
            print(line)
    finished = time.monotonic()
    print(f"{design[0]}: compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    if status != 0 or not any(line.startswith("RESET PASS") for line in lines):
        if not any(line.startswith("RESET FAIL") for line in lines):
            fail(f"the simulation did not finish (see {log})")
        sys.exit(1)


if __name__ == "__main__":
    main()
