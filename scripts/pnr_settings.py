#!/usr/bin/env python3
"""Refuses a place-and-route folder whose summary records settings other
than the committed flow's, which syn/pnr.sh prints with --settings."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def parse(text, origin):
    settings = {}
    for item in text.split():
        name, equals, value = item.partition("=")
        if not equals or not name.startswith("PNR_") or not value or name in settings:
            raise ValueError(f"{origin}: setting {item!r} not understood")
        settings[name] = value
    if not settings:
        raise ValueError(f"{origin}: no settings")
    return settings


def committed(root=ROOT):
    # the PNR_ variables of this shell are dropped, so that syn/pnr.sh gives its own values
    environment = {name: value for name, value in os.environ.items() if not name.startswith("PNR_")}
    result = subprocess.run(["bash", "syn/pnr.sh", "--settings"], cwd=root, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"syn/pnr.sh --settings failed: {result.stderr.strip()}")
    return parse(result.stdout, "syn/pnr.sh --settings")


def recorded(summary):
    if not summary.is_file():
        raise ValueError(f"{summary} is missing")
    lines = [line for line in summary.read_text().splitlines() if line.startswith("settings:")]
    if len(lines) != 1:
        raise ValueError(f"{summary} has {len(lines)} settings lines, not one")
    return parse(lines[0].removeprefix("settings:"), summary)


def differences(run, flow):
    names = list(flow) + [name for name in run if name not in flow]
    return [f"{name}={run.get(name, '(none)')} where the committed flow has {name}={flow.get(name, '(none)')}"
            for name in names if run.get(name) != flow.get(name)]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: pnr_settings.py RUN_FOLDER...")
    try:
        flow = committed()
    except ValueError as error:
        print(f"settings: FAIL: {error}")
        return 1
    failed = False
    for folder in map(Path, sys.argv[1:]):
        try:
            found = differences(recorded(folder / "summary.txt"), flow)
        except ValueError as error:
            found = [str(error)]
        if found:
            failed = True
            print(f"settings: FAIL: {folder} is not an image of the committed flow: {'; '.join(found)}")
        else:
            print(f"settings: {folder} was made with the committed flow's settings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
