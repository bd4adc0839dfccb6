#!/usr/bin/env python3
"""Functional patch between a routed database's netlist and a new synthesized netlist.

Both netlists come from flow/netlist_dump.tcl. Nets are compared by their logic function over random
values of the registers, macro outputs and input ports, which match by name in both. A new register input
whose function the old netlist lacks is rebuilt from the new netlist's gates, reusing every old net that
already carries a needed function, and yosys then proves each patched input equal to the new netlist's.
The result is a Tcl file of edits for flow/functional_eco.tcl.
"""

import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

WORDS = 64
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
CUBE_SUPPORT = 32
CUBE_LITERALS = 6
DEPTH_ALLOWANCE = 2
CHECK_SETS = 8
SEED = 20261225
PROOF_SECONDS = 1800


# LIBERTY

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n  cell \(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        functions = {}
        inputs = []
        for pin in re.finditer(r'\n    pin \(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin_name)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "output" and function:
                functions[pin_name] = function.group(1)
        cells[name] = {"sequential": sequential, "functions": functions, "inputs": inputs}
    return cells


def compile_function(text):
    """Turns a Liberty function into a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or peek()[0].isalpha())):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "1":
            return "ONES"
        if token == "0":
            return "ZEROS"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return expression


# NETLISTS

def tcl_words(line):
    """Splits a line of Tcl list syntax as written by flow/netlist_dump.tcl."""
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
            continue
        if line[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            words.append(line[position + 1:end - 1])
            position = end
        else:
            end = line.find(" ", position)
            if end == -1:
                end = len(line)
            words.append(line[position:end])
            position = end
    return words


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.places = {}
        for line in open(path) if path else []:
            words = tcl_words(line.rstrip("\n"))
            if not words:
                continue
            if words[0] == "port":
                self.ports[words[1]] = (words[2], words[3])
            elif words[0] == "inst":
                pins = tcl_words(words[3])
                self.insts[words[1]] = (words[2], dict(zip(pins[0::2], pins[1::2])))
                if len(words) > 4:
                    self.places[words[1]] = tuple(float(value) for value in words[4].split())
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()}")


def is_boundary(master, cells):
    return master not in cells or cells[master]["sequential"]


def register_key(name):
    """An instance's name without the cell kind that synthesis appends ($_DFF_P_, $_SDFF_PP0_, ...), which
    follows the RTL's structure rather than the register."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def bus_key(name):
    """Register and pin names grouped into buses: (bus, bit index)."""
    plain = name.replace("\\", "")
    plain = re.sub(r"\$_[A-Z0-9_]+$", "", plain)
    match = re.match(r"^(.*)\[(\d+)\]$", plain)
    if match:
        return match.group(1), int(match.group(2))
    return plain, 0


class Simulation:
    """Values of every net of a netlist over the same random boundary values."""

    def __init__(self, netlist, cells, boundary_values):
        self.netlist = netlist
        self.values = {}
        self.drivers = {}
        self.loads = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        zeros = np.zeros(WORDS, dtype=np.uint64)
        self.boundary_nets = {}
        self.levels = {}

        for port, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                self.values[net] = boundary_values(("port", port))
                self.drivers[net] = ("port", port)
                self.boundary_nets[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))

        gates = []
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            outputs = cell["functions"] if cell and not cell["sequential"] else {}
            for pin, net in pins.items():
                if cell and pin in cell["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
            if is_boundary(master, cells):
                for pin, net in pins.items():
                    if cell is None and not (pin.endswith("DOUT") or "_DOUT[" in pin):
                        self.loads.setdefault(net, []).append((name, pin))
                        continue
                    if cell is not None and pin in cell["inputs"]:
                        continue
                    key = ("output", register_key(name), pin)
                    self.values[net] = boundary_values(key)
                    self.drivers[net] = key
                    self.boundary_nets[net] = key
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
            gates.append(name)

        # Gates in the order of their inputs
        waiting = {}
        ready = []
        pending = {}
        for name in gates:
            master, pins = netlist.insts[name]
            cell = cells[master]
            needed = {pins[pin] for pin in cell["inputs"] if pin in pins and pins[pin] not in self.values}
            pending[name] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(name)
            if not needed:
                ready.append(name)
        functions = {}
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.insts[name]
            cell = cells[master]
            v = {pin: self.values[pins[pin]] if pin in pins else zeros for pin in cell["inputs"]}
            v["ONES"] = ones
            v["ZEROS"] = zeros
            for pin, function in cell["functions"].items():
                if pin not in pins:
                    continue
                if function not in functions:
                    functions[function] = eval("lambda v, ONES, ZEROS: " + compile_function(function))
                net = pins[pin]
                self.values[net] = functions[function](v, ones, zeros)
                step = 0 if BUFFERS.match(master) else 1
                self.levels[net] = step + max([self.levels.get(pins[name], 0) for name in cell["inputs"] if name in pins] or [0])
                for gate in waiting.pop(net, []):
                    pending[gate] -= 1
                    if pending[gate] == 0:
                        ready.append(gate)
        if len(order) != len(gates):
            stuck = [name for name in gates if pending[name] > 0][:5]
            raise ValueError(f"combinational loop or undriven input at {stuck}")
        self.order = order


def boundary_tables(netlists, seed=SEED, uniform=False):
    """One table of boundary values shared by both netlists, keyed by port, register or macro pin."""
    keys = set()
    for netlist, cells in netlists:
        for port, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                keys.add(("port", port))
        for name, (master, pins) in netlist.insts.items():
            if not is_boundary(master, cells):
                continue
            cell = cells.get(master)
            for pin in pins:
                if cell is not None and pin in cell["inputs"]:
                    continue
                if cell is None and not (pin.endswith("DOUT") or "_DOUT[" in pin):
                    continue
                keys.add(("output", register_key(name), pin))

    def bus_of(key):
        if key[0] == "port":
            return bus_key(key[1])
        if key[2] in ("Q", "QN"):
            bus, bit = bus_key(key[1])
            return f"{bus}/Q", bit
        bus, bit = bus_key(key[2])
        return f"{key[1]}/{bus}", bit

    widths = {}
    for key in keys:
        bus, bit = bus_of(key)
        widths[bus] = max(widths.get(bus, 0), bit + 1)
    rng = np.random.default_rng(seed)
    patterns = WORDS * 64

    # In a quarter of the patterns every bus shares one small length and one sign, so that several buses are
    # zero or all ones at once, as in a zero sum.
    shared = rng.integers(0, 4, size=patterns) == 0
    shared_fraction = rng.random(patterns) ** 3
    shared_sign = rng.integers(0, 2, size=patterns, dtype=np.uint8)
    bus_bits = {}
    for bus in sorted(widths):
        width = widths[bus]
        random_bits = rng.integers(0, 2, size=(width, patterns), dtype=np.uint8)
        sign = np.where(shared, shared_sign, rng.integers(0, 2, size=patterns, dtype=np.uint8))
        lead = np.where(shared, np.floor(shared_fraction * (width + 1)).astype(int), rng.integers(0, width + 1, size=patterns))
        kind = np.where(shared, 1, rng.integers(0, 4, size=patterns))
        index = np.arange(width)[:, None]
        structured = np.where(index < lead[None, :], random_bits, sign[None, :])
        bits = np.where((kind[None, :] == 0) | (uniform & ~shared[None, :]), random_bits, structured).astype(np.uint8)
        packed = np.packbits(bits, axis=1, bitorder="little")
        bus_bits[bus] = np.ascontiguousarray(packed).view(np.uint64).reshape(width, WORDS)

    def values(key):
        bus, bit = bus_of(key)
        value = bus_bits[bus][bit]
        if key[0] == "output" and key[2] == "QN":
            return ~value
        return value

    return values


# PATCH



# FORMAL CHECK

def cone_gates(netlist, sim, cells, nets):
    gates = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net in sim.boundary_nets:
            continue
        seen.add(net)
        driver = sim.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} in a changed cone has no driver")
        gates.add(driver[0])
        master, pins = netlist.insts[driver[0]]
        stack.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)
    return sorted(gates)


def write_miter(path, sides, cells, outputs):
    """Both cones in one module: sides are (prefix, netlist, sim, gates), outputs pairs of nets."""
    inputs = {}
    names = {}

    def name_of(prefix, sim, net):
        key = sim.boundary_nets.get(net)
        if key is not None:
            return inputs.setdefault(key, f"b{len(inputs)}")
        return names.setdefault((prefix, net), f"{prefix}{len(names)}")

    lines = []
    for prefix, netlist, sim, gates in sides:
        for gate in gates:
            master, pins = netlist.insts[gate]
            cell = cells[master]
            connections = []
            for pin in cell["inputs"]:
                # An open input reads 0, as in the simulation.
                text = name_of(prefix, sim, pins[pin]) if pin in pins else "1'b0"
                connections.append(f".{pin}({text})")
            for pin in cell["functions"]:
                if pin in pins:
                    connections.append(f".{pin}({name_of(prefix, sim, pins[pin])})")
            lines.append(f"    {master} {prefix}g{len(lines)} ({', '.join(connections)});")
    bits = []
    for (old_prefix, old_sim, old_net), (new_prefix, new_sim, new_net) in outputs:
        bits.append(f"{name_of(old_prefix, old_sim, old_net)} ^ {name_of(new_prefix, new_sim, new_net)}")
    with open(path, "w") as channel:
        ports = sorted(inputs.values(), key=lambda text: int(text[1:]))
        channel.write(f"module eco_check ({', '.join(ports + ['differ'])});\n")
        for port in ports:
            channel.write(f"    input {port};\n")
        channel.write(f"    output [{len(bits) - 1}:0] differ;\n")
        for wire in names.values():
            channel.write(f"    wire {wire};\n")
        channel.write("\n".join(lines) + "\n")
        for index, bit in enumerate(bits):
            channel.write(f"    assign differ[{index}] = {bit};\n")
        channel.write("endmodule\n")


def prove(liberty, patched, patched_sim, new, new_sim, cells, pairs):
    """Indices of the pairs (patched net, new net) that differ for some boundary values. A proof that does not
    end within its time is an error, never a pass."""
    left = list(range(len(pairs)))
    differ = []
    with tempfile.TemporaryDirectory() as folder:
        while left:
            sides = [("p", patched, patched_sim, cone_gates(patched, patched_sim, cells, [pairs[i][0] for i in left])),
                     ("n", new, new_sim, cone_gates(new, new_sim, cells, [pairs[i][1] for i in left]))]
            outputs = [(("p", patched_sim, pairs[i][0]), ("n", new_sim, pairs[i][1])) for i in left]
            miter = os.path.join(folder, "check.v")
            write_miter(miter, sides, cells, outputs)
            script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {miter}; hierarchy -top eco_check; "
                      f"flatten; opt_clean; sat -prove differ 0 -show differ -timeout {PROOF_SECONDS}")
            run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
            log = run.stdout
            if "SAT proof finished - no model found: SUCCESS!" in log:
                break
            row = re.search(r"^\s*\\differ\s+\S+\s+\S+\s+([01]+)\s*$", log, re.M)
            if "SAT proof finished - model found: FAIL!" not in log or row is None or len(row.group(1)) != len(left):
                raise SystemExit(f"eco_patch: the formal check ended without a verdict:\n{log[-2000:]}{run.stderr[-1000:]}")
            bits = row.group(1)[::-1]
            failing = [left[i] for i, bit in enumerate(bits) if bit == "1"]
            if not failing:
                raise SystemExit("eco_patch: the formal check found a difference on no output")
            differ.extend(failing)
            left = [i for i in left if i not in set(failing)]
    return sorted(differ)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reuse", choices=("shallow", "boundary"), default="shallow",
                        help="old nets that the patch may take: any of equal function at most a few gates deeper "
                             "(shallow), or only register, macro and port outputs (boundary)")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    values = boundary_tables([(old, cells), (new, cells)])
    old_sim = Simulation(old, cells, values)
    new_sim = Simulation(new, cells, values)
    report = []

    # Every boundary of the new netlist must exist in the old one: a new register would need scan stitching.
    old_boundary = {key: net for net, key in old_sim.boundary_nets.items()}
    for net, key in new_sim.boundary_nets.items():
        if key not in old_boundary:
            raise SystemExit(f"eco_patch: {key} of the new netlist is not in the database")
    old_names = {register_key(name): name for name, (master, pins) in old.insts.items() if is_boundary(master, cells)}
    for name, (master, pins) in new.insts.items():
        if is_boundary(master, cells) and register_key(name) not in old_names:
            raise SystemExit(f"eco_patch: new register or macro {name}")

    signatures = {}
    for net, value in old_sim.values.items():
        signatures.setdefault(value.tobytes(), []).append(net)

    def old_candidates(net_value):
        found = signatures.get(net_value.tobytes(), [])
        roots = [net for net in found if old_sim.drivers.get(net) and
                 (old_sim.drivers[net][0] in ("port", "output") or
                  not BUFFERS.match(old.insts[old_sim.drivers[net][0]][0]))]
        return sorted(roots or found)

    # Sinks whose function changed
    changed = []
    for name, (master, pins) in sorted(new.insts.items()):
        if not is_boundary(master, cells):
            continue
        old_name = old_names[register_key(name)]
        old_master, old_pins = old.insts[old_name]
        cell = cells.get(master)
        for pin, net in sorted(pins.items()):
            is_input = pin in cell["inputs"] if cell else not (pin.endswith("DOUT") or "_DOUT[" in pin)
            if not is_input or pin == "CLK":
                continue
            if pin not in old_pins:
                raise SystemExit(f"eco_patch: {name}/{pin} is not connected in the database")
            new_value = new_sim.values.get(net)
            old_value = old_sim.values.get(old_pins[pin])
            if new_value is None or old_value is None:
                raise SystemExit(f"eco_patch: {name}/{pin} has no value")
            if not np.array_equal(new_value, old_value):
                changed.append((old_name, pin, net))
    for port, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT" or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        old_net = old.ports[port][1]
        if not np.array_equal(new_sim.values[net], old_sim.values[old_net]):
            raise SystemExit(f"eco_patch: output port {port} changed; the patch covers register inputs only")
    report.append(f"register and macro inputs changed: {len(changed)}")

    def build_patch(exact):
        # Cones of the changed inputs, reusing old nets of equal function
        plain_mapping = {}
        new_cells = []
        inverters = []
        prefix = args.prefix
        numbers = itertools.count()

        # An old net is taken for a new one only if it lies at most a few gates deeper. Inside a cube, the old
        # iteration adders agree with many nets of the shift, and taking them put their carry chains on the new
        # cycle's path.
        def shallow(old_nets, net):
            if args.reuse == "boundary":
                return sorted(old_net for old_net in old_nets if old_net in old_sim.boundary_nets)
            limit = new_sim.levels.get(net, 0) + DEPTH_ALLOWANCE
            return sorted(old_net for old_net in old_nets if old_sim.levels.get(old_net, 0) <= limit)

        # An input that the proof found different is copied with old nets taken at registers, macros and
        # ports only (strict), since an old net inside its cone agreed with the new one on the patterns alone.
        strict_mapping = {}

        def map_net(net, strict=False):
            mapping = strict_mapping if strict else plain_mapping
            if net in mapping:
                return mapping[net]
            key = new_sim.boundary_nets.get(net)
            if key is not None:
                mapping[net] = old_boundary[key]
                return mapping[net]
            value = new_sim.values[net]
            constant = not value.any() or not (~value).any()
            driver = new_sim.drivers[net]
            master, pins = new.insts[driver[0]]
            candidates = [] if strict or (constant and not master.startswith("sg13g2_tie")) else shallow(old_candidates(value), net)
            if candidates:
                mapping[net] = candidates[0]
                return mapping[net]
            inverted = [] if strict or constant else shallow(old_candidates(~value), net)
            if inverted:
                name = f"{prefix}_inv_{len(inverters)}"
                out = f"{name}_net"
                inverters.append((name, inverted[0], out))
                mapping[net] = out
                return out
            name = f"{prefix}_cell_{next(numbers)}"
            out = f"{name}_net"
            mapping[net] = out
            connections = {}
            cell = cells[master]
            for pin, pin_net in sorted(pins.items()):
                if pin in cell["inputs"]:
                    connections[pin] = map_net(pin_net, strict)
                elif pin_net == net:
                    connections[pin] = out
                else:
                    raise SystemExit(f"eco_patch: {driver[0]} drives more than one net")
            new_cells.append((name, master, connections))
            return out

        # A changed input whose new function differs from its old one only inside a cube of a few register,
        # macro or port bits (step = 15, say) keeps its old cone behind a multiplexer on that cube. The new input
        # of the multiplexer is the new cone copied as it is inside the cube only: a net there may be any old net
        # or constant that agrees with it inside the cube. The old cones then stay where they are placed.
        boundary_names = sorted(net for net in new_sim.boundary_nets)
        boundary_table = np.stack([new_sim.values[net] for net in boundary_names])
        constants = {}

        def constant_net(level):
            if level not in constants:
                name = f"{prefix}_tie_{'high' if level else 'low'}"
                out = f"{name}_net"
                master, pin = ("sg13g2_tiehi", "L_HI") if level else ("sg13g2_tielo", "L_LO")
                new_cells.append((name, master, {pin: out}))
                constants[level] = out
            return constants[level]

        # A bit of the register's own bus is never taken as a literal: x[23] looked like one of x[23]'s cube
        # on random patterns, but a carry through x[22:10] changes the old function without it, which the
        # comparison with the RTL found and the patterns did not.
        def cube_of(difference, register):
            if np.unpackbits(difference.view(np.uint8)).sum() < CUBE_SUPPORT:
                return None
            own_bus = bus_key(register_key(register))[0]
            positive = np.flatnonzero(~((~boundary_table & difference).any(axis=1)))
            negative = np.flatnonzero(~((boundary_table & difference).any(axis=1)))
            literals = [(boundary_names[i], False) for i in positive] + [(boundary_names[i], True) for i in negative]
            literals = [(net, inverted) for net, inverted in literals
                        if new_sim.boundary_nets[net][0] == "port" or
                        bus_key(register_key(new_sim.boundary_nets[net][1]))[0] != own_bus]
            if not literals or len(literals) > CUBE_LITERALS:
                return None
            region = ~np.zeros(WORDS, dtype=np.uint64)
            for net, inverted in literals:
                region &= ~new_sim.values[net] if inverted else new_sim.values[net]
            return tuple(sorted(literals)), region

        region_index = {}
        region_mapping = {}

        def map_in_region(net, key, region):
            if (key, net) in region_mapping:
                return region_mapping[(key, net)]
            if net in new_sim.boundary_nets:
                result = old_boundary[new_sim.boundary_nets[net]]
                region_mapping[(key, net)] = result
                return result
            value = new_sim.values[net] & region
            if not value.any() or np.array_equal(value, region):
                result = constant_net(1 if value.any() else 0)
                region_mapping[(key, net)] = result
                return result
            if key not in region_index:
                index = {}
                for old_net, old_value in old_sim.values.items():
                    index.setdefault((old_value & region).tobytes(), []).append(old_net)
                region_index[key] = index
            found = shallow(region_index[key].get(value.tobytes(), []), net)
            if found:
                region_mapping[(key, net)] = found[0]
                return found[0]
            inverted = shallow(region_index[key].get((~new_sim.values[net] & region).tobytes(), []), net)
            if inverted:
                name = f"{prefix}_inv_{len(inverters)}"
                out = f"{name}_net"
                inverters.append((name, inverted[0], out))
                region_mapping[(key, net)] = out
                return out
            driver = new_sim.drivers[net]
            master, pins = new.insts[driver[0]]
            name = f"{prefix}_cell_{next(numbers)}"
            out = f"{name}_net"
            region_mapping[(key, net)] = out
            connections = {}
            for pin, pin_net in sorted(pins.items()):
                if pin in cells[master]["inputs"]:
                    connections[pin] = map_in_region(pin_net, key, region)
                elif pin_net == net:
                    connections[pin] = out
                else:
                    raise SystemExit(f"eco_patch: {driver[0]} drives more than one net")
            new_cells.append((name, master, connections))
            return out

        selects = {}

        def select_net(literals):
            if literals in selects:
                return selects[literals]
            inputs = []
            for net, inverted in literals:
                if inverted:
                    name = f"{prefix}_inv_{len(inverters)}"
                    out = f"{name}_net"
                    inverters.append((name, old_boundary[new_sim.boundary_nets[net]], out))
                    inputs.append(out)
                else:
                    inputs.append(old_boundary[new_sim.boundary_nets[net]])
            while len(inputs) > 1:
                group = inputs[:4]
                name = f"{prefix}_cell_{next(numbers)}"
                out = f"{name}_net"
                master = {2: "sg13g2_and2_1", 3: "sg13g2_and3_1", 4: "sg13g2_and4_1"}[len(group)]
                new_cells.append((name, master, dict(zip("ABCD", group), X=out)))
                inputs = inputs[4:] + [out]
            selects[literals] = inputs[0]
            return inputs[0]

        multiplexers = 0
        reconnections = []
        for name, pin, net in changed:
            old_net = old.insts[name][1][pin]
            cube = None if name in exact else cube_of(new_sim.values[net] ^ old_sim.values[old_net], name)
            if cube is None:
                reconnections.append((name, pin, map_net(net, strict=name in exact)))
                continue
            literals, region = cube
            data = map_in_region(net, literals, region)
            mux = f"{prefix}_mux_{multiplexers}"
            out = f"{mux}_net"
            new_cells.append((mux, "sg13g2_mux2_1", {"A0": old_net, "A1": data, "S": select_net(literals), "X": out}))
            reconnections.append((name, pin, out))
            multiplexers += 1

        # Old cells left without a load
        loads = {net: list(items) for net, items in old_sim.loads.items()}
        for name, pin, _ in reconnections:
            net = old.insts[name][1][pin]
            loads[net] = [item for item in loads[net] if item != (name, pin)]
        for _, old_net, _ in inverters:
            loads.setdefault(old_net, []).append(("new", "A"))
        for _, _, connections in new_cells:
            for pin, net in connections.items():
                loads.setdefault(net, []).append(("new", pin))
        removed = []
        dead = [net for name, pin, _ in reconnections for net in [old.insts[name][1][pin]] if not loads.get(net)]
        dead_cells = set()
        while dead:
            net = dead.pop()
            driver = old_sim.drivers.get(net)
            if driver is None or driver[0] in ("port", "output") or driver[0] in dead_cells:
                continue
            master, pins = old.insts[driver[0]]
            outputs = [pin_net for pin, pin_net in pins.items() if pin in cells[master]["functions"]]
            if any(loads.get(out) for out in outputs):
                continue
            dead_cells.add(driver[0])
            removed.append(driver[0])
            for pin, pin_net in pins.items():
                if pin in cells[master]["inputs"]:
                    loads[pin_net] = [item for item in loads[pin_net] if item != (driver[0], pin)]
                    if not loads[pin_net]:
                        dead.append(pin_net)

        return new_cells, inverters, reconnections, removed, multiplexers

    # The patch is chosen on one set of random patterns and checked on eight other sets, half of them uniform
    # bits, and then by a proof: the old database with the patch applied must give every changed register
    # input the new netlist's function. An input that fails loses its multiplexer and gets its new cone copied
    # gate for gate, and a second failure of the same input stops here. The proof finds failures a few at a
    # time, so four attempts are allowed.
    exact = set()
    for attempt in range(4):
        new_cells, inverters, reconnections, removed, multiplexers = build_patch(exact)
        patched = Netlist(None)
        patched.ports = dict(old.ports)
        patched.insts = {name: (master, dict(pins)) for name, (master, pins) in old.insts.items() if name not in set(removed)}
        for name, master, connections in new_cells:
            patched.insts[name] = (master, dict(connections))
        for name, old_net, out in inverters:
            patched.insts[name] = ("sg13g2_inv_1", {"A": old_net, "Y": out})
        for name, pin, net in reconnections:
            patched.insts[name][1][pin] = net
        failed = set()
        for check in range(CHECK_SETS):
            check_values = boundary_tables([(patched, cells), (new, cells)], seed=SEED + 1 + check, uniform=check % 2 == 0)
            patched_sim = Simulation(patched, cells, check_values)
            check_sim = Simulation(new, cells, check_values)
            failed.update((name, pin) for name, pin, net in changed
                          if not np.array_equal(patched_sim.values[patched.insts[name][1][pin]], check_sim.values[net]))
        failed = sorted(failed)
        report.append(f"check {attempt + 1} on {CHECK_SETS * WORDS * 64} other patterns: {len(failed)} of {len(changed)} inputs differ")
        if not failed:
            # The patterns choose the patch and a proof accepts it.
            pairs = [(patched.insts[name][1][pin], net) for name, pin, net in changed]
            proved_wrong = prove(args.liberty, patched, patched_sim, new, check_sim, cells, pairs)
            failed = sorted((changed[i][0], changed[i][1]) for i in proved_wrong)
            report.append(f"formal check {attempt + 1}: {len(changed) - len(failed)} of {len(changed)} inputs proved equal"
                          + (f", differing: {' '.join(name + '/' + pin for name, pin in failed)}" if failed else ""))
        if not failed:
            break
        if any(name in exact for name, pin in failed):
            raise SystemExit(f"eco_patch: copied cones still differ at {failed[:4]}")
        exact.update(name for name, pin in failed)
    else:
        raise SystemExit("eco_patch: no patch passed its check")
    report.append(f"inputs kept behind a multiplexer: {multiplexers} of {len(changed)}")

    report.append(f"new cells: {len(new_cells)}, new inverters: {len(inverters)}, cells removed: {len(removed)}")
    masters = {}
    for _, master, _ in new_cells:
        masters[master] = masters.get(master, 0) + 1
    report.append("new cells by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    report.append("changed inputs: " + " ".join(f"{name}/{pin}" for name, pin, _ in changed))

    with open(args.tcl, "w") as channel:
        channel.write("# Written by flow/eco_patch.py\n")
        for name, master, connections in new_cells:
            channel.write(f"eco_cell {name} {master}\n")
        for name, _, out in inverters:
            channel.write(f"eco_cell {name} sg13g2_inv_1\n")
        for name, master, connections in new_cells:
            for pin, net in connections.items():
                channel.write(f"eco_connect {name} {pin} {{{net}}}\n")
        for name, old_net, out in inverters:
            channel.write(f"eco_connect {name} A {{{old_net}}}\n")
            channel.write(f"eco_connect {name} Y {{{out}}}\n")
        for name, pin, net in reconnections:
            channel.write(f"eco_reconnect {{{name}}} {pin} {{{net}}}\n")
        for name in removed:
            channel.write(f"eco_remove {{{name}}}\n")
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
