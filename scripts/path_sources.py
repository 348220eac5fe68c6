#!/usr/bin/env python3
"""Print the source lines behind each cell of nextpnr's critical paths."""
import json
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: path_sources.py NEXTPNR_LOG SYNTH_JSON [CLOCK_SUBSTRING]")
log_path, json_path = sys.argv[1], sys.argv[2]
want = sys.argv[3] if len(sys.argv) > 3 else ""

netlist = json.load(open(json_path))
cells = {}
for module in netlist["modules"].values():
    for name, cell in module.get("cells", {}).items():
        cells[name] = cell.get("attributes", {}).get("src", "?")

clock = None
shown = 0
for line in open(log_path):
    head = re.search(r"Critical path report for clock '([^']*)'", line)
    if head:
        clock = head.group(1)
        if want in clock:
            print(f"== {clock}")
        continue
    if "Critical path report for cross-domain" in line:
        clock = None
    if clock is None or want not in clock:
        continue
    step = re.search(r"(Source|Sink) (\S+)\.(\w+)$", line.strip())
    delay = re.search(r"(routing|logic|clk-to-q|setup)\s+([\d.]+)\s+([\d.]+)", line)
    if step:
        cell = step.group(2)
        src = cells.get(cell, "?")
        src = ",".join(sorted({s.split(":")[0].split("/")[-1] + ":" + s.split(":")[1].split(".")[0]
                                for s in src.split("|") if ":" in s})) or src
        print(f"   {step.group(1):6s} {src:60s} {cell[:70]}")
        shown += 1
    elif delay:
        print(f"  {delay.group(1):8s} {delay.group(2):>6s} {delay.group(3):>6s}")

if shown == 0:
    sys.exit("path_sources.py: no critical path found in the log")
