#!/usr/bin/env python3
# ============================================================================
# eco_cells_by_kind.py  The ECO's added cells counted by kind
# ============================================================================
# Reads the ECO stage's list of added cells (reports/eco_new_cells.txt: name,
# master, box) and the routed netlist (6_final.v), and counts the cells by
# the kinds of the ECO plan's bound: the patch (registers, clock gate,
# inverters of start nets, logic) and the repair (buffers on new nets,
# fanout and scan enable buffers, hold cells). An inverter of the logic is
# split by what drives its input, through buffers: a new register's QN
# output, or other logic.
# A name or master that fits no kind stops the count (exit 2); nothing is
# left out of the total.
#
# Usage: scripts/eco_cells_by_kind.py NEW_CELLS_TXT FINAL_V
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"eco_cells_by_kind: ERROR: {message}")
    sys.exit(2)


def read_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                fail(f"{path}:{number}: not 'name master x0 y0 x1 y1': {line.strip()}")
            cells.append((fields[0].replace("\\", ""), fields[1]))
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_drivers(path):
    """Net to (instance, master) of the instance whose output pin drives it"""
    text = open(path).read()
    drivers = {}
    inputs = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = instance.replace("\\", "")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+)\s*\)", body))
        for pin, net in pins.items():
            net = net.replace("\\", "")
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, master)
        inputs[instance] = {pin: net.replace("\\", "") for pin, net in pins.items()}
    if not drivers:
        fail(f"{path}: no instances read")
    return drivers, inputs


def kind_of(name, master, drivers, inputs, registers):
    cell = re.sub(r"_ASAP7_.*", "", master)
    if re.match(r"(SDF|DFF|ASYNC)", cell):
        return "patch: registers"
    if cell.startswith("ICG"):
        return "patch: clock gate"
    if name.startswith("eco_inv_"):
        return "patch: inverters of start nets"
    if re.match(r"(wire|load_slew)\d+$", name):
        return "repair: buffers on new nets (slew)"
    if name.startswith("eco_fanout"):
        return "repair: fanout buffers"
    if name.startswith("eco_scan_enable"):
        return "repair: scan enable buffers"
    if name.startswith("eco_hold"):
        return "repair: hold cells"
    if name.startswith("eco_"):
        if cell.startswith("INV"):
            net = inputs.get(name, {}).get("A")
            if net is None:
                fail(f"inverter {name} has no input A in the netlist")
            driver = drivers.get(net)
            # through the repair's buffers to the net's origin
            while driver is not None and re.match(r"(BUF|HB)", driver[1]):
                net = inputs.get(driver[0], {}).get("A")
                driver = drivers.get(net) if net is not None else None
            if driver is not None and driver[0] in registers:
                return "patch: logic, inverters of new registers' QN"
            return "patch: logic, other inverters"
        return "patch: logic, other cells"
    fail(f"cell {name} ({master}) fits no kind")


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_cells_by_kind.py NEW_CELLS_TXT FINAL_V")
    cells = read_cells(sys.argv[1])
    drivers, inputs = read_drivers(sys.argv[2])
    for name, _ in cells:
        if name not in inputs:
            fail(f"added cell {name} is not in {sys.argv[2]}")
    registers = {name for name, master in cells if re.match(r"(SDF|DFF|ASYNC)", master)}
    counts = Counter(kind_of(name, master, drivers, inputs, registers) for name, master in cells)
    order = [
        "patch: registers", "patch: clock gate", "patch: inverters of start nets",
        "patch: logic, inverters of new registers' QN", "patch: logic, other inverters",
        "patch: logic, other cells",
        "repair: buffers on new nets (slew)", "repair: fanout buffers",
        "repair: scan enable buffers", "repair: hold cells",
    ]
    patch = sum(counts[k] for k in order if k.startswith("patch"))
    repair = sum(counts[k] for k in order if k.startswith("repair"))
    print(f"# written by scripts/eco_cells_by_kind.py from {sys.argv[1]} and {sys.argv[2]}")
    for kind in order:
        print(f"{kind:48s} {counts[kind]:5d}")
    print(f"{'patch':48s} {patch:5d}")
    print(f"{'repair':48s} {repair:5d}")
    print(f"{'added':48s} {patch + repair:5d}")
    if patch + repair != len(cells):
        fail(f"kinds sum to {patch + repair}, the list holds {len(cells)}")


if __name__ == "__main__":
    main()
