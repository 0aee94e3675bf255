"""Revision A1's own targets from its ECO logs: spare gates used by each change.

Each change's ECO script prints one line that lists the spare cells it wired in
(FLW-1002 for the ready limit, FLW-1021 for the overflow flag, whose flop is one
of them). A change may use at most 30 spare gates. The list of used cells is
written for the spare-cell map. A missing log or line fails.
"""

import argparse
import re
import sys

LIMIT = 30
CHANGES = [
    ("ready limit", "FLW-1002", re.compile(r"\[INFO FLW-1002\] eco: (\d+) spare gates \(([^)]*)\)")),
    ("overflow flag", "FLW-1021", re.compile(r"\[INFO FLW-1021\] eco: (\d+) spare gates and the flag flop \(([^)]*)\)")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ready_log")
    parser.add_argument("flag_log")
    parser.add_argument("--used", help="writes the used spare cells here, one 'cell change' a line")
    arguments = parser.parse_args()

    failed = False
    used = []
    for (change, message, pattern), path in zip(CHANGES, [arguments.ready_log, arguments.flag_log]):
        try:
            text = open(path).read()
        except OSError as error:
            print(f"A1 CHECK FAIL: {change}: cannot read {path}: {error}")
            return 2
        found = pattern.findall(text)
        if len(found) != 1:
            print(f"A1 CHECK FAIL: {change}: {len(found)} {message} lines in {path}, expected one")
            return 2
        gates, names = found[0]
        cells = names.split()
        count = len(cells)
        # The flag change counts its flop besides the gates that it names
        stated = int(gates) + (1 if message == "FLW-1021" else 0)
        if stated != count:
            print(f"A1 CHECK FAIL: {change}: the line states {stated} cells and lists {count}")
            return 2
        verdict = "pass" if count <= LIMIT else "FAIL"
        failed |= count > LIMIT
        print(f"{change:14s} {count:3d} spare cells (at most {LIMIT})  {verdict}")
        used += [(cell, change) for cell in cells]
    names = [cell for cell, _ in used]
    if len(set(names)) != len(names):
        print("A1 CHECK FAIL: a spare cell is used by both changes")
        return 1
    if arguments.used:
        with open(arguments.used, "w") as file:
            for cell, change in used:
                file.write(f"{cell} {change}\n")
    print("A1 CHECK FAIL" if failed else "A1 CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
