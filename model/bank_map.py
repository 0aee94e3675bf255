#!/usr/bin/env python3
"""Enumerates the bank map against the read-to-write distance of contiguous streams.

A group issued in lookup reads its banks in cycle 6 and writes them in cycle 12, so at full
rate the reads of a group meet the writes of the group issued six cycles earlier, or five
after one lost cycle. For every start word of a 4 KiB region this checks that a contiguous
stream never puts a read and a write on one bank in one cycle at either distance, that a
group's words use different banks, and that a line's eight words use eight banks. It also
prints the spread of bank differences at full rate.
"""
import argparse
import sys

READ_TO_WRITE = 6
LOST_CYCLES = (0, 1)
STEPS = {3: 5, 4: 1}


def bank(word, step):
    return ((word & 15) + step * ((word >> 4) & 15)) & 15


def check(lanes, step):
    faults = []
    differences = set()
    for start in range(4096 // 8):
        reads = [bank(start + k, step) for k in range(lanes)]
        if len(set(reads)) != lanes:
            faults.append(f"group at word {start} uses bank {reads} twice")
        for lost in LOST_CYCLES:
            distance = (READ_TO_WRITE - lost) * lanes
            writes = [bank(start - distance + k, step) for k in range(lanes)]
            for read in reads:
                for write in writes:
                    difference = (read - write) % 16
                    if lost == 0:
                        differences.add(difference)
                    if difference == 0:
                        faults.append(f"group at word {start} reads bank {read} while the group "
                                      f"{distance} words ahead writes it")
    for line in range(4096 // 64):
        banks = {bank(line * 8 + k, step) for k in range(8)}
        if len(banks) != 8:
            faults.append(f"line {line} has its words in only {len(banks)} banks")
    return faults, sorted(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--step", action="append", default=[], metavar="LANES=STEP",
                        help="check another step for a lane count")
    arguments = parser.parse_args()
    steps = dict(STEPS)
    for item in arguments.step:
        lanes, step = item.split("=")
        steps[int(lanes)] = int(step)

    failed = False
    for lanes, step in sorted(steps.items()):
        faults, differences = check(lanes, step)
        print(f"lanes {lanes} step {step}: read-to-write bank differences {differences}, "
              f"{len(faults)} faults")
        for fault in faults[:10]:
            print(f"  {fault}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
