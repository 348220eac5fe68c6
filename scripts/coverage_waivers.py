#!/usr/bin/env python3
"""Write the Verilator coverage waivers for the simulation-only blocks of the RTL.

Every `ifndef SYNTHESIS ... `endif block under rtl/ holds checkers that are not
built into the image; their lines are taken out of line coverage. The line
ranges are found in the sources given, so that they follow the code. An
unbalanced `ifdef/`ifndef/`endif in a file is an error.

usage: coverage_waivers.py ROOT OUT.vlt   (ROOT holds rtl/; OUT gets the lines)
"""
import pathlib
import re
import sys

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def blocks(path):
    """(first, last) line pairs of the `ifndef SYNTHESIS blocks of one file."""
    stack = []  # (line, is_sim_only)
    found = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        match = DIRECTIVE.match(text)
        if not match:
            continue
        word, name = match.groups()
        if word in ("ifdef", "ifndef"):
            stack.append((number, word == "ifndef" and name == "SYNTHESIS"))
        elif word in ("elsif", "else"):
            if not stack:
                raise ValueError(f"{path}:{number}: `{word} without `ifdef")
            start, sim_only = stack[-1]
            if sim_only:
                raise ValueError(f"{path}:{number}: `{word} in an `ifndef SYNTHESIS block")
        else:
            if not stack:
                raise ValueError(f"{path}:{number}: `endif without `ifdef")
            start, sim_only = stack.pop()
            if sim_only:
                found.append((start, number))
    if stack:
        raise ValueError(f"{path}:{stack[-1][0]}: `ifdef without `endif")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    root = pathlib.Path(sys.argv[1])
    files = sorted((root / "rtl").rglob("*.sv"))
    if not files:
        sys.exit(f"coverage_waivers: no .sv file under {root / 'rtl'}")
    lines = []
    try:
        for path in files:
            relative = path.relative_to(root).as_posix()
            for start, end in blocks(path):
                lines.append(f'coverage_off -file "*{relative}" -lines {start}-{end}')
    except ValueError as error:
        sys.exit(f"coverage_waivers: {error}")
    with open(sys.argv[2], "a") as out:
        out.write("\n// `ifndef SYNTHESIS blocks, found by scripts/coverage_waivers.py\n")
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
