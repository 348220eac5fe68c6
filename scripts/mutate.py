#!/usr/bin/env python3

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.csv"
WORK = ROOT / "build" / "mutants"
FIELDS = ["id", "file", "original", "operator", "mutant", "status"]

# operators, in a fixed order; each returns the mutated line or None
def op_eq_to_ne(line):
    return line.replace("==", "!=", 1) if "==" in line else None

def op_ne_to_eq(line):
    return line.replace("!=", "==", 1) if "!=" in line else None

def op_and_to_or(line):
    return line.replace("&&", "||", 1) if "&&" in line else None

def op_or_to_and(line):
    return line.replace("||", "&&", 1) if "||" in line else None

def op_lt_to_le(line):
    match = re.search(r"(?<![<>=!])<(?![<=])", line)
    if not match or "<=" in line.split("//")[0][:match.start()]:
        return None
    return line[:match.start()] + "<=" + line[match.end():]

# A wider declaration leaves its extra bits unused, which gave only
# equivalent rows, so declarations are left to the other operators.
DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg)\b")

def op_constant_off_by_one(line):
    if DECLARATION.match(line):
        return None
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        value = int(match.group(2))
        return line[:match.start()] + f"{match.group(1)}'d{value + 1}" + line[match.end():]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if match and not line.lstrip().startswith(("module", "parameter", "localparam")):
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None

def op_invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]

def op_swap_bit(line):
    if "<= 1'b1" in line:
        return line.replace("<= 1'b1", "<= 1'b0", 1)
    if "<= 1'b0" in line:
        return line.replace("<= 1'b0", "<= 1'b1", 1)
    return None

def op_move_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]

def op_change_frequency(line):
    match = re.search(r"(\d+) MHZ", line)
    if not match:
        return None
    return line[:match.start()] + f"{int(match.group(1)) // 2} MHZ" + line[match.end():]

def op_drop_option(line):
    match = re.search(r"\s--[a-z-]+( [^\s\\-][^\s\\]*)?", line)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]

OPERATORS = {
    "eq_to_ne": op_eq_to_ne,
    "ne_to_eq": op_ne_to_eq,
    "and_to_or": op_and_to_or,
    "or_to_and": op_or_to_and,
    "lt_to_le": op_lt_to_le,
    "constant_off_by_one": op_constant_off_by_one,
    "invert_condition": op_invert_condition,
    "swap_bit": op_swap_bit,
    "move_site": op_move_site,
    "change_frequency": op_change_frequency,
    "drop_option": op_drop_option,
}

# the check that must catch a fault in each part of the tree; a flow script is
# caught by running its own stage, pnr.sh on the netlist of the whole design
PACK = ("PNR_PACK_ONLY=1 PNR_OUT=build/pack bash syn/pnr.sh 1"
        " && python3 scripts/check_flow.py --pack build/pack")
CHECKS = [
    ("constraints/", "bash tests/pins/run.sh"),
    ("syn/pnr.sh", PACK),
    ("syn/synth.sh", "bash tests/flow/synth_case.sh"),
    ("rtl/ml/", "bash tests/unit/ml_smoke/run.sh && bash tests/unit/ml/run.sh"),
    ("rtl/xbar/xbar_broadcast.sv", "bash tests/unit/bc_xbar/run.sh"),
    ("rtl/xbar/xbar_bc_edge.sv", "bash tests/unit/bc_xbar/run.sh"),
    ("rtl/xbar/", "bash tests/unit/xbar/run.sh"),
    ("rtl/phy/", "bash tests/unit/phy_smoke/run.sh"),
    # broadcast runs through the whole link layer, and the link bench runs without it
    ("rtl/link/", "bash tests/unit/link/run.sh && bash tests/unit/bc_link/run.sh"),
    ("rtl/regs/", "bash tests/unit/regs_smoke/run.sh"),
    ("rtl/sup/", "bash tests/unit/regs_smoke/run.sh"),
    ("rtl/common/", "bash tests/unit/common/run.sh && bash tests/unit/phy_smoke/run.sh"),
]
NETLIST = Path("build/synth/router.json")
UNIT_STATUS = ROOT / "build" / "unit"
TIMEOUT = 1800

# the whole design must still elaborate, or the row does not build
BUILD = ("verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module router_top"
         " sim/primitives/*.sv $(make -s --no-print-directory print-rtl)")

def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None

def candidate(line):
    text = line.strip()
    if not text or text.startswith(("//", "#", "/*", "*")):
        return False
    return True

def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))

def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = max((int(r["id"]) for r in rows), default=0) + 1
    for path in args.files:
        if check_for(path) is None:
            sys.exit(f"mutate: no check covers {path}")
    drawn = 0
    attempts = 0
    while drawn < args.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("mutate: could not draw enough mutable lines")
        path = rng.choice(args.files)
        lines = (ROOT / path).read_text().splitlines()
        number = rng.randrange(len(lines))
        line = lines[number]
        # a row names its line by text alone, so the text must be unique
        if not candidate(line) or [text.strip() for text in lines].count(line.strip()) > 1:
            continue
        names = [name for name, op in OPERATORS.items() if op(line) is not None]
        if not names:
            continue
        name = rng.choice(names)
        rows.append({
            "id": str(next_id),
            "file": path,
            "original": line.strip(),
            "operator": name,
            "mutant": OPERATORS[name](line).strip(),
            "status": "drawn",
        })
        print(f"row {next_id}: {path}:{number + 1} {name}")
        next_id += 1
        drawn += 1
    write_table(rows)

def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            cwd=ROOT, capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]

def apply_row(row, tree):
    target = tree / row["file"]
    if not target.exists():
        return f"file {row['file']} is missing"
    lines = target.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip() == row["original"]:
            indent = line[: len(line) - len(line.lstrip())]
            lines[index] = indent + row["mutant"] + "\n"
            target.write_text("".join(lines))
            return None
    return f"line not found in {row['file']}: {row['original']}"

def make_tree(tree, files, command):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in files:
        source = ROOT / name
        if source.is_file():
            destination = tree / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)
    (tree / "build").mkdir(exist_ok=True)
    if command == PACK:
        netlist = ROOT / NETLIST
        if not netlist.exists():
            return f"{NETLIST} is missing, run make synth first"
        (tree / NETLIST).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(netlist, tree / NETLIST)
    return None

def run(command, tree, log):
    with log.open("w") as handle:
        try:
            return subprocess.run(command, shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None

def first_failure(log):
    pattern = re.compile(r"^(FAIL|MISS|flow: |%Error|ERROR|Error|Failed|check_flow: FAIL)")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if pattern.match(line):
            return line.strip()
    last = [line.strip() for line in lines if line.strip()]
    return f"last line of the log: {last[-1]}" if last else "the log is empty"

# a suite that passed in the unit stage after the last change to the tree
# stands for its own run on an unmutated copy
def passed_in_unit_stage(command, files):
    parts = [part.strip() for part in command.split("&&")]
    names = [re.fullmatch(r"bash tests/(?:unit/)?(\w+)/run\.sh", part) for part in parts]
    if not all(names):
        return None
    newest = max((ROOT / name).stat().st_mtime for name in files if (ROOT / name).is_file())
    for match in names:
        status = UNIT_STATUS / f"{match.group(1)}.status"
        if not status.exists() or status.read_text().strip() != "pass" or status.stat().st_mtime < newest:
            return None
    return ", ".join(f"build/unit/{match.group(1)}.status" for match in names)

# the unmutated tree must pass each check, or a failing check proves nothing
def reference(number, command, files):
    source = passed_in_unit_stage(command, files)
    if source:
        return command, None, f"passed in the unit stage ({source})"
    tree = WORK / f"reference{number}"
    problem = make_tree(tree, files, command)
    if problem:
        return command, problem, None
    log = WORK / f"reference{number}.log"
    status = run(command, tree, log)
    if status is None:
        return command, f"timed out after {TIMEOUT} s on the unmutated tree", None
    if status != 0:
        return command, f"fails on the unmutated tree: {first_failure(log)} (log {log})", None
    shutil.rmtree(tree)
    return command, None, f"passes on an unmutated copy (log {log})"

def judge(row, files):
    tree = WORK / row["id"]
    command = check_for(row["file"])
    problem = make_tree(tree, files, command)
    if problem:
        return "not run", problem
    problem = apply_row(row, tree)
    if problem:
        return "not run", problem
    if row["file"].startswith("rtl/"):
        if run(BUILD, tree, tree / "build.log") != 0:
            return "does not build", f"the design does not elaborate, log {tree / 'build.log'}"
    log = WORK / f"{row['id']}.log"
    status = run(command, tree, log)
    if status is None:
        return "not judged", f"timed out after {TIMEOUT} s, log {log}"
    if status == 0:
        return "missed", f"the check passes, log {log}, tree {tree}"
    shutil.rmtree(tree)
    return "caught", first_failure(log)

def check(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: tests/mutations.csv has no rows")
    selected = [r for r in rows if not args.ids or r["id"] in args.ids]
    if not any(r["file"].startswith(("constraints/", "syn/")) for r in rows):
        sys.exit("mutate: no row plants a fault in constraints or flow settings")
    for row in selected:
        if row["status"] == "equivalent":
            print(f"row {row['id']}: listed as equivalent, not run")
    selected = [r for r in selected if r["status"] != "equivalent"]
    for row in selected:
        source = ROOT / row["file"]
        if not source.exists():
            continue
        count = [line.strip() for line in source.read_text().splitlines()].count(row["original"])
        if count > 1:
            print(f"row {row['id']}: its line occurs {count} times in {row['file']}, the first is planted")
    files = tracked_files()
    WORK.mkdir(parents=True, exist_ok=True)
    commands = sorted({check_for(r["file"]) for r in selected})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        references = pool.map(lambda item: reference(item[0], item[1], files), enumerate(commands, 1))
        verdicts = pool.map(lambda row: judge(row, files), selected)
        broken = {}
        for command, problem, basis in references:
            if problem:
                broken[command] = problem
            else:
                print(f"reference: '{command}' {basis}")
        caught = 0
        listed = 0
        for row, (verdict, detail) in zip(selected, verdicts):
            command = check_for(row["file"])
            where = f"({row['file']}, {row['operator']})"
            if command in broken:
                print(f"row {row['id']}: NOT JUDGED {where}, '{command}' {broken[command]}")
            elif verdict == "caught" and row["status"] == "missed":
                print(f"row {row['id']}: caught by '{command}' {where} but listed as missed: "
                      f"take it off the list: {detail}")
            elif verdict == "caught":
                print(f"row {row['id']}: caught by '{command}' {where}: {detail}")
                caught += 1
            elif verdict == "missed" and row["status"] == "missed":
                # a known miss of the README stays in the table and runs each time
                print(f"row {row['id']}: listed miss {where}, '{command}': {detail}")
                listed += 1
            else:
                print(f"row {row['id']}: {verdict.upper()} {where}, '{command}': {detail}")
    missed = len(selected) - caught - listed
    print(f"mutants: {caught} caught, {listed} listed misses, {missed} not caught")
    return 1 if missed else 0

def main():
    parser = argparse.ArgumentParser(description="plant faults from tests/mutations.csv and check that they are caught")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    check_parser = sub.add_parser("check")
    check_parser.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", "2")))
    check_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return check(args)

if __name__ == "__main__":
    sys.exit(main())
