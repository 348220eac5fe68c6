#!/usr/bin/env python3
"""Closure verdict of a release: every clock, hold and crossing met on the
committed seed and on at least one other, and all four seeds reported by
the committed flow."""
import re
import sys
from pathlib import Path

import pnr_settings

SEEDS = (1, 2, 3, 4)


def part_status(parts_file):
    status = {}
    for line in Path(parts_file).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        match = re.fullmatch(r"seed-(\d+)", fields[0])
        if not match:
            continue
        if len(fields) < 2 or fields[1] not in ("pass", "FAIL"):
            raise SystemExit(f"closure: unparsed line in {parts_file}: {line!r}")
        status[int(match.group(1))] = fields[1] == "pass"
    return status


def timing_line(summary):
    if not summary.is_file():
        return None
    for line in summary.read_text().splitlines():
        if line.startswith("timing:"):
            return line
    return None


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: closure_verdict.py PARTS_FILE PNR_DIR COMMITTED_SEED")
    parts_file, pnr_dir, committed = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    if committed not in SEEDS:
        raise SystemExit(f"closure: committed seed {committed} is not one of {SEEDS}")
    status = part_status(parts_file)
    problems = []
    try:
        flow = pnr_settings.committed()
    except ValueError as error:
        flow = None
        problems.append(str(error))
    met = []
    for seed in SEEDS:
        summary = pnr_dir / f"seed{seed}" / "summary.txt"
        line = timing_line(summary)
        passed = status.get(seed)
        if passed is None:
            problems.append(f"seed {seed} has no part in {parts_file}")
        if line is None:
            problems.append(f"seed {seed} has no timing line in its summary, so it was not reported")
            line = "(no report)"
            other = []
        else:
            try:
                other = pnr_settings.differences(pnr_settings.recorded(summary), flow) if flow else []
            except ValueError as error:
                other = [str(error)]
            if other:
                problems.append(f"seed {seed} is not an image of the committed flow: {'; '.join(other)}")
            if passed and line != "timing: met on every clock":
                problems.append(f"seed {seed} passed its part but its summary says {line!r}")
        if passed and line == "timing: met on every clock" and not other and flow:
            met.append(seed)
        result = "met (clocks, hold, crossings)" if seed in met else "refused" if other else "missed"
        print(f"seed {seed}{' (committed)' if seed == committed else ''}: {result}; {line}")
    if committed not in met:
        problems.append(f"the committed seed {committed} does not meet every clock, hold and crossing")
    if not [seed for seed in met if seed != committed]:
        problems.append("no seed other than the committed one meets every clock, hold and crossing")
    for problem in problems:
        print(f"closure: {problem}")
    print("closure: pass" if not problems else "closure: FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
