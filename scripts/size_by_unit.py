#!/usr/bin/env python3
# ============================================================================
# size_by_unit.py  Synthesized top-level cells by unit
# ============================================================================
"""Counts the cells of the top's flat synthesis netlist by unit and, given
the routed netlist, the cells that the back end added by kind.

Registers and clock gates go to the unit in their name. A register that
synthesis named after a top-level wire goes to the unit whose output
drives that wire. Every other cell goes to the unit of the nearest
register, macro or port that it feeds, so the counts add up to the
netlist's total. Added cells are told apart by the names that the flow's
tools give them.
"""

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BLOCK_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeram7_256x32": {"rd_out"}}
PORT_UNITS = {"jet_": "completion_buffer", "apb_": "apb_config", "rgn_": "input_writer"}
SUBUNITS = {"apb_config.class_entry": "tables"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ADDED_KINDS = [
    ("ties", None),
    ("scan port buffers", re.compile(r"^scan_(in|out)_\d+_buffer$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"clkbuf|clkload|_icg_clone|_icg_twin|_pad\d|clock_delay|clock_buffer|^delaybuf")),
    ("hold", re.compile(r"^hold|^eco_hold")),
    ("repair", re.compile(r"^(place|wire|rebuffer|split|load_slew|max_cap|max_length|fanout|gain)\d*")),
]


def module_outputs(path):
    text = path.read_text()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)([\w\s,]+?)\s*(?:,|\)|$)",
                             text, re.M):
        for name in match.group(2).split(","):
            if name.strip():
                outputs.add(name.strip())
    return outputs


def top_wire_units(rtl_dir, top):
    """Top-level wire name to the instance whose output drives it."""
    text = (rtl_dir / f"{top}.sv").read_text()
    units = {}
    pattern = re.compile(r"^\s+(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(u_\w+)\s*\((.*?)\);", re.M | re.S)
    for module, instance, body in pattern.findall(text):
        source = rtl_dir / f"{module}.sv"
        if not source.exists():
            continue
        outputs = module_outputs(source)
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if port in outputs:
                for wire in re.findall(r"[A-Za-z_]\w*", expression):
                    units.setdefault(wire, instance[2:])
    return units


def parse_netlist(path):
    text = path.read_text()
    cells = []
    pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip(" {}").split(",")]
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="puppi_top")
    parser.add_argument("--routed", help="routed netlist of the same synthesis")
    args = parser.parse_args()

    rtl_dir = pathlib.Path(args.rtl)
    wire_units = top_wire_units(rtl_dir, args.top)
    tile_outputs = module_outputs(rtl_dir / "puppi_tile.sv")
    cells = parse_netlist(pathlib.Path(args.netlist))
    if not cells:
        sys.exit("ERROR no cells read from the netlist")

    # Drivers of each net
    driver = {}
    blocks = 0
    for index, (master, name, pins) in enumerate(cells):
        outputs = BLOCK_OUTPUTS.get(master, tile_outputs if master == "puppi_tile" else OUTPUT_PINS)
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    driver[net] = index
        if master in BLOCK_OUTPUTS or master == "puppi_tile":
            blocks += 1

    # Units of named cells
    unit = {}
    for index, (master, name, pins) in enumerate(cells):
        if name.startswith("_"):
            continue
        if name.startswith("u_"):
            unit[index] = name.split(".")[0][2:]
            for prefix, subunit in SUBUNITS.items():
                if name[2:].startswith(prefix):
                    unit[index] = subunit
            continue
        base = re.split(r"[\[.]", name)[0]
        base = re.sub(r"_reg$", "", base)
        unit[index] = wire_units.get(base, "top")

    # Tile inputs come from the broadcast registers
    blocks_at = set()
    for index, (master, name, pins) in enumerate(cells):
        if master in BLOCK_OUTPUTS or master == "puppi_tile":
            blocks_at.add(index)
            if master == "puppi_tile":
                unit[index] = "broadcast"

    # Nearest sink, breadth first backwards
    queue = collections.deque(index for index in unit)
    while queue:
        index = queue.popleft()
        master, name, pins = cells[index]
        outputs = BLOCK_OUTPUTS.get(master, tile_outputs if master == "puppi_tile" else OUTPUT_PINS)
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in unit:
                    unit[source] = unit[index]
                    queue.append(source)

    # Cells that reach only output ports
    for index, (master, name, pins) in enumerate(cells):
        if index not in unit:
            unit[index] = "top"
            for net in sum(pins.values(), []):
                for prefix, port_unit in PORT_UNITS.items():
                    if net.startswith(prefix):
                        unit[index] = port_unit

    counts = collections.Counter(unit[index] for index in range(len(cells)) if index not in blocks_at)
    total = sum(counts.values())
    for name, count in counts.most_common():
        print(f"{name:<20} {count:6d}")
    print(f"{'total':<20} {total:6d}")
    print(f"{'macros and tiles':<20} {blocks:6d}")
    if args.routed:
        added_by_kind(cells, pathlib.Path(args.routed))


def added_by_kind(synthesized, routed_path):
    names = {name for master, name, pins in synthesized}
    routed = parse_netlist(routed_path)
    if not routed:
        sys.exit("ERROR no cells read from the routed netlist")
    counts = collections.Counter()
    unknown = []
    kept = set()
    for master, name, pins in routed:
        if PHYSICAL.match(master) or master in BLOCK_OUTPUTS or master == "puppi_tile":
            continue
        if master.startswith("TIE"):
            counts["ties"] += 1
        elif name in names:
            kept.add(name)
            counts["synthesized, kept"] += 1
        else:
            kind = next((kind for kind, pattern in ADDED_KINDS[1:] if pattern.search(name)), None)
            if kind is None:
                unknown.append(name)
            else:
                counts[kind] += 1
    if unknown:
        sys.exit(f"ERROR {len(unknown)} added cells of no known kind, first: {unknown[0]}")
    removed = sum(1 for master, name, pins in synthesized
                  if name not in kept and not master.startswith("TIE")
                  and master not in BLOCK_OUTPUTS and master != "puppi_tile")
    print()
    print(f"{'synthesized, removed':<20} {removed:6d}")
    for kind in ["synthesized, kept"] + [kind for kind, pattern in ADDED_KINDS]:
        print(f"{kind:<20} {counts[kind]:6d}")
    print(f"{'routed total':<20} {sum(counts.values()):6d}")


if __name__ == "__main__":
    main()
