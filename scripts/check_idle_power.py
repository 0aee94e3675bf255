#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from two sign-off reports."""

import argparse
import json
import sys
from pathlib import Path

# The specification's limit: idle standard-cell power at most 15% of full load
IDLE_LIMIT = 0.15


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def standard_cell_power(path):
    """power_mw less macro_power_mw, from a report whose power check passed."""
    if not path.is_file():
        fail(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")

    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")

    figures = {**power.get("figures", {}), **report.get("figures", {})}
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"], figures, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("full_load", type=Path, help="report.json of the workload run")
    parser.add_argument("idle", type=Path, help="report.json of the idle run")
    args = parser.parse_args()

    full, full_figures, full_inputs = standard_cell_power(args.full_load)
    idle, idle_figures, idle_inputs = standard_cell_power(args.idle)

    # Both figures must come from the same layout
    shared = set(full_inputs) & set(idle_inputs)
    layouts = [name for name in shared if name.endswith((".odb", ".def", ".spef"))]
    changed = [name for name in layouts if full_inputs[name] != idle_inputs[name]]
    if changed:
        fail(f"the reports measured different files: {', '.join(sorted(changed))}")

    if full <= 0:
        fail(f"full-load standard-cell power is {full:.3f} mW")

    ratio = idle / full
    print(f"{'run':<10} {'power_mw':>10} {'macro_mw':>10} {'cells_mw':>10} {'window_ns':>10}")
    for name, figures, cells in (("full load", full_figures, full), ("idle", idle_figures, idle)):
        window = figures.get("workload_ns", float("nan"))
        print(f"{name:<10} {figures['power_mw']:>10.3f} {figures['macro_power_mw']:>10.3f} {cells:>10.3f} {window:>10.0f}")
    print(f"idle standard-cell power is {100 * ratio:.1f}% of full load, limit {100 * IDLE_LIMIT:.0f}%")
    if ratio > IDLE_LIMIT:
        fail(f"{100 * ratio:.1f}% is over {100 * IDLE_LIMIT:.0f}%")
    print("IDLE POWER PASS")


if __name__ == "__main__":
    main()
