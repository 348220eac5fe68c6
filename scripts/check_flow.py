#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FORBIDDEN = ["--allow-fabric-eclk", "--lpf-allow-unconstrained", "--timing-allow-fail", "--ignore-rel-clk"]

# sign-off settings as nextpnr records them in the netlist it writes; the
# placer is the committed flow's, from syn/pnr.sh
SETTINGS = {
    "arch.type": "lfe5u_85f",
    "arch.package": "CABGA554",
    "arch.speed": "8",
    "input/lpf": "constraints/pins.lpf",
    "router": "router2",
    "router/tmg_ripup": 1,
    "timing_driven": 1,
}

# clocks derived from the PLL and the forwarded receive clocks, in MHz
DERIVED = {"clk_core": 75.0, "clk_tx": 150.0, "clk_rx[0]": 150.0, "clk_rx[1]": 150.0, "clk_rx[2]": 150.0}

IDCODE_85F = 0x41113043

# ecppack opcodes with a fixed length in bytes, and the two frame writes
FIXED_LENGTH = {0x3B: 4, 0x46: 4, 0xE2: 8, 0x22: 8, 0x02: 12}
FRAMES_COMPRESSED = 0xB8
FRAMES_PLAIN = 0x82


# nextpnr records its random state after seeding, which is five xorshift
# steps from the seed
def seeded_state(seed):
    state = seed
    for _ in range(5):
        state ^= state >> 12
        state ^= (state << 25) & (2**64 - 1)
        state ^= state >> 27
    return state


def policy(root, failures):
    for path in ("syn/pnr.sh", "syn/synth.sh"):
        file = root / path
        if not file.exists():
            failures.append(f"{path}: missing")
            continue
        text = file.read_text()
        for option in FORBIDDEN:
            if option in text:
                failures.append(f"{path}: forbidden '{option}'")


def setting_value(text):
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    return text.strip()


def read_lpf(path):
    sites, buffers, frequencies = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if match:
            buffers[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        raise ValueError(f"{path.name} line {number} not understood: {line}")
    return sites, buffers, frequencies


def check_bitstream(path, failures):
    if not path.exists():
        failures.append(f"{path.name}: missing")
        return
    data = path.read_bytes()
    start = data.find(b"\xff\xff\xbd\xb3")
    if start < 0:
        failures.append(f"{path.name}: no preamble")
        return
    position = start + 4
    idcode = None
    frames = None
    while position < len(data) and frames is None:
        opcode = data[position]
        if opcode == 0xFF:
            position += 1
        elif opcode in (FRAMES_COMPRESSED, FRAMES_PLAIN):
            frames = opcode
        elif opcode in FIXED_LENGTH:
            if opcode == 0xE2:
                idcode = int.from_bytes(data[position + 4:position + 8], "big")
            position += FIXED_LENGTH[opcode]
        else:
            failures.append(f"{path.name}: opcode 0x{opcode:02X} at byte {position} not understood")
            return
    if idcode != IDCODE_85F:
        failures.append(f"{path.name}: IDCODE {idcode if idcode is None else hex(idcode)}, "
                        f"expected 0x{IDCODE_85F:08X} (LFE5U-85F)")
    if frames != FRAMES_COMPRESSED:
        failures.append(f"{path.name}: frames are not written compressed")


def synth(run, failures):
    netlist = run / "router.json"
    stat = run / "stat.txt"
    for file in (netlist, stat):
        if not file.exists():
            failures.append(f"{file}: missing")
            return
    if "=== router_top ===" not in stat.read_text():
        failures.append("stat.txt: no statistics for router_top")
    top = json.loads(netlist.read_text()).get("modules", {}).get("router_top")
    if top is None:
        failures.append("router.json: no module router_top")
        return
    counts = {}
    for cell in top["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    for wide in ("PFUMX", "L6MUX21"):
        if counts.get(wide):
            failures.append(f"router.json: {counts[wide]} {wide}, wide LUTs must be off")
    for needed in ("DP16KD", "ODDRX2F"):
        if not counts.get(needed):
            failures.append(f"router.json: no {needed}")


def pack(root, run, expected_seed, failures):
    log = run / "nextpnr.log"
    netlist = run / "packed.json"
    for file in (log, netlist):
        if not file.exists():
            failures.append(f"{file}: missing")
            return
    text = log.read_text()
    if "ERROR:" in text:
        failures.append("nextpnr.log: an error was reported")
    design = json.loads(netlist.read_text())
    if len(design.get("modules", {})) != 1:
        failures.append("packed.json: not exactly one module")
        return
    top = next(iter(design["modules"].values()))

    # settings
    settings = {name: setting_value(value) for name, value in top.get("settings", {}).items()}
    if settings.get("pack") != 1:
        failures.append("packed.json: the design is not packed")
    import pnr_settings
    wanted_settings = dict(SETTINGS)
    try:
        wanted_settings["placer"] = pnr_settings.committed(root)["PNR_PLACER"]
    except (ValueError, KeyError) as error:
        failures.append(f"no committed placer: {error}")
    for name, wanted in wanted_settings.items():
        if settings.get(name) != wanted:
            failures.append(f"setting {name} is {settings.get(name)!r}, expected {wanted!r}")
    seed = top.get("settings", {}).get("seed", "")
    if not re.fullmatch(r"[01]{64}", seed) or int(seed, 2) != seeded_state(expected_seed):
        failures.append(f"setting seed is not the state of seed {expected_seed}")

    # pins and buffers
    try:
        sites, buffers, frequencies = read_lpf(root / "constraints" / "pins.lpf")
    except (OSError, ValueError) as error:
        failures.append(f"pins.lpf: {error}")
        return
    if not sites:
        failures.append("pins.lpf: no LOCATE")
    pads = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            pads[name.removesuffix("$tr_io")] = cell["attributes"]
    for port, site in sites.items():
        attributes = pads.get(port)
        if attributes is None:
            failures.append(f"pin {port}: no I/O cell")
            continue
        if attributes.get("LOC") != site:
            failures.append(f"pin {port}: LOC {attributes.get('LOC')}, pins.lpf has {site}")
        if not attributes.get("BEL"):
            failures.append(f"pin {port}: no bel after packing")
        for key, value in buffers.get(port, {}).items():
            if attributes.get(key) != value:
                failures.append(f"pin {port}: {key} {attributes.get(key)}, pins.lpf has {value}")
    for port in sorted(set(pads) - set(sites)):
        failures.append(f"pin {port}: not in pins.lpf")

    # utilisation report
    try:
        usage = json.loads((run / "report.json").read_text())["utilization"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"report.json: {error}")
        usage = {}
    for cell, figures in usage.items():
        if figures["used"] > figures["available"]:
            failures.append(f"report.json: {cell} {figures['used']} used of {figures['available']}")
    placed = usage.get("TRELLIS_IO", {}).get("used")
    if usage and placed != len(sites):
        failures.append(f"report.json: {placed} I/O cells, pins.lpf places {len(sites)}")

    # clocks
    for port, frequency in frequencies.items():
        if f"constraining clock net '{port}' to {frequency:.2f} MHz" not in text:
            failures.append(f"clock {port}: no {frequency:.2f} MHz constraint in the log")
    for net, frequency in DERIVED.items():
        if f"Derived frequency constraint of {frequency:.1f} MHz for net {net}\n" not in text:
            failures.append(f"clock {net}: no derived {frequency:.1f} MHz constraint in the log")

    check_bitstream(run / "router.bit", failures)


def main():
    parser = argparse.ArgumentParser(description="flow policy, or the outputs of synthesis and of a pack-only run")
    parser.add_argument("root", nargs="?", type=Path, default=ROOT)
    parser.add_argument("--pack", type=Path, help="output folder of syn/pnr.sh with PNR_PACK_ONLY=1")
    parser.add_argument("--synth", type=Path, help="output folder of syn/synth.sh")
    parser.add_argument("--seed", type=int, default=1, help="seed the pack-only run was given")
    args = parser.parse_args()
    failures = []
    if args.synth:
        synth(args.synth, failures)
    if args.pack:
        pack(args.root, args.pack, args.seed, failures)
    if not args.synth and not args.pack:
        policy(args.root, failures)
    for failure in failures:
        print(f"flow: {failure}")
    print(f"check_flow: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
