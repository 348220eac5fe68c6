#!/usr/bin/env python3
"""Size of one unit against its version 1.0 size, from two Yosys stat reports."""
import re
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD")


def cells(path, top):
    if not path.exists():
        sys.exit(f"growth: {path} is missing")
    text = path.read_text()
    section = text.rfind(f"=== {top} ===")
    if section < 0:
        sys.exit(f"growth: no statistics for {top} in {path}")
    found = {}
    for count, name in re.findall(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", text[section:], re.M):
        if name in CELLS:
            found[name] = found.get(name, 0) + int(count)
    if "LUT4" not in found:
        sys.exit(f"growth: no LUT4 count for {top} in {path}")
    return found


def size(found):
    return found.get("LUT4", 0) + 2 * found.get("CCU2C", 0) + 4 * found.get("TRELLIS_DPR16X4", 0)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: growth.py TOP BASE_STAT NEW_STAT")
    top, base_path, new_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    base = cells(base_path, top)
    new = cells(new_path, top)
    limit = size(base) + size(base) // 10
    blocks_base = base.get("DP16KD", 0) + base.get("PDPW16KD", 0)
    blocks_new = new.get("DP16KD", 0) + new.get("PDPW16KD", 0)
    for label, found in (("1.0", base), ("now", new)):
        print(f"{top:11s} {label:4s} LUT4 {found.get('LUT4', 0):6d}  CCU2C {found.get('CCU2C', 0):5d}  "
              f"DPR16X4 {found.get('TRELLIS_DPR16X4', 0):4d}  size {size(found):6d}  block RAM {blocks_base if label == '1.0' else blocks_new}")
    growth = 100.0 * (size(new) - size(base)) / size(base)
    ok = size(new) <= limit and blocks_new <= blocks_base
    print(f"{top:11s} growth {growth:+.1f}% against a limit of +10% ({limit}), "
          f"block RAM {blocks_new - blocks_base:+d}: {'met' if ok else 'NOT MET'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
