#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TARGETS = {"clk_core": 75.0, "clk_tx": 150.0, "clk_rx[0]": 150.0, "clk_rx[1]": 150.0,
           "clk_rx[2]": 150.0, "osc_clk": 25.0}


def clock_name(net):
    net = net.replace("$glbnet$", "")
    if net.startswith("osc_clk"):
        return "osc_clk"
    return net


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pnr_report.py RUN_FOLDER")
    folder = Path(sys.argv[1])
    log = folder / "nextpnr.log"
    if not log.exists():
        sys.exit(f"pnr_report: {log} is missing")
    text = log.read_text()

    routed = text.rfind("Routing complete")
    if routed < 0:
        sys.exit("pnr_report: the log has no completed routing")
    figures = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             text[routed:]):
        figures[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
    missing = [name for name in TARGETS if name not in figures]
    if missing:
        sys.exit(f"pnr_report: no routed figure for {', '.join(missing)}")

    # the settings syn/pnr.sh ran with, which the closure checks compare with the committed flow's
    settings = folder / "settings.txt"
    if not settings.exists():
        sys.exit(f"pnr_report: {settings} is missing, so the settings of the run are not known")

    usage = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+/\s*\d+)", text, re.M))
    fabric_eclk = "fabric" in text.lower() and "allow-fabric-eclk" in text
    failed = []
    lines = [f"run {folder}", "settings: " + settings.read_text().strip()]
    for name, target in TARGETS.items():
        fmax, verdict, constrained = figures[name]
        ok = verdict == "PASS" and fmax >= target
        if not ok:
            failed.append(name)
        lines.append(f"{name:10s} {fmax:8.2f} MHz against {target:6.1f} MHz  {'met' if ok else 'NOT MET'}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"):
        if cell in usage:
            lines.append(f"{cell:13s} {usage[cell]}")
    if (folder / "ripup_stopped").exists():
        lines.append("router: timing-driven rip-up stopped, routed again without it")
        reason = (folder / "ripup_stopped").read_text().strip().removeprefix("pnr: ")
        lines.append(f"router: {reason}")
    if fabric_eclk:
        failed.append("edge clock on fabric routing")
    lines.append("timing: " + ("met on every clock" if not failed else "not met: " + ", ".join(failed)))
    report = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
