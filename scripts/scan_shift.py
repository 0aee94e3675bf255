#!/usr/bin/env python3
"""Scan shift simulation through every chain of an acc_engine netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tb" / "scan"))
from cell_models import write_cell_models  # noqa: E402

CHAINS = 17
PATTERN_CYCLES = 96
BENCH = ROOT / "tb" / "scan" / "acc_scan_tb.sv"
WRITE_NETLIST = ROOT / "tb" / "scan" / "write_netlist.tcl"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ScanError(Exception):
    pass


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# Netlist

def read_netlist(path):
    text = path.read_text()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)

    masters = {}
    outputs = {}
    clocks = {}
    drivers = {}
    loads = defaultdict(list)
    for master, instance, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        masters[instance] = master
        if master.startswith("SDF"):
            outputs[instance] = pins.get("QN", "")
            clocks[instance] = pins.get("CLK", "")
            loads[pins.get("SI", "")].append((instance, "SI"))
        elif BUFFER.match(master):
            outputs[instance] = pins.get("Y", "")
            drivers[pins.get("Y", "")] = pins.get("A", "")
            loads[pins.get("A", "")].append((instance, "A"))
        elif master.startswith("ICG"):
            drivers[pins.get("GCLK", "")] = pins.get("CLK", "")

    aliases = defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[source].append(target)
        drivers[target] = source
    return ports, masters, outputs, clocks, drivers, loads, aliases


def clock_port(net, ports, drivers):
    """The input port behind a clock pin, through clock gates and buffers."""
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        net = drivers[net]
    return net


def scan_inputs_reached(net, masters, outputs, loads, aliases):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append((net, inversions))
        for instance, pin in loads.get(net, ()):
            if pin == "SI":
                reached.append((instance, inversions))
            else:
                step = 1 if INVERTER.match(masters[instance]) else 0
                pending.append((outputs[instance], inversions + step))
        for target in aliases.get(net, ()):
            pending.append((target, inversions))
    return reached


def trace_chains(netlist):
    ports, masters, outputs, clocks, drivers, loads, aliases = read_netlist(netlist)
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            raise ScanError(f"{netlist} has no port {port}")
    count = ports["scan_in"][1]
    if count != CHAINS or ports["scan_out"][1] != CHAINS:
        raise ScanError(f"{count} scan inputs and {ports['scan_out'][1]} scan outputs, not {CHAINS}")

    chains = []
    stitched = set()
    for index in range(count):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        domains = set()
        while True:
            reached = scan_inputs_reached(net, masters, outputs, loads, aliases)
            if len(reached) != 1:
                names = ", ".join(name for name, _ in reached[:4]) or "nothing"
                raise ScanError(f"chain {index}: net {net} reaches {len(reached)} scan inputs ({names})")
            target, buffers_inverting = reached[0]
            inversions += buffers_inverting
            if target.startswith("scan_out["):
                if target != f"scan_out[{index}]":
                    raise ScanError(f"chain {index} ends at {target}")
                break
            if target in stitched:
                raise ScanError(f"chain {index}: {target} is already in a chain")
            stitched.add(target)
            domains.add(clock_port(clocks[target], ports, drivers))
            length += 1
            inversions += 1
            net = outputs[target]
        expected = "ring_clk" if index == CHAINS - 1 else "core_clk"
        if domains != {expected}:
            raise ScanError(f"chain {index} is clocked from {', '.join(sorted(map(str, domains)))}, not {expected}")
        chains.append((length, inversions, domains.pop()))

    # Spare groups carry scan flops that join a chain only in an ECO
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    unstitched = scan_flops - stitched
    spares = {name for name in unstitched if name.lstrip("\\").startswith("spare_")}
    if unstitched - spares:
        example = sorted(unstitched - spares)[0]
        raise ScanError(f"{len(unstitched - spares)} scan flops outside every chain, for example {example}")
    return chains, len(stitched), len(spares)


# Stimulus and expected stream

def pattern(chain, cycle):
    """Runs of two, then a marker at a cycle of the chain's own, then runs of three."""
    if cycle < 32:
        return (cycle >> 1) & 1
    if cycle < 64:
        return 1 if cycle == 40 + chain else 0
    return (cycle // 3) & 1


def write_stimulus(path, cycles):
    with path.open("w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(pattern(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")


# Simulation

def run(command, log, timeout, environment=None):
    with log.open("w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return "timeout"
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="netlist written from a database")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "own" / "sim" / "scan")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    args.build.mkdir(parents=True, exist_ok=True)
    for log in args.build.glob("*.log"):
        log.unlink()

    # Netlist
    if args.odb:
        if not args.odb.is_file():
            fail(f"missing database {args.odb}")
        netlist = args.build / "netlist.v"
        netlist.unlink(missing_ok=True)
        environment = {**os.environ, "NETLIST_ODB": str(args.odb.resolve()), "NETLIST_OUT": str(netlist.resolve())}
        status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(WRITE_NETLIST)],
                     args.build / "netlist.log", args.timeout, environment)
        if status != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {args.odb} (see {args.build / 'netlist.log'})")
    else:
        netlist = args.netlist
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")

    # Chains from the netlist's connectivity
    try:
        chains, stitched, spares = trace_chains(netlist)
    except ScanError as error:
        fail(str(error))
    print(f"{netlist}: {len(chains)} chains, {stitched} scan flops stitched, {spares} spare scan flops outside")

    cycles = max(length for length, _, _ in chains) + PATTERN_CYCLES
    stimulus = args.build / "stimulus.mem"
    write_stimulus(stimulus, cycles)

    # Compile and shift
    for model in MACRO_MODELS:
        if not model.is_file():
            fail(f"missing macro model {model}")
    cells = write_cell_models(args.build / "cells.v")
    binary = args.build / "acc_scan_tb.vvp"
    binary.unlink(missing_ok=True)
    status = run(["iverilog", "-g2012", "-o", str(binary), "-s", "acc_scan_tb", str(BENCH), str(netlist), str(cells),
                  *map(str, MACRO_MODELS)], args.build / "compile.log", args.timeout)
    if status != 0 or not binary.is_file():
        fail(f"iverilog failed (see {args.build / 'compile.log'})")
    compiled = time.monotonic()

    log = args.build / "shift.log"
    status = run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}"], log, args.timeout)
    lines = log.read_text().splitlines()
    if status != 0 or "SCAN DONE" not in lines:
        fail(f"simulation did not finish (see {log})")

    observed = {}
    for line in lines:
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits[::-1]
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles observed (see {log})")

    # Output bit at cycle k is input bit k - length + 1, inverted once per flop and inverter
    failures = 0
    print(f"{'chain':>5} {'clock':<8} {'flops':>6} {'inversions':>10}  result")
    for chain, (length, inversions, clock) in enumerate(chains):
        errors = []
        for cycle in range(length - 1, cycles):
            expected = str(pattern(chain, cycle - length + 1) ^ (inversions & 1))
            seen = observed[cycle][chain]
            if seen != expected:
                errors.append(f"cycle {cycle}: {seen} for {expected}")
        checked = cycles - length + 1
        if errors:
            failures += 1
            print(f"{chain:>5} {clock:<8} {length:>6} {inversions:>10}  FAIL, {len(errors)} of {checked} bits wrong, first at {errors[0]}")
        else:
            print(f"{chain:>5} {clock:<8} {length:>6} {inversions:>10}  pass, {checked} bits")

    finished = time.monotonic()
    print(f"compile {compiled - start:.0f} s, shift of {cycles} cycles {finished - compiled:.0f} s")
    if failures:
        fail(f"{failures} of {len(chains)} chains wrong")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
