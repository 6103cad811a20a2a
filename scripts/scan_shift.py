#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

from kit_models import write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHIFT_PERIOD_PS = 10000


class CheckError(Exception):
    pass


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = "".join(log.readlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log {log_path}:\n{tail}")


def block_setting(block, name):
    script = f"source flow/{block}/setup.tcl; puts [expr {{[info exists {name}] ? ${name} : {{}}}}]"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError("tclsh is not installed")
    if result.returncode != 0:
        raise CheckError(f"cannot read flow/{block}/setup.tcl: {result.stderr.strip()}")
    return result.stdout.split()


# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------
def write_netlist(odb, netlist, work):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    script = os.path.join(work, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as channel:
        channel.write(f"read_db {odb}\n")
        channel.write(f"write_verilog -remove_cells {{}} {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "4", script], netlist + ".log")
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no {netlist}")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []
        self.ranges = {}

    # A bus named without a select stands for all its bits
    def expand(self, bits):
        expanded = []
        for bit in bits:
            if bit in self.ranges:
                msb, lsb = self.ranges[bit]
                step = -1 if msb >= lsb else 1
                expanded.extend(f"{bit}[{index}]" for index in range(msb, lsb + step, step))
            else:
                expanded.append(bit)
        return expanded


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as channel:
            tokens = [t for t in TOKEN.findall(channel.read()) if not t.startswith(("//", "/*"))]
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise CheckError(f"{path}: unexpected end of file")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def range_spec():
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            return msb, lsb

        def net_reference():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_reference())
                    separator = take()
                    if separator == "}":
                        return bits
                    if separator != ",":
                        raise CheckError(f"{path}: bad concatenation near token {position}")
            if re.match(r"\d+'", token):
                width = int(token.split("'")[0])
                value = token.split("'")[1][1:]
                if token.split("'")[1][0] in "bB" and len(value) == width:
                    return [f"1'b{bit}" for bit in value]
                raise CheckError(f"{path}: constant {token} is not a plain bit string")
            name = token[1:] if token.startswith("\\") else token
            if peek() == "[":
                take("[")
                high = int(take())
                if peek() == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return [name]

        while position < len(tokens):
            token = take()
            if token != "module":
                raise CheckError(f"{path}: expected a module, found '{token}'")
            module = Module(take())
            modules[module.name] = module
            if peek() == "(":
                take("(")
                while peek() != ")":
                    port = take()
                    if port != ",":
                        module.ports.append(port.lstrip("\\"))
                take(")")
            take(";")
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    bits = range_spec() if peek() == "[" else None
                    while True:
                        name = take().lstrip("\\")
                        if bits is not None:
                            module.ranges[name] = bits
                        if token != "wire":
                            module.direction[name] = token
                            module.width[name] = bits
                        if take() == ";":
                            break
                elif token == "assign":
                    left = module.expand(net_reference())
                    take("=")
                    right = module.expand(net_reference())
                    take(";")
                    if len(left) != len(right):
                        raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                    module.aliases.extend(zip(left, right))
                else:
                    cell = token.lstrip("\\")
                    name = take().lstrip("\\")
                    take("(")
                    pins = {}
                    while peek() != ")":
                        if take() == ",":
                            continue
                        pin = take().lstrip("\\")
                        take("(")
                        pins[pin] = module.expand(net_reference()) if peek() != ")" else []
                        take(")")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
    return modules


def port_bits(module, port):
    bits = module.width.get(port)
    if bits is None:
        return [port]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Design:
    """Net loads of every module, with assign aliases merged."""

    def __init__(self, modules, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.outputs = {}
        self.loads = {}
        self.root = {}
        self.cells = {}
        for module in modules.values():
            parent = {}

            def find(net):
                while parent.get(net, net) != net:
                    net = parent[net]
                return net

            for left, right in module.aliases:
                parent[find(left)] = find(right)
            root = {net: find(net) for net in parent}
            loads = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    sub = modules.get(cell)
                    if sub is not None:
                        if pin not in sub.direction:
                            raise CheckError(f"{module.name}/{name}: {cell} has no port {pin}")
                        if sub.direction[pin] != "input":
                            continue
                        pin_bits = port_bits(sub, pin)
                        if len(pin_bits) != len(bits):
                            raise CheckError(f"{module.name}/{name}: {pin} has {len(bits)} nets for {len(pin_bits)} bits")
                        for port_bit, net in zip(pin_bits, bits):
                            loads.setdefault(root.get(net, net), []).append((cell, name, port_bit))
                    elif len(bits) == 1:
                        loads.setdefault(root.get(bits[0], bits[0]), []).append((cell, name, pin))
            self.root[module.name] = root
            self.loads[module.name] = loads
            self.cells[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}
            outputs = {}
            for port in module.ports:
                if module.direction.get(port) == "output":
                    for bit in port_bits(module, port):
                        outputs.setdefault(root.get(bit, bit), []).append(bit)
            self.outputs[module.name] = outputs

    def net(self, module, name):
        return self.root[module].get(name, name)

    def instance(self, module, name):
        if name not in self.cells[module]:
            raise CheckError(f"no instance {name} in {module}")
        return self.cells[module][name]

    # The next chain stops from a net, through buffers, inverters and
    # hierarchy, each with the inversions on its way
    def stops(self, module, net, context, inversions=0, depth=0):
        if depth > 64:
            raise CheckError(f"buffer path too deep at {module}/{net}")
        found = []
        net = self.net(module, net)
        for cell, name, pin in self.loads[module].get(net, []):
            if cell in self.modules:
                found.extend(self.stops(cell, pin, context + [(module, name)], inversions, depth + 1))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", module, name, context, inversions))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                _, pins = self.instance(module, name)
                if pins.get("Y"):
                    inverting = cell.startswith("INV")
                    found.extend(self.stops(module, pins["Y"][0], context, inversions + inverting, depth + 1))
        for port_bit in self.outputs[module].get(net, []):
            if not context:
                if port_bit.startswith("scan_out["):
                    found.append(("port", module, port_bit, context, inversions))
            else:
                parent_module, instance_name = context[-1]
                _, pins = self.instance(parent_module, instance_name)
                port = port_bit.split("[")[0]
                bits = port_bits(self.modules[module], port)
                if port in pins:
                    outer = pins[port][bits.index(port_bit)]
                    found.extend(self.stops(parent_module, outer, context[:-1], inversions, depth + 1))
        return found


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_chains(design):
    top = design.modules[design.top]
    inputs = [bit for bit in port_bits(top, "scan_in")] if "scan_in" in top.direction else []
    if not inputs:
        raise CheckError(f"{design.top} has no scan_in port")
    chains = []
    visited = set()
    for scan_in in inputs:
        index = int(scan_in[len("scan_in["):-1])
        stops = design.stops(design.top, scan_in, [])
        length = 0
        inversions = 0
        path = "scan_in"
        while True:
            if len(stops) != 1:
                names = ", ".join(f"{kind} {name}" for kind, _, name, _, _ in stops) or "none"
                raise CheckError(f"chain {index} broken: {len(stops)} next stops after {path} ({names})")
            kind, module, name, context, on_way = stops[0]
            inversions += on_way
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {name}")
                break
            key = tuple(instance for _, instance in context) + (name,)
            if key in visited:
                raise CheckError(f"chain {index} meets {'/'.join(key)} a second time")
            visited.add(key)
            cell, pins = design.instance(module, name)
            outputs = [pin for pin in ("Q", "QN") if pins.get(pin)]
            if len(outputs) != 1:
                raise CheckError(f"{'/'.join(key)} ({cell}) has no single Q or QN net")
            length += 1
            inversions += outputs[0] == "QN"
            path = "/".join(key)
            stops = design.stops(module, pins[outputs[0]][0], context)
        chains.append({"index": index, "length": length, "parity": inversions % 2, "inversions": inversions})
    chains.sort(key=lambda chain: chain["index"])
    return chains, len(visited)


def count_scan_flops(design, module=None):
    module = module or design.top
    total = 0
    for cell, _, _ in design.modules[module].instances:
        if cell in design.modules:
            total += count_scan_flops(design, cell)
        elif cell.startswith("SDF"):
            total += 1
    return total


# ----------------------------------------------------------------------------
# Shift-mode settings from the SDC
# ----------------------------------------------------------------------------
def shift_settings(block):
    sdc = block_setting(block, "sdc_shift")
    if len(sdc) != 1 or not os.path.isfile(os.path.join(ROOT, sdc[0])):
        raise CheckError(f"no shift-mode SDC for {block}")
    with open(os.path.join(ROOT, sdc[0])) as channel:
        text = channel.read()
    clocks = re.findall(r"^\s*create_clock\b.*?-period\s+(\S+).*?\[get_ports\s+(\w+)\]", text, re.M)
    cases = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, re.M)
    if not clocks:
        raise CheckError(f"{sdc[0]} creates no clock on a port")
    for period, port in clocks:
        if float(period) != SHIFT_PERIOD_PS:
            raise CheckError(f"{sdc[0]}: clock {port} has period {period}, not {SHIFT_PERIOD_PS}")
    return sdc[0], [port for _, port in clocks], {port: int(value) for value, port in cases}


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(path, design, chains, clocks, cases, extra, seed):
    top = design.modules[design.top]
    generator = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    for port in top.ports:
        bits = top.width.get(port)
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        kind = "reg " if top.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append("")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join(f"    .{port} ({port})" for port in top.ports))
    lines.append("  );")
    lines.append("")

    half = SHIFT_PERIOD_PS // 2
    lines.append("  // Shift clocks, in phase as the tester drives them")
    lines.append("  initial begin")
    for port in clocks:
        lines.append(f"    {port} = 1'b0;")
    lines.append(f"    forever begin")
    lines.append(f"      #{half} {' '.join(f'{port} = 1b1;' for port in clocks)}".replace("1b1", "1'b1"))
    lines.append(f"      #{half} {' '.join(f'{port} = 1b0;' for port in clocks)}".replace("1b0", "1'b0"))
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    total_cycles = max(chain["length"] * 2 + extra for chain in chains)
    lines.append("  // Chain patterns, bit c enters at cycle c")
    for chain in chains:
        bits = chain["length"] + extra
        chain["pattern"] = [generator.randint(0, 1) for _ in range(bits)]
        text = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append(f"  localparam [{bits - 1}:0] PATTERN_{chain['index']} = {bits}'b{text};")
    lines.append("")
    lines.append("  integer cycle;")
    lines.append("  integer failures;")
    for chain in chains:
        k = chain["index"]
        lines.append(f"  integer mismatches_{k}, unknown_{k}, first_bad_{k}, early_known_{k};")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    failures = 0;")
    for port in top.ports:
        if top.direction[port] != "input" or port in clocks:
            continue
        if port in cases:
            lines.append(f"    {port} = {cases[port]};")
        elif port != "scan_in":
            lines.append(f"    {port} = 'bx;")
    lines.append("    scan_in = 'bx;")
    for chain in chains:
        k = chain["index"]
        lines.append(f"    mismatches_{k} = 0; unknown_{k} = 0; first_bad_{k} = -1; early_known_{k} = 0;")
    lines.append("")
    lines.append("    // Sample and drive half a period after each rising edge")
    lines.append(f"    for (cycle = 0; cycle < {total_cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for chain in chains:
        k = chain["index"]
        length = chain["length"]
        bits = length + extra
        parity = chain["parity"]
        lines.append(f"      if (cycle >= {length} && cycle < {length + bits}) begin")
        lines.append(f"        if (scan_out[{k}] !== (PATTERN_{k}[cycle - {length}] ^ 1'b{parity})) begin")
        lines.append(f"          mismatches_{k} = mismatches_{k} + 1;")
        lines.append(f"          if (scan_out[{k}] !== 1'b0 && scan_out[{k}] !== 1'b1) unknown_{k} = unknown_{k} + 1;")
        lines.append(f"          if (first_bad_{k} < 0) first_bad_{k} = cycle;")
        lines.append("        end")
        lines.append(f"      end else if (cycle == {length - 1} && (scan_out[{k}] === 1'b0 || scan_out[{k}] === 1'b1)) begin")
        lines.append(f"        early_known_{k} = 1;")
        lines.append("      end")
        lines.append(f"      scan_in[{k}] = cycle < {bits} ? PATTERN_{k}[cycle] : 1'bx;")
    lines.append("    end")
    lines.append("")
    for chain in chains:
        k = chain["index"]
        bits = chain["length"] + extra
        lines.append(f"    if (mismatches_{k} == 0 && early_known_{k} == 0)")
        lines.append(f"      $display(\"PASS  chain {k:2d}  length {chain['length']:5d}  parity {chain['parity']}  {bits} bits out after {chain['length']} cycles\");")
        lines.append("    else begin")
        lines.append(f"      if (early_known_{k})")
        lines.append(f"        $display(\"scan_shift: chain {k} was known one cycle before the pattern arrived, so it is shorter than traced\");")
        lines.append(f"      $display(\"%s  chain {k:2d}  length {chain['length']:5d}  parity {chain['parity']}  %0d of {bits} bits wrong (%0d unknown), first at cycle %0d\",")
        lines.append(f"               mismatches_{k} || early_known_{k} ? \"FAIL\" : \"PASS\", mismatches_{k}, unknown_{k}, first_bad_{k});")
        lines.append("      failures = failures + 1;")
        lines.append("    end")
    lines.append("    if (failures == 0) begin")
    lines.append("      $display(\"scan_shift: PASS\");")
    lines.append("      $finish;")
    lines.append("    end else begin")
    lines.append("      $display(\"scan_shift: FAIL, %0d chains\", failures);")
    lines.append("      $fatal(1);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one block")
    parser.add_argument("block")
    parser.add_argument("--odb", help="database, by default the block's routed or else its placed one")
    parser.add_argument("--netlist", help="Verilog netlist to use in place of the database's")
    parser.add_argument("--hard-netlist", action="append", default=[], metavar="FILE",
                        help="netlist of a hardened block, in place of its routed database's")
    parser.add_argument("--out", help="work folder, by default build/checks/scan_shift/BLOCK")
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    block = arguments.block
    work = os.path.abspath(arguments.out or os.path.join(ROOT, "build/checks/scan_shift", block))
    os.makedirs(work, exist_ok=True)
    os.chdir(ROOT)

    netlists = []
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no netlist {arguments.netlist}")
        netlists.append(os.path.abspath(arguments.netlist))
        print(f"scan_shift: netlist {arguments.netlist}")
    else:
        odb = arguments.odb
        if odb is None:
            routed = f"build/{block}/6_final.odb"
            odb = routed if os.path.isfile(routed) else f"build/{block}/3_place.odb"
        print(f"scan_shift: netlist of {odb}")
        netlists.append(os.path.join(work, f"{block}.v"))
        write_netlist(odb, netlists[-1], work)

    hard_blocks = block_setting(block, "hard_blocks")
    if arguments.hard_netlist:
        netlists.extend(os.path.abspath(path) for path in arguments.hard_netlist)
    else:
        for hard in hard_blocks:
            odb = f"build/{hard}/6_final.odb"
            print(f"scan_shift: {hard} from {odb}")
            netlists.append(os.path.join(work, f"{hard}.v"))
            write_netlist(odb, netlists[-1], work)

    # The ECO's level keeps the top's module name
    names = block_setting(block, "design_name")
    if len(names) != 1:
        raise CheckError(f"flow/{block}/setup.tcl gives no design_name")
    design = Design(parse_netlist(netlists), names[0])
    for hard in hard_blocks:
        if hard not in design.modules:
            raise CheckError(f"no netlist of the hardened block {hard}")
    chains, on_chains = trace_chains(design)
    flops = count_scan_flops(design)
    lengths = ", ".join(f"{chain['index']}:{chain['length']}" for chain in chains)
    print(f"scan_shift: {len(chains)} chains (port:flops) {lengths}")
    print(f"scan_shift: {on_chains} of {flops} scan flops on the chains")

    sdc, clocks, cases = shift_settings(block)
    print(f"scan_shift: {sdc}: clocks {' '.join(clocks)}, "
          + ", ".join(f"{port} = {value}" for port, value in sorted(cases.items())))
    if "clk" not in clocks:
        raise CheckError("the shift SDC has no clock on port clk, which the testbench samples on")

    testbench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(testbench, design, chains, clocks, cases, arguments.extra, arguments.seed)
    models = os.path.join(work, "cells.v")
    try:
        write_cell_models(models)
    except (OSError, ValueError) as error:
        raise CheckError(str(error))
    macros = os.path.join(ROOT, "scripts/four_state_macros.v")

    simulation = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", testbench, macros, models] + netlists,
        compile_log)

    # Icarus before version 13 leaves the delayed copies of the kit models'
    # timing checks undriven, so every flop would read unknown
    with open(compile_log) as channel:
        if "will not be driven" in channel.read():
            raise CheckError(f"this Icarus leaves the cell models' delayed signals undriven, log {compile_log}")
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["vvp", "-n", simulation], stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as channel:
        text = channel.read()
    results = [line for line in text.splitlines() if re.match(r"(PASS|FAIL)  chain", line)]
    print("\n".join(results))
    if status != 0 or len(results) != len(chains) or "scan_shift: PASS" not in text:
        raise CheckError(f"simulation did not pass (exit {status}), log {log_path}")
    if on_chains != flops:
        raise CheckError(f"{flops - on_chains} scan flops are on no chain")
    print(f"scan_shift: PASS, {block}, {len(chains)} chains")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
