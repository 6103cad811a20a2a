#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of a routed netlist
# ============================================================================
"""Finds what a new synthesis changes in a routed netlist and writes the edits.

Both netlists are simulated on the same random values of their registers,
macro outputs and input ports. Every register input, clock gate enable,
macro input and output port of the new netlist is compared with its match
in the routed one. A changed or new input is driven from the routed net
that already carries its function where one exists, and otherwise from
copies of the new netlist's cells, found backwards until such nets are
reached. The edits are written as a Tcl list for the ECO stage, and the
patched routed netlist is simulated again to confirm that every input then
matches.
"""

import argparse
import gzip
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

sys.setrecursionlimit(100000)

WORDS = 1024
SMALL_BITS = 7

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        chunks = re.split(r"\n\s*cell\s*\(\s*", text)
        for chunk in chunks[1:]:
            name = re.match(r"\"?(\w+)", chunk).group(1)
            kind = "comb"
            if re.search(r"\n\s*ff\s*\(", chunk):
                kind = "ff"
            elif "clock_gating_integrated_cell" in chunk:
                kind = "icg"
            elif re.search(r"\n\s*latch\s*\(", chunk):
                kind = "latch"
            pins = {}
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", chunk)]
            for index, (offset, pin) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(chunk)
                pin_body = chunk[offset:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = (kind, pins)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression, text, "eval")

# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|\[|\]|:|\{|\}|\(|\)|,|\.|;|=")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = self.tokens
        position = 0
        statement = []
        statements = []
        for token in tokens:
            if token == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "wire", "inout"):
                rest = statement[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    bits = self.expand_name(name) if msb is not None else [name]
                    if head == "input":
                        self.inputs.extend(bits)
                    elif head == "output":
                        self.outputs.extend(bits)
                continue
            if head == "assign":
                equal = statement.index("=")
                left = self.expression(statement[1:equal])
                right = self.expression(statement[equal + 1:])
                self.assigns.extend(zip(left, right))
                continue
            master = head
            instance = name_of(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        token = statement[end]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    bits = self.expression(statement[index + 3:end])
                    pins[pin] = bits
                    index = end + 1
                else:
                    index += 1
            self.instances[instance] = (master, pins)
            self.order.append(instance)

    def expand_name(self, name):
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = value[0]
                digits = value[1:]
                number = int(digits, 2 if base == "b" else 16)
                bits.extend("1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(int(size))))
                index += 1
                continue
            name = name_of(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in self.widths:
                bits.extend(self.expand_name(name))
            else:
                bits.append(name)
            index += 1
        return bits

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

ALIASES = {}


def leaf_value(key, generator_seed):
    """The same random word block for a key in every netlist"""
    key = ALIASES.get(key, key)
    seed = zlib.crc32(f"{generator_seed}:{key}".encode())
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2 ** 64, size=(3, WORDS), dtype=np.uint64)
    value = words[0].copy()
    quarter = WORDS // 4
    # A quarter each of sparse and dense values, and a quarter in which every
    # bus takes small values, so that decodes of a few address or index bits
    # against a constant come true often enough to be seen
    value[quarter:quarter * 2] = words[0][quarter:quarter * 2] & words[1][quarter:quarter * 2] & words[2][quarter:quarter * 2]
    value[quarter * 2:quarter * 3] = words[0][quarter * 2:quarter * 3] | words[1][quarter * 2:quarter * 3] | words[2][quarter * 2:quarter * 3]
    bit = re.search(r"\[(\d+)\][^\[]*$", key)
    if bit and int(bit.group(1)) >= SMALL_BITS:
        value[quarter * 3:] = 0
    return value


def base_gate_name(instance):
    return re.sub(r"_clone\d+$", "", instance)


class Design:
    """A netlist with cell functions, its leaves and its checked inputs"""

    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in netlist.order:
            master, pins = netlist.instances[instance]
            kind, lib_pins = library.get(master, ("macro", {}))
            for pin, bits in pins.items():
                direction = lib_pins.get(pin, ("", None))[0] if kind != "macro" else None
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 and kind != "macro" else f"{pin}[{len(bits) - 1 - offset}]"
                    if kind == "macro":
                        direction = "macro"
                    if direction == "output":
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, key))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def targets(self):
        """Checked inputs: key to the net that feeds it"""
        result = {}
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            kind, lib_pins = self.library.get(master, ("macro", {}))
            if kind == "ff":
                result[f"reg:{instance}"] = pins["D"][0]
            elif kind == "icg":
                result[f"icg:{instance}"] = pins["ENA"][0]
            elif kind == "macro":
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        if bit in self.driver and self.driver[bit][0] == instance:
                            continue
                        result[f"pin:{instance}/{pin}[{len(bits) - 1 - offset}]"] = bit
        for port in self.netlist.outputs:
            result[f"port:{port}"] = port
        return result

    def clock_root(self, instance):
        """The clock gate or port behind a register's clock pin"""
        net = self.netlist.instances[instance][1]["CLK"][0]
        while True:
            source = self.driver.get(net)
            if source is None:
                return f"port:{net}"
            driver, pin = source
            if driver == "assign":
                net = pin
                continue
            master, pins = self.netlist.instances[driver]
            kind, lib_pins = self.library.get(master, ("macro", {}))
            if kind == "icg":
                return f"icg:{base_gate_name(driver)}"
            if kind != "comb":
                return f"{kind}:{driver}"
            net = [bits[0] for name, bits in pins.items() if lib_pins.get(name, ("", None))[0] == "input" and bits][0]

    def simulate(self, seed, extra_leaves=None):
        library = self.library
        values = {}
        ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        values["1'b1"] = ones
        values["1'b0"] = zeros
        for port in self.netlist.inputs:
            values[port] = zeros if port in self.constants else leaf_value(f"port:{port}", seed)
        self.leaf_of = {}
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            kind, lib_pins = library.get(master, ("macro", {}))
            if kind == "ff":
                state = leaf_value(f"reg:{instance}", seed)
                for pin, bits in pins.items():
                    direction, function = lib_pins.get(pin, ("", None))
                    if direction == "output" and bits and function:
                        values[bits[0]] = ~state if "IQN" in function or function.strip().startswith("!") else state
            elif kind in ("icg", "latch"):
                for pin, bits in pins.items():
                    if lib_pins.get(pin, ("", None))[0] == "output" and bits:
                        values[bits[0]] = leaf_value(f"clock:{base_gate_name(instance)}", seed)
            elif kind == "macro":
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        if bit in self.driver and self.driver[bit][0] == instance:
                            values[bit] = leaf_value(f"pin:{instance}/{pin}[{len(bits) - 1 - offset}]", seed)
        if extra_leaves:
            for net, key in extra_leaves.items():
                values[net] = leaf_value(key, seed)
        compiled = {}
        environment = {"ONES": ones, "ZEROS": zeros}

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = zeros
                    stack.pop()
                    continue
                instance, pin = source
                if instance == "assign":
                    if pin in values:
                        values[current] = values[pin]
                        stack.pop()
                    else:
                        stack.append(pin)
                    continue
                master, pins = self.netlist.instances[instance]
                kind, lib_pins = library[master]
                missing = [bits[0] for name, bits in pins.items()
                           if lib_pins.get(name, ("", None))[0] == "input" and bits and bits[0] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                function = lib_pins[pin][1]
                if function not in compiled:
                    compiled[function] = compile_function(function)
                scope = dict(environment)
                for name, bits in pins.items():
                    if lib_pins.get(name, ("", None))[0] == "input" and bits:
                        scope[name] = values[bits[0]]
                values[current] = np.asarray(eval(compiled[function], {}, scope), dtype=np.uint64)
                stack.pop()
            return values[net]

        self.values = values
        self.evaluate = evaluate
        return evaluate

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def signature(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--clock", nargs="*", default=[], help="clock ports")
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--or-gate", required=True, help="two-input OR, pins A B Y")
    parser.add_argument("--and-gate", required=True, help="two-input AND, pins A B Y")
    parser.add_argument("--and-or-gate", required=True, help="AND of two joined by OR to a third, pins A1 A2 B Y")
    parser.add_argument("--mux-gate", required=True, help="AND-OR of two pairs, pins A1 A2 B1 B2 Y")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that only the routed netlist drives")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    start = Design(Netlist(arguments.start), library, set(arguments.constant))
    new = Design(Netlist(arguments.new), library, set(arguments.constant))
    lines = []

    # Registers and gates of each netlist, matched by name; gate copies of
    # the routed netlist by the name of the gate they were copied from
    def own(targets):
        return {key: net for key, net in targets.items()
                if not any(re.fullmatch(pattern.replace("[", "\\[").replace("]", "\\]").replace("*", ".*"), key[5:])
                           for pattern in arguments.inserted if key.startswith("port:"))}

    start_targets = own(start.targets())
    new_targets = own(new.targets())
    start_by_key = defaultdict(list)
    for key, net in start_targets.items():
        match_key = key
        if key.startswith("icg:"):
            match_key = "icg:" + base_gate_name(key[4:])
        start_by_key[match_key].append((key, net))

    # Simulation of both. Synthesis merges registers of equal input, and the
    # name that survives can differ between the two, so a register found in
    # one netlist only takes the name of its twin in the other.
    evaluate_start = start.simulate(arguments.seed)
    evaluate_new = new.simulate(arguments.seed)
    start_only = [key for key in start_targets if key.startswith("reg:") and key not in new_targets]
    new_only = {key for key in new_targets if key.startswith("reg:") and key not in start_targets}
    by_input = defaultdict(list)
    for key in new_only:
        by_input[(signature(evaluate_new(new_targets[key])), new.clock_root(key[4:]))].append(key)
    for key in start_only:
        twins = by_input.get((signature(evaluate_start(start_targets[key])), start.clock_root(key[4:])), [])
        if len(twins) == 1:
            ALIASES[key] = twins[0]
    if ALIASES:
        lines.append("registers merged under another name: " + ", ".join(f"{a} = {b}" for a, b in sorted(ALIASES.items())))
        evaluate_start = start.simulate(arguments.seed)
        evaluate_new = new.simulate(arguments.seed)
    for start_key, new_key in ALIASES.items():
        start_by_key[new_key] = start_by_key.pop(start_key)
    new_registers = [key[4:] for key in new_targets if key.startswith("reg:") and key not in start_by_key]
    new_gates = [key[4:] for key in new_targets if key.startswith("icg:") and key not in start_by_key]
    lost = [key for key in start_by_key if key not in new_targets]
    if lost:
        lines.append(f"inputs of the routed netlist that the new one lacks: {len(lost)}")
        lines.extend(f"  {key}" for key in sorted(lost)[:50])

    clock_signatures = {signature(evaluate_start(port)) for port in arguments.clock}

    start_index = {}
    for net in list(start.driver) + list(start.netlist.inputs):
        value = evaluate_start(net)
        key = signature(value)
        if key in clock_signatures:
            continue
        best = start_index.get(key)
        # The net nearest the function's own driver serves every load
        if best is None or len(start.loads[net]) > len(start.loads[best]):
            start_index[key] = net

    changed = []
    for key, new_net in sorted(new_targets.items()):
        wanted = signature(evaluate_new(new_net))
        for start_key, start_net in start_by_key.get(key, []):
            if signature(evaluate_start(start_net)) != wanted:
                changed.append((start_key, new_net))
        if key not in start_by_key:
            changed.append((key, new_net))

    # Sources of each needed function
    added = {}
    connections = []
    source_of = {}
    inverted = {}
    for register in new_registers:
        master, pins = new.netlist.instances[register]
        for pin, bits in pins.items():
            if library[master][1].get(pin, ("", None))[0] == "output" and bits:
                source_of[signature(evaluate_new(bits[0]))] = f"eco_q_{len(added)}"
                added[register] = {"master": master, "outputs": {pin: f"eco_q_{len(added)}"}, "inputs": {}, "kind": "register"}
    for gate in new_gates:
        master, pins = new.netlist.instances[gate]
        added[gate] = {"master": master, "outputs": {}, "inputs": {}, "kind": "gate"}

    def source(new_net):
        value = evaluate_new(new_net)
        key = signature(value)
        if key in source_of:
            return source_of[key]
        if key in start_index:
            return start_index[key]
        complement = signature(~value)
        if complement in start_index:
            original = start_index[complement]
            if original not in inverted:
                name = f"eco_inv_{len(inverted)}"
                inverted[original] = name
                added[name] = {"master": arguments.inverter, "outputs": {"Y": f"{name}_net"},
                               "inputs": {"A": original}, "kind": "logic"}
            source_of[key] = f"{inverted[original]}_net"
            return source_of[key]
        if not np.any(value):
            name = "eco_tie_low"
            if name not in added:
                added[name] = {"master": arguments.tie_low, "outputs": {"L": "eco_tie_low_net"},
                               "inputs": {}, "kind": "logic"}
            return "eco_tie_low_net"
        instance, pin = new.driver[new_net]
        if instance == "assign":
            return source(pin)
        master, pins = new.netlist.instances[instance]
        kind, lib_pins = library[master]
        if kind != "comb":
            raise SystemExit(f"eco_patch: {new_net} comes from {kind} {instance}, which the routed netlist lacks")
        # Buffers carry their input's function
        for input_pin, bits in pins.items():
            if lib_pins.get(input_pin, ("", None))[0] == "input" and bits and signature(evaluate_new(bits[0])) == key:
                return source(bits[0])
        name = "eco_" + re.sub(r"[^\w]", "_", instance).strip("_")
        net = f"{name}_{pin}"
        entry = {"master": master, "outputs": {pin: net}, "inputs": {}, "kind": "logic"}
        for input_pin, bits in pins.items():
            if lib_pins.get(input_pin, ("", None))[0] == "input" and bits:
                entry["inputs"][input_pin] = source(bits[0])
        if key in source_of:
            return source_of[key]
        added[name] = entry
        source_of[key] = net
        return net

    def available(value):
        key = signature(value)
        return key in source_of or key in start_index

    cost_memo = {}

    def copy_cost(new_net):
        """Cells that copying a net's function would add"""
        value = evaluate_new(new_net)
        key = signature(value)
        if key in source_of or key in start_index:
            return 0
        if signature(~value) in start_index or not np.any(value):
            return 1
        if key in cost_memo:
            return cost_memo[key]
        cost_memo[key] = 10 ** 6
        instance, pin = new.driver.get(new_net, (None, None))
        if instance is None:
            return 10 ** 6
        if instance == "assign":
            cost_memo[key] = copy_cost(pin)
            return cost_memo[key]
        master, pins = new.netlist.instances[instance]
        kind, lib_pins = library[master]
        if kind != "comb":
            return 10 ** 6
        inputs = [bits[0] for name, bits in pins.items() if lib_pins.get(name, ("", None))[0] == "input" and bits]
        if any(signature(evaluate_new(net)) == key for net in inputs):
            net = [net for net in inputs if signature(evaluate_new(net)) == key][0]
            cost_memo[key] = copy_cost(net)
            return cost_memo[key]
        cost_memo[key] = 1 + sum(copy_cost(net) for net in inputs)
        return cost_memo[key]

    def cone_nets(new_net, limit=400):
        nets = []
        seen = {new_net}
        front = [new_net]
        while front and len(nets) < limit:
            net = front.pop(0)
            nets.append(net)
            if available(evaluate_new(net)):
                continue
            instance, pin = new.driver.get(net, (None, None))
            if instance is None or instance == "assign":
                continue
            master, pins = new.netlist.instances[instance]
            kind, lib_pins = library[master]
            if kind != "comb":
                continue
            for name, bits in pins.items():
                if lib_pins.get(name, ("", None))[0] == "input" and bits and bits[0] not in seen:
                    seen.add(bits[0])
                    front.append(bits[0])
        return nets

    gate_count = [0]
    resub_log = []

    def gate(master, inputs, output_pin="Y"):
        name = f"eco_gate_{gate_count[0]}"
        gate_count[0] += 1
        net = f"{name}_net"
        added[name] = {"master": master, "outputs": {output_pin: net}, "inputs": inputs, "kind": "logic"}
        return net

    def resubstitute(start_net, new_net):
        """The new function as one gate on the routed net's old function"""
        old = evaluate_start(start_net)
        wanted = evaluate_new(new_net)
        grows = wanted & ~old
        shrinks = old & ~wanted
        candidates = []
        for net in cone_nets(new_net):
            value = evaluate_new(net)
            candidates.append((copy_cost(net), net, value, False))
            candidates.append((copy_cost(net) + 1, net, ~value, True))
        candidates.sort(key=lambda item: item[0])

        def use(candidate):
            cost, net, value, inverted_form = candidate
            driven = source(net)
            if inverted_form:
                return gate(arguments.inverter, {"A": driven})
            return driven

        best = None
        if not np.any(shrinks):
            for candidate in candidates:
                value = candidate[2]
                if not np.any(grows & ~value) and not np.any(value & ~wanted):
                    best = (candidate[0] + 1, "or", candidate)
                    break
        if not np.any(grows):
            for candidate in candidates:
                value = candidate[2]
                if not np.any(wanted & ~value) and not np.any(value & shrinks):
                    if best is None or candidate[0] + 1 < best[0]:
                        best = (candidate[0] + 1, "and", candidate)
                    break
        # An AND of two nets joined to the old function
        if not np.any(shrinks) and np.any(grows):
            covers = [candidate for candidate in candidates if not np.any(grows & ~candidate[2])][:60]
            for first_index, first in enumerate(covers):
                for second in covers[first_index + 1:]:
                    cost = first[0] + second[0] + 1
                    if best is not None and cost >= best[0]:
                        continue
                    if not np.any(first[2] & second[2] & ~wanted):
                        best = (cost, "and-or", first, second)
        changes = grows | shrinks
        for select in candidates:
            if best is not None and select[0] + 1 >= best[0]:
                break
            if np.any(changes & ~select[2]):
                continue
            for data in candidates:
                if select[0] + data[0] + 2 >= (best[0] if best else 10 ** 6):
                    break
                if not np.any((data[2] ^ wanted) & select[2]):
                    best = (select[0] + data[0] + 2, "mux", select, data)
                    break
        if best is None or best[0] >= copy_cost(new_net):
            resub_log.append(f"{start_net}: copy {copy_cost(new_net)}" + (f" (best {best[1]} {best[0]})" if best else ""))
            return None
        resub_log.append(f"{start_net}: {best[1]} {best[0]} (copy {copy_cost(new_net)})")
        if best[1] == "or":
            return gate(arguments.or_gate, {"A": start_net, "B": use(best[2])})
        if best[1] == "and":
            return gate(arguments.and_gate, {"A": start_net, "B": use(best[2])})
        if best[1] == "and-or":
            return gate(arguments.and_or_gate, {"A1": use(best[2]), "A2": use(best[3]), "B": start_net})
        select = use(best[2])
        inverse = gate(arguments.inverter, {"A": select})
        return gate(arguments.mux_gate, {"A1": select, "A2": use(best[3]), "B1": inverse, "B2": start_net})

    applied = []

    def port_buffer(port):
        """The input of the buffer that drives an output port, if it has one"""
        instance, pin = start.driver.get(port, (None, None))
        if instance in (None, "assign"):
            return None
        master, pins = start.netlist.instances[instance]
        kind, lib_pins = library.get(master, ("macro", {}))
        if kind == "comb" and lib_pins.get(pin, ("", None))[1] == "A" and "A" in pins:
            return instance
        return None

    for key, new_net in changed:
        kind, name = key.split(":", 1)
        net = None
        # A port keeps its buffer, whose input takes the new function
        if kind == "port" and port_buffer(name):
            buffer = port_buffer(name)
            key = f"pin:{buffer}/A"
            start_targets[key] = start.netlist.instances[buffer][1]["A"][0]
            kind, name = "pin", f"{buffer}/A"
        start_net = start_targets.get(key)
        if start_net is not None and kind in ("reg", "pin", "port"):
            net = resubstitute(start_net, new_net)
        if net is None:
            net = source(new_net)
        if kind == "reg" and name in added:
            added[name]["inputs"]["D"] = net
        elif kind == "icg" and name in added:
            added[name]["inputs"]["ENA"] = net
        else:
            connections.append((kind, name, net))
        applied.append((f"{kind}:{name}", new_net))

    # Cells of the routed netlist left without a load
    rewired = defaultdict(int)
    for kind, name, net in connections:
        if kind == "reg":
            rewired[start_targets[f"reg:{name}"]] += 1
        elif kind == "icg":
            rewired[start_targets[f"icg:{name}"]] += 1
        elif kind == "pin":
            rewired[start_targets[f"pin:{name}"]] += 1
    used = set()
    for entry in added.values():
        used.update(entry["inputs"].values())
    removed = []
    unloaded = []
    for kind, name, net in connections:
        if kind == "port":
            old = name
            instance, pin = start.driver.get(old, (None, None))
            if instance and instance != "assign":
                removed.append(instance)
    frontier = [net for net, count in rewired.items()
                if count == len(start.loads[net]) and net not in used and net not in start.netlist.outputs]
    while frontier:
        net = frontier.pop()
        instance, pin = start.driver.get(net, (None, None))
        if instance is None or instance == "assign" or instance in removed:
            continue
        master, pins = start.netlist.instances[instance]
        if library.get(master, ("macro",))[0] != "comb":
            continue
        if not master.startswith("TIE"):
            unloaded.append(instance)
            continue
        removed.append(instance)
        for input_pin, bits in pins.items():
            if library[master][1].get(input_pin, ("", None))[0] == "input" and bits:
                rewired[bits[0]] += 1
                if rewired[bits[0]] == len(start.loads[bits[0]]) and bits[0] not in used:
                    frontier.append(bits[0])

    # Check: the patched routed netlist against the new one
    patched = dict(start.values)
    net_value = {}

    def patched_value(net):
        if net in net_value:
            return net_value[net]
        for name, entry in added.items():
            if net in entry["outputs"].values():
                if entry["kind"] == "register":
                    master = entry["master"]
                    pin = [p for p, n in entry["outputs"].items() if n == net][0]
                    return evaluate_new(new.netlist.instances[name][1][pin][0])
                master = entry["master"]
                lib_pins = library[master][1]
                pin = [p for p, n in entry["outputs"].items() if n == net][0]
                scope = {"ONES": np.full(WORDS, np.uint64(2 ** 64 - 1)), "ZEROS": np.zeros(WORDS, dtype=np.uint64)}
                for input_pin, source_net in entry["inputs"].items():
                    scope[input_pin] = patched_value(source_net)
                value = np.asarray(eval(compile_function(lib_pins[pin][1]), {}, scope), dtype=np.uint64)
                net_value[net] = value
                return value
        value = evaluate_start(net)
        net_value[net] = value
        return value

    failures = 0
    for key, new_net in applied:
        kind, name = key.split(":", 1)
        if kind == "reg" and name in added:
            net = added[name]["inputs"]["D"]
        elif kind == "icg" and name in added:
            net = added[name]["inputs"]["ENA"]
        else:
            net = [c[2] for c in connections if c[0] == kind and c[1] == name][0]
        if signature(patched_value(net)) != signature(evaluate_new(new_net)):
            failures += 1
            lines.append(f"mismatch after the patch: {key}")

    # Report
    kinds = defaultdict(int)
    for entry in added.values():
        family = re.sub(r"x\w+_ASAP7_75t_\w+$", "", entry["master"])
        kinds[family] += 1
    lines.insert(0, f"changed inputs {len(changed)}, new registers {len(new_registers)}, new gates {len(new_gates)}")
    lines.insert(1, f"cells added {len(added)}, cells removed {len(removed)}, rewired inputs {len(connections)}")
    lines.insert(2, "added by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    lines.append("removed: " + " ".join(sorted(removed)))
    lines.append("left in place without a load: " + " ".join(sorted(unloaded)))
    lines.append("forms:")
    lines.extend(f"  {line}" for line in resub_log)
    lines.append("changed inputs:")
    lines.extend(f"  {key}" for key, _ in changed)
    lines.append(f"check after the patch: {len(changed) - failures} of {len(changed)} inputs match")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Edits for the ECO stage
    with open(arguments.edits, "w") as handle:
        handle.write("# Written by flow/lib/eco_patch.py\n")
        for name, entry in added.items():
            handle.write(f"add_cell {{{name}}} {entry['master']} {entry['kind']}\n")
        for name, entry in added.items():
            for pin, net in entry["outputs"].items():
                handle.write(f"drive {{{name}}} {pin} {{{net}}}\n")
        for name, entry in added.items():
            for pin, net in entry["inputs"].items():
                handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        for kind, name, net in connections:
            handle.write(f"rewire {kind} {{{name}}} {{{net}}}\n")
        for name in removed:
            handle.write(f"remove {{{name}}}\n")
        for name in new_registers:
            master, pins = new.netlist.instances[name]
            clock = pins["CLK"][0]
            instance, pin = new.driver.get(clock, ("port", clock))
            handle.write(f"clock {{{name}}} {{{instance}}}\n")
        for name in new_gates:
            master, pins = new.netlist.instances[name]
            handle.write(f"clock {{{name}}} {{{new.driver.get(pins['CLK'][0], ('port', pins['CLK'][0]))[0]}}}\n")
    print("\n".join(lines[:3]))
    print(lines[-1] if failures == 0 else f"eco_patch: {failures} inputs still differ")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
