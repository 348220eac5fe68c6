#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(PASS|FAIL) (\w+)_(permutation|uniform)_(\d)_lanes: in (.+); out (.+) Gb/s$")
FIGURE = re.compile(r"([\d.]+) \+- ([\d.]+)")
WALL = re.compile(r"\((?:exit \d+, )?(\d+) s wall")


def listed_misses(path):
    if not path.exists():
        sys.exit(f"rate_table: list of known misses {path} missing")
    misses = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            sys.exit(f"rate_table: unparsed line in {path}: {line}")
        misses[fields[1]] = fields[2]
    return misses


def main():
    arguments = sys.argv[1:]
    misses_file = Path(__file__).resolve().parent.parent / "tests" / "known_misses_top.txt"
    if arguments[:1] == ["--misses"] and len(arguments) > 1:
        misses_file = Path(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: rate_table.py [--misses FILE] LOG_FOLDER SCENARIO...")
    misses = listed_misses(misses_file)
    folder = Path(arguments[0])
    problems = []
    rows = []
    for scenario in arguments[1:]:
        log = folder / f"{scenario}.log"
        if not log.exists():
            problems.append(f"{scenario}: no log")
            continue
        found = 0
        for line in log.read_text().splitlines():
            match = LINE.match(line)
            if not match:
                continue
            found += 1
            verdict, name, pattern, lanes = match.group(1), match.group(2), match.group(3), int(match.group(4))
            ins = [(float(a), float(b)) for a, b in FIGURE.findall(match.group(5))]
            outs = [(float(a), float(b)) for a, b in FIGURE.findall(match.group(6))]
            if len(ins) != 3 or len(outs) != 3:
                problems.append(f"{scenario}: unparsed rate line: {line}")
                continue
            target = 1.6 if lanes == 4 else 1.2
            low_in = min(value for value, _ in ins)
            low_out = min(value for value, _ in outs)
            bound = max(error for _, error in ins + outs)
            check = f"{name}_{pattern}_{lanes}_lanes"
            if check in misses:
                if verdict == "FAIL":
                    verdict = f"MISS, listed in known issue {misses[check]}"
                else:
                    problems.append(f"{check} is met but listed as a miss")
            rows.append((name, pattern, lanes, target, low_in, low_out, bound, 100 * bound / target, verdict))
        if found == 0:
            problems.append(f"{scenario}: no rate line in {log}")
        verdict_file = folder / f"{scenario}.verdict"
        wall = WALL.search(verdict_file.read_text()) if verdict_file.exists() else None
        rows.append((scenario, "wall", 0, 0, 0, 0, 0, 0, f"{wall.group(1)} s" if wall else "no verdict"))

    print(f"{'case':14s} {'pattern':12s} {'lanes':>5s} {'target':>7s} {'min in':>7s} {'min out':>7s} {'bound':>6s} {'bound %':>7s}  result")
    for name, pattern, lanes, target, low_in, low_out, bound, percent, verdict in rows:
        if pattern == "wall":
            print(f"{name:14s} wall time {verdict}")
            continue
        print(f"{name:14s} {pattern:12s} {lanes:5d} {target:7.3f} {low_in:7.3f} {low_out:7.3f} {bound:6.3f} {percent:7.2f}  {verdict}")
    for problem in problems:
        print(f"rates: FAIL {problem}")
    failed = problems or any(row[8] == "FAIL" for row in rows)
    missed = sum(1 for row in rows if row[8].startswith("MISS"))
    if failed:
        print("rates: not met")
    elif missed:
        print(f"rates: every rate met but {missed} listed misses")
    else:
        print("rates: every rate met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
