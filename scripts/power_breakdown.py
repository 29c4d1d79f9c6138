#!/usr/bin/env python3

import argparse
import bisect
import json
import os
import re
import sys


TOLERANCE = 0.001
QUIET_TOGGLE = 0.02                 # Q transitions per clk cycle
CORE_CLOCK = "clk"

# UNITS AND REGISTER GROUPS
# Flop and macro names without the synthesis suffix, first match wins.
BANK = r"gen_bank\[(\d+)\]\.u_bank\."
RULES = [
    (BANK + r"u_sram\.u_macro$", "gen_bank[{0}]", "macro"),
    (BANK + r"memory_address\[", "gen_bank[{0}]", "address"),
    (BANK + r"memory_data\[", "gen_bank[{0}]", "write data"),
    (BANK + r"read_data\[", "gen_bank[{0}]", "read data"),
    (BANK + r"memory_(select|write)$", "gen_bank[{0}]", "select and write flags"),
    (BANK + r"memory_read$", "gen_bank[{0}]", "read flag"),
    (r"u_forward\.(input|product)_slice\[", "u_forward", "input and product slices"),
    (r"u_forward\.multiplier_slice\[", "u_forward", "multiplier slice"),
    (r"u_forward\.(input|product)_(window|first)$", "u_forward", "window and first flags"),
    (r"u_forward\.gen_mode\[\d+\]\.twiddle_", "u_forward", "twiddle words"),
    (r"u_forward\.gen_mode\[\d+\]\.product_", "u_forward", "product words"),
    (r"u_forward\.(gen_mode\[\d+\]\.)?accumulator_", "u_forward", "accumulators"),
    (r"u_forward\.(gen_mode\[\d+\]\.)?amplitude_", "u_forward", "amplitude registers"),
    (r"u_mac\.(operand_valid|product_valid|filtered_load\[)", "u_mac", "valid and load flags"),
    (r"u_mac\.operand_", "u_mac", "operand registers"),
    (r"u_mac\.product_", "u_mac", "product registers"),
    (r"u_mac\.accumulator_", "u_mac", "accumulators"),
    (r"u_mac\.(gen_mode\[\d+\]\.)?partial_", "u_mac", "partial sums"),
    (r"u_inverse\.(gen_mode\[\d+\]\.)?amplitude_", "u_inverse", "amplitude registers"),
    (r"u_inverse\.gen_mode\[\d+\]\.twiddle_", "u_inverse", "twiddle words"),
    (r"u_inverse\.gen_mode\[\d+\]\.product_", "u_inverse", "product words"),
    (r"u_inverse\.tree_(left|right|sum)\[", "u_inverse", "adder tree"),
    (r"u_inverse\.kick_gain\[", "u_inverse", "kick gain"),
    (r"u_inverse\.kick_(data\[|valid$|blocked$)", "u_inverse", "kick registers"),
    (r"u_inverse\.(twiddle_index\[|(twiddle|product|tree|sum)_valid$)", "u_inverse", "slice count and valid flags"),
    (r"u_coeffs\.(gen_entry\[\d+\]\.entry|shadow_gain)\[", "u_coeffs", "shadow set"),
    (r"u_coeffs\.active_(used|gain)\[", "u_coeffs", "active set"),
    (r"u_coeffs\.shadow_block\[", "u_coeffs", "shadow mask words"),
    (r"u_coeffs\.active_block\[", "u_coeffs", "active mask words"),
    (r"u_regport\.u_\w+_sync\.", "resets and synchronizers", "handshake synchronizers"),
    (r"u_(core|port)_reset(_copy)?\.", "resets and synchronizers", "reset synchronizers"),
    (r"u_sequencer\.phase_copy\[", "u_sequencer", "PHASE copy"),
    (r"u_sequencer\.", "u_sequencer", "sequencer"),
    (r"u_regport\.phase\[", "u_regport", "PHASE register"),
    (r"u_regport\.core_read_data\[", "u_regport", "port read word"),
    (r"u_regport\.", "u_regport", "register port"),
]
RULES = [(re.compile(pattern), unit, group) for pattern, unit, group in RULES]
RESET_LOGIC = ("resets and synchronizers", "reset buffers and logic")
OUTPUTS = ("top", "output logic")
UNREACHED = ("top", "logic that reaches no register")
UNIT_ORDER = ["u_forward", "u_mac", "u_inverse", "u_sequencer", "u_regport", "u_coeffs",
              "gen_bank", "resets and synchronizers", "top", "clock network", "other cells"]
GROUP_ORDER = [group for _, _, group in RULES] + [RESET_LOGIC[1], OUTPUTS[1], UNREACHED[1]]

# CELL KINDS
# Names that the layout flow gives to the cells that it adds.
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|input|output)\d")
SCAN_NAMES = re.compile(r"^scan_(en_tree_|en_port|mode_port|in_port|out_gate_)")
KIND_ORDER = ["flops", "macros", "logic", "repair buffers", "hold buffers", "clock buffers",
              "clock gates", "scan trees", "reset trees", "tie cells", "spares", "antenna and fill"]
OTHER_KINDS = ["hold buffers", "scan trees", "reset trees", "tie cells", "spares", "antenna and fill"]


class InputError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}")


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text[:40]}")


# LIBERTY
# Only what the breakdown needs: pin directions, clock and reset pins, the
# kind of each cell, and the scalar clock-pin energies of the macro.

HEADER = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')
SCALAR = re.compile(r'^\s*values\s*\(\s*"?\s*([-+0-9.eE]+)\s*"?\s*\)\s*;\s*$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        comment = False
        with open_input(path, "Liberty") as handle:
            for line_number, line in enumerate(handle, 1):
                where = f"{path}:{line_number}"
                if comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line = line.split("/*", 1)[0]
                    comment = True
                text = re.sub(r'"[^"]*"', '""', line)
                if "{" in text:
                    match = HEADER.match(line)
                    if not match:
                        raise InputError(f"{where}: cannot parse Liberty group: {line.strip()[:80]}")
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append([kind, name, {}])
                    if kind == "cell":
                        cells[name] = {"pins": {}, "clocks": set(), "resets": set(), "functions": {},
                                       "kind": "logic", "energies": []}
                    continue
                if "}" in text:
                    if text.strip() != "}" or not stack:
                        raise InputError(f"{where}: cannot parse Liberty line: {line.strip()[:80]}")
                    close_group(stack, cells)
                    stack.pop()
                    continue
                match = ATTRIBUTE.match(line)
                if match and stack:
                    stack[-1][2][match.group(1)] = match.group(2)
                    continue
                match = SCALAR.match(line)
                if match and stack:
                    stack[-1][2]["values"] = match.group(1)
        if stack:
            raise InputError(f"{path}: {len(stack)} Liberty groups left open at the end")
    if not cells:
        raise InputError("no cell in the Liberty files " + ", ".join(paths))
    return cells


def close_group(stack, cells):
    kind, name, attributes = stack[-1]
    cell_group = next((group for group in stack if group[0] == "cell"), None)
    if cell_group is None:
        return
    cell = cells[cell_group[1]]
    pin_group = next((group for group in reversed(stack[:-1]) if group[0] in ("pin", "bus")), None)
    if kind in ("pin", "bus"):
        direction = attributes.get("direction")
        if direction:
            cell["pins"][name] = direction
        elif name not in cell["pins"] and kind == "bus":
            cell["pins"][name] = None
        if attributes.get("clock") == "true":
            cell["clocks"].add(name)
        if "function" in attributes:
            cell["functions"][name] = attributes["function"]
    elif kind in ("ff", "latch"):
        if cell["kind"] == "logic":
            cell["kind"] = "flop"
        for key in ("clear", "preset"):
            cell["resets"].update(re.findall(r"[A-Za-z_]\w*", attributes.get(key, "")))
    elif kind == "memory":
        cell["kind"] = "macro"
    elif kind == "cell":
        if "clock_gating_integrated_cell" in attributes:
            cell["kind"] = "gate"
        for pin in list(cell["pins"]):
            if cell["pins"][pin] is None:
                raise InputError(f"bus {pin} of {name} has no direction")
    elif kind == "rise_power" and pin_group is not None:
        internal = stack[-2]
        if internal[0] == "internal_power" and "values" in attributes:
            internal[2]["rise_energy"] = float(attributes["values"])
    elif kind == "internal_power" and pin_group is not None and "rise_energy" in attributes:
        cell["energies"].append((pin_group[1], attributes.get("when", ""), attributes["rise_energy"]))


def bus_base(pin):
    return pin.split("[", 1)[0]


def pin_direction(cell, pin, where):
    pins = cell["pins"]
    if pin in pins:
        return pins[pin]
    if bus_base(pin) in pins:
        return pins[bus_base(pin)]
    raise InputError(f"{where}: the Liberty cell has no pin {pin}")


# NETLIST
# The flat routed netlist as the layout tool writes it: ports, wires and one
# instance statement for each cell, with named connections.

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\[\d+:\d+\])|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([(){},;.])|(\S+)")


def netlist_tokens(path):
    with open_input(path, "netlist") as handle:
        for line_number, line in enumerate(handle, 1):
            if "/*" in line:
                raise InputError(f"{path}:{line_number}: block comments are not read")
            line = line.split("//", 1)[0]
            for match in NETLIST_TOKEN.finditer(line):
                escaped, name, bits, constant, mark, other = match.groups()
                if other is not None:
                    raise InputError(f"{path}:{line_number}: cannot parse {other[:40]}")
                if escaped is not None:
                    yield line_number, "name", escaped
                elif name is not None:
                    yield line_number, "name", name
                elif bits is not None:
                    yield line_number, "range", bits
                elif constant is not None:
                    yield line_number, "constant", constant
                else:
                    yield line_number, "mark", mark


def read_netlist(path):
    tokens = netlist_tokens(path)
    line = 0

    def take(kind=None, value=None):
        nonlocal line
        try:
            line, found_kind, found = next(tokens)
        except StopIteration:
            raise InputError(f"{path}: ends inside a statement")
        if (kind and found_kind != kind) or (value and found != value):
            raise InputError(f"{path}:{line}: expected {value or kind}, found {found[:40]}")
        return found_kind, found

    take("name", "module")
    take("name")
    take("mark", "(")
    while take("name") and take("mark")[1] == ",":
        pass
    take("mark", ";")

    ports = {}
    instances = {}
    while True:
        _, word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            kind, item = take()
            bits = None
            if kind == "range":
                high, low = (int(value) for value in item[1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                kind, item = take("name")
            while True:
                if word != "wire":
                    for bit in ([f"{item}[{index}]" for index in bits] if bits else [item]):
                        ports[bit] = word
                _, mark = take("mark")
                if mark == ";":
                    break
                if mark != ",":
                    raise InputError(f"{path}:{line}: expected , or ; in a declaration")
                _, item = take("name")
            continue
        if word == "assign":
            raise InputError(f"{path}:{line}: assign statements are not read")
        cell = word
        _, name = take("name")
        if name in instances:
            raise InputError(f"{path}:{line}: instance {name} twice")
        take("mark", "(")
        connections = []
        _, mark = take("mark")
        while mark != ")":
            if mark != ".":
                raise InputError(f"{path}:{line}: expected a named connection in {name}")
            _, pin = take("name")
            take("mark", "(")
            kind, item = take()
            if kind == "mark" and item == "{":
                nets = []
                while True:
                    kind, item = take()
                    if kind not in ("name", "constant"):
                        raise InputError(f"{path}:{line}: cannot parse {item} in {name}.{pin}")
                    nets.append(item if kind == "name" else None)
                    _, mark = take("mark")
                    if mark == "}":
                        break
                    if mark != ",":
                        raise InputError(f"{path}:{line}: expected , or }} in {name}.{pin}")
                take("mark", ")")
                for index, net in enumerate(nets):
                    connections.append((f"{pin}[{len(nets) - 1 - index}]", net))
            elif kind == "mark" and item == ")":
                pass
            elif kind in ("name", "constant"):
                connections.append((pin, item if kind == "name" else None))
                take("mark", ")")
            else:
                raise InputError(f"{path}:{line}: cannot parse {item} in {name}.{pin}")
            _, mark = take("mark")
            if mark == ",":
                _, mark = take("mark")
                if mark == ")":
                    raise InputError(f"{path}:{line}: stray comma in {name}")
        take("mark", ";")
        instances[name] = (cell, connections)
    for line, _, found in tokens:
        raise InputError(f"{path}:{line}: text after endmodule: {found[:40]}")
    if not instances:
        raise InputError(f"{path}: no instance")
    return ports, instances


# POWER AND ACTIVITY

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    table = {}
    with open_input(path, "instance power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: expected the columns {' '.join(COLUMNS)}")
        for line_number, line in enumerate(handle, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise InputError(f"{where}: cannot parse: {line.strip()[:80]}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise InputError(f"{where}: total is not internal + switching + leakage")
            if name in table:
                raise InputError(f"{where}: {name} twice")
            table[name] = (cell, internal, switching, leakage)
    if not table:
        raise InputError(f"{path}: no instance")
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Rate in transitions a second and duty of each pin (inst.PIN) and port."""
    activity = {}
    depth = 0
    with open_input(path, "activity file") as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (number(match.group(2), where), number(match.group(3), where))
            elif line.startswith("foreach ") and line.endswith("{"):
                # The annotation loop that sign-off appends, not data
                depth = 1
            elif line.strip():
                raise InputError(f"{where}: cannot parse: {line[:80]}")
    if depth:
        raise InputError(f"{path}: ends inside a block")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# The simulator's SAIF of an estimate: one net a line with its time high
# (T1) and toggle count (TC), below the design's scope.
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)$")
SAIF_HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b")
SAIF_NET = re.compile(r"^\((\S+)\s+(.*)\)$")
SAIF_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_saif(path, scope):
    """Toggle count and time high of each net of the scope, and the window in seconds."""
    nets = {}
    path_names = []
    timescale = duration = None
    with open_input(path, "activity file") as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            line = line.strip()
            if not line:
                continue
            if line in ("(SAIFILE", "(NET"):
                path_names.append(line[1:])
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", line)
            if match:
                path_names.append(re.sub(r"\\(.)", r"\1", match.group(1)))
                continue
            if line == ")":
                if not path_names:
                    raise InputError(f"{where}: unbalanced )")
                path_names.pop()
                continue
            if SAIF_HEADER.match(line):
                continue
            match = SAIF_TIMESCALE.match(line)
            if match:
                timescale = number(match.group(1), where) * SAIF_UNITS[match.group(2)]
                continue
            match = re.match(r"^\(DURATION\s+([0-9.]+)\)$", line)
            if match:
                duration = number(match.group(1), where)
                continue
            match = SAIF_NET.match(line)
            high = re.search(r"\(T1\s+([0-9]+)\)", line)
            count = re.search(r"\(TC\s+([0-9]+)\)", line)
            if path_names and path_names[-1] == "NET" and match and high and count:
                scope_path = "/".join(path_names[1:-1])
                if scope_path == scope or scope_path.startswith(scope + "/"):
                    inner = scope_path[len(scope) + 1:]
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[f"{inner}/{name}" if inner else name] = (int(count.group(1)), int(high.group(1)))
                continue
            raise InputError(f"{where}: cannot parse: {line[:80]}")
    if path_names:
        raise InputError(f"{path}: ends inside {path_names[-1]}")
    if not timescale or not duration:
        raise InputError(f"{path}: no time scale or duration")
    if not nets:
        raise InputError(f"{path}: no net of {scope}")
    return nets, duration, duration * timescale


def pin_activity(nets, duration, window_s, ports, instances):
    """Rate in transitions a second and duty of each pin and port, from its net."""
    activity = {}
    missing = []
    connections = [(port, port) for port in ports]
    connections += [(f"{name}.{pin}", net) for name, (_, pins) in instances.items() for pin, net in pins if net]
    for pin, net in connections:
        if net not in nets:
            missing.append(net)
            continue
        count, high = nets[net]
        activity[pin] = (count / window_s, high / duration)
    if missing:
        raise InputError(f"{len(set(missing))} nets of the netlist have no activity, first {missing[0]}")
    return activity


def read_report(path):
    with open_input(path, "sign-off report") as handle:
        try:
            figures = json.load(handle)["figures"]
            return {key: float(figures[key]) for key in
                    ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no power figures ({error})")


def read_estimate(path):
    with open_input(path, "estimate report") as handle:
        try:
            total = json.load(handle)["Total"]
            return {key: 1e3 * float(total[field]) for key, field in
                    (("power_mw", "total"), ("internal_power_mw", "internal"),
                     ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"))}
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no total power ({error})")


def read_periods(path):
    with open_input(path, "design file") as handle:
        try:
            return {clock["port"]: float(clock["period_ns"]) for clock in json.load(handle)["clocks"]}
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no clock periods ({error})")


# CONNECTIVITY

class Design:
    def __init__(self, liberty, ports, instances):
        self.liberty = liberty
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell_name, connections) in instances.items():
            cell = liberty.get(cell_name)
            if cell is None:
                raise InputError(f"instance {name}: no Liberty cell {cell_name}")
            outputs = []
            for pin, net in connections:
                if net is None:
                    continue
                direction = pin_direction(cell, pin, f"{name} ({cell_name})")
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                    outputs.append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.outputs[name] = outputs

    def cell(self, name):
        return self.liberty[self.instances[name][0]]

    def is_buffer(self, name):
        cell = self.cell(name)
        if cell["kind"] != "logic":
            return False
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        functions = [re.sub(r"[ ()]", "", function) for function in cell["functions"].values()]
        return len(inputs) == 1 and len(functions) == 1 and functions[0] in (inputs[0], f"!{inputs[0]}")


def trace_clocks(design, clocks):
    """Follow each clock port through buffers and gates to the clock pins."""
    parent = {}           # clock buffer, gate or sink -> driver instance or port
    domain = {}
    gate_above = {}
    sinks = {}            # flop or macro -> clock net
    stray = []
    pending = [(port, port, None) for port in clocks]
    while pending:
        net, clock, gate = pending.pop()
        source = design.driver[net][0]
        for name, pin in design.loads.get(net, []):
            if name == "port":
                stray.append((net, name))
                continue
            cell = design.cell(name)
            if pin in cell["clocks"] and cell["kind"] in ("flop", "macro"):
                sinks[name] = net
                parent[name] = source
                domain[name] = clock
                gate_above[name] = gate
            elif pin in cell["clocks"] and cell["kind"] == "gate":
                parent[name] = source
                domain[name] = clock
                gate_above[name] = gate
                pending.extend((output, clock, name) for output in design.outputs[name])
            elif design.is_buffer(name):
                parent[name] = source
                domain[name] = clock
                gate_above[name] = gate
                pending.extend((output, clock, gate) for output in design.outputs[name])
            else:
                stray.append((net, f"{name}.{pin}"))
    return parent, domain, gate_above, sinks, stray


# ASSIGNMENT

def group_of(name):
    base = name.split("$", 1)[0]
    for pattern, unit, group in RULES:
        match = pattern.match(base)
        if match:
            return unit.format(*match.groups()), group
    return None


def kind_of(design, name, cell_name, clock_cells):
    if name not in design.instances:
        return "antenna and fill"
    cell = design.cell(name)
    if "antenna" in cell_name:
        return "antenna and fill"
    if cell["kind"] == "macro":
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if cell["kind"] == "flop":
        return "flops"
    if cell["kind"] == "gate":
        return "clock gates"
    if name in clock_cells:
        return "clock buffers"
    if not any(direction == "input" for direction in cell["pins"].values()):
        return "tie cells"
    if name.startswith("hold") or "dlygate" in cell_name:
        return "hold buffers"
    if SCAN_NAMES.match(name):
        return "scan trees"
    if name.startswith("reset_tree_"):
        return "reset trees"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    return "logic"


def reach_endpoints(design, endpoint_bits, combinational):
    """Bit mask of the endpoints that each net reaches through logic alone."""
    reach = {}
    active = set()
    for start in design.driver:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach and not expanded:
                continue
            if expanded:
                mask = 0
                for name, pin in design.loads.get(net, []):
                    mask |= endpoint_bits.get((name, pin), 0)
                    if name in combinational:
                        for output in design.outputs[name]:
                            mask |= reach[output]
                reach[net] = mask
                active.discard(net)
                continue
            if net in active:
                raise InputError(f"combinational loop through net {net}")
            active.add(net)
            stack.append((net, True))
            for name, _ in design.loads.get(net, []):
                if name in combinational:
                    for output in design.outputs[name]:
                        if output in active:
                            raise InputError(f"combinational loop through net {output}")
                        if output not in reach:
                            stack.append((output, False))
    return reach


def main():
    parser = argparse.ArgumentParser(description="Sums sign-off's or an estimate's instance power by unit, register group, clock network and cell kind.")
    inputs = parser.add_mutually_exclusive_group(required=True)
    inputs.add_argument("--run", help="folder of a sign-off power run")
    inputs.add_argument("--estimate", help="folder of a power estimate at placement")
    inputs.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="two breakdown tables to set side by side")
    parser.add_argument("--scope", default="ibfb_tb/dut", help="the design's scope in an estimate's SAIF")
    parser.add_argument("--netlist")
    parser.add_argument("--design", help="design file with the clock periods")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, help="output prefix")
    parser.add_argument("--cells", help="also write each instance's kind, unit and group to this file")
    args = parser.parse_args()
    if not args.compare and not (args.netlist and args.design and args.liberty):
        parser.error("a breakdown needs --netlist, --design and --liberty")
    try:
        return compare(args) if args.compare else breakdown(args)
    except InputError as error:
        say(f"FAIL {error}")
        return 1


def breakdown(args):
    for path in (args.netlist, args.design, *args.liberty):
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")
    periods = read_periods(args.design)
    if CORE_CLOCK not in periods:
        raise InputError(f"{args.design}: no period for {CORE_CLOCK}")
    ports, instances = read_netlist(args.netlist)
    if args.run:
        reference = "sign-off"
        report = read_report(os.path.join(args.run, "report.json"))
        power = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    else:
        reference = "the estimate"
        report = read_estimate(os.path.join(args.estimate, "power.json"))
        power = read_instances(os.path.join(args.estimate, "instances.tsv"))
        nets, duration, window_s = read_saif(os.path.join(args.estimate, "simulation", "activity.saif"), args.scope)
        activity = pin_activity(nets, duration, window_s, ports, instances)
    liberty = read_liberty(args.liberty)

    # Every placed cell has its power, and only fill has no connection.
    missing = [name for name in instances if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    for name, (cell_name, *_) in power.items():
        if name in instances:
            if instances[name][0] != cell_name:
                raise InputError(f"{name} is {instances[name][0]} in the netlist and {cell_name} in the power table")
        elif cell_name not in liberty or liberty[cell_name]["pins"]:
            raise InputError(f"{name} ({cell_name}) has power but is not in the netlist")

    # CLOCK PERIODS
    # The workload must run at the design's periods.
    rates = {}
    for clock, period in periods.items():
        if clock not in activity:
            raise InputError(f"no activity for the clock port {clock}")
        rates[clock] = activity[clock][0]
        seen = 2e9 / rates[clock]
        if abs(seen - period) > TOLERANCE * period:
            raise InputError(f"{clock} runs at {seen:.4f} ns in the workload, the design has {period} ns")
    cycle_s = periods[CORE_CLOCK] * 1e-9

    design = Design(liberty, ports, instances)
    parent, domain, gate_above, sinks, stray = trace_clocks(design, list(periods))
    clock_cells = {name for name in parent if name not in sinks}

    # KINDS AND REGISTER GROUPS
    kinds = {name: kind_of(design, name, cell_name, clock_cells) for name, (cell_name, *_) in power.items()}
    row = {}
    for name, kind in kinds.items():
        if kind in ("flops", "macros"):
            row[name] = group_of(name)
            if row[name] is None:
                raise InputError(f"no register group for {name}")
        elif kind in OTHER_KINDS:
            row[name] = ("other cells", kind)
    for name in instances:
        if design.cell(name)["kind"] in ("flop", "macro") and name not in sinks and kinds[name] != "spares":
            raise InputError(f"{name} gets no clock from a clock port")

    # Each gate is named by the register groups below it.
    below = {}
    for name in sinks:
        if name in row and gate_above[name]:
            below.setdefault(gate_above[name], {}).setdefault(row[name], 0)
            below[gate_above[name]][row[name]] += 1
    gate_group = {}
    gate_label = {}
    for gate in (name for name in clock_cells if kinds[name] == "clock gates"):
        counts = below.get(gate)
        if not counts:
            raise InputError(f"clock gate {gate} clocks no register")
        ranked = sorted(counts, key=lambda key: (-counts[key], order_key(key)))
        gate_group[gate] = ranked[0]
        gate_label[gate] = f"{ranked[0][0]} " + ", ".join(key[1] for key in sorted(ranked, key=order_key))

    # Leaves drive clock pins of registers and macros, a trunk buffer drives
    # other clock cells alone.
    leaf_units = {}
    for name, source in parent.items():
        if name in sinks and source in clock_cells and name in row:
            leaf_units.setdefault(source, {}).setdefault(row[name][0], 0)
            leaf_units[source][row[name][0]] += 1
    for name in clock_cells:
        if kinds[name] == "clock gates":
            row[name] = ("clock network", f"gates: {gate_label[name]}")
        elif gate_above[name]:
            row[name] = ("clock network", f"tree below the gates: {gate_label[gate_above[name]]}")
        elif domain[name] != CORE_CLOCK:
            row[name] = ("clock network", f"{domain[name]} tree")
        elif name in leaf_units:
            counts = leaf_units[name]
            unit = min(counts, key=lambda key: (-counts[key], order_key((key, ""))))
            row[name] = ("clock network", f"{CORE_CLOCK} leaves: {unit_family(unit)}")
        else:
            row[name] = ("clock network", f"{CORE_CLOCK} root and trunk")

    # ENDPOINTS
    # A flop's data and scan pins, a macro's inputs and a gate's enable count
    # for their group, an output port for the top. Reset pins count only
    # for logic that reaches nothing else.
    endpoints = []
    for name in instances:
        cell = design.cell(name)
        if kinds[name] == "spares":
            continue
        for pin, net in instances[name][1]:
            if net is None or pin in cell["clocks"] or pin_direction(cell, pin, name) == "output":
                continue
            if cell["kind"] in ("flop", "macro"):
                key = RESET_LOGIC if pin in cell["resets"] else row[name]
            elif cell["kind"] == "gate":
                key = gate_group[name]
            else:
                continue
            endpoints.append((order_key(key), key, (name, pin)))
    for port, direction in ports.items():
        if direction == "output":
            endpoints.append((order_key(OUTPUTS), OUTPUTS, ("port", port)))
    endpoints.sort(key=lambda item: item[0])
    endpoint_bits = {}
    spans = []
    for index, (_, key, pin) in enumerate(endpoints):
        endpoint_bits[pin] = 1 << index
        if spans and spans[-1][0] == key:
            spans[-1][2] = index + 1
        else:
            spans.append([key, index, index + 1])
    span_of_bit = {}
    for key, start, end in spans:
        span_of_bit[start] = (key, start, end)

    combinational = {name for name in instances if design.cell(name)["kind"] == "logic" and name not in clock_cells}
    reach = reach_endpoints(design, endpoint_bits, combinational)

    # Logic and repair buffers go to the group with most endpoints in their
    # fan-out, ties to the group listed first.
    starts = sorted(span_of_bit)
    shared = [0, 0.0]
    for name, kind in kinds.items():
        if kind not in ("logic", "repair buffers"):
            continue
        mask = 0
        for output in design.outputs[name]:
            mask |= reach[output]
        counts = {}
        while mask:
            bit = (mask & -mask).bit_length() - 1
            start = starts[bisect.bisect_right(starts, bit) - 1]
            key, start, end = span_of_bit[start]
            part = (mask >> start) & ((1 << (end - start)) - 1)
            counts[key] = part.bit_count()
            mask &= ~(((1 << (end - start)) - 1) << start)
        primary = {key: count for key, count in counts.items() if key != RESET_LOGIC}
        if primary:
            row[name] = min(primary, key=lambda key: (-primary[key], order_key(key)))
            if len(primary) > 1:
                shared[0] += 1
                shared[1] += sum(power[name][1:])
        elif counts:
            row[name] = RESET_LOGIC
        else:
            row[name] = UNREACHED

    # SUMS
    rows = {}
    tree_share = tree_shares(design, parent, sinks, clock_cells, power)
    for name, key in row.items():
        entry = rows.setdefault(key, new_entry())
        add(entry, power[name], kinds[name])
        if kinds[name] == "flops":
            gate = gate_above[name]
            duty = activity_of(activity, f"{gate}.{gate_pin(design, gate)}")[0] / rates[domain[name]] if gate else 1.0
            toggle = activity_of(activity, f"{name}.Q")[0] * cycle_s
            entry["flops"] += 1
            entry["gated" if gate else "ungated"] += 1
            entry["duty"].append(duty)
            entry["toggle"].append(toggle)
        if name in sinks:
            entry["tree"] += tree_share[name]
        if kinds[name] == "clock gates":
            entry["gate_duty"].append(activity_of(activity, f"{name}.{gate_pin(design, name)}")[0] / rates[domain[name]])

    units = {}
    for key, entry in rows.items():
        merge(units.setdefault((key[0], ""), new_entry()), entry)
    by_kind = {}
    for name, kind in kinds.items():
        entry = by_kind.setdefault((kind, ""), new_entry())
        add(entry, power[name], kind)
        if kind == "flops":
            entry["flops"] += 1

    sections = [("unit", sorted(units.items(), key=lambda item: order_key(item[0]))),
                ("group", sorted(rows.items(), key=lambda item: order_key(item[0]))),
                ("kind", sorted(by_kind.items(), key=lambda item: KIND_ORDER.index(item[0][0])))]
    for section, items in sections:
        total = sum(entry["total"] for _, entry in items) * 1e3
        if abs(total - report["power_mw"]) > TOLERANCE * report["power_mw"]:
            raise InputError(f"the {section} rows add up to {total:.4f} mW, {reference} has {report['power_mw']:.4f} mW")
    total = sum(entry["total"] for entry in units.values()) * 1e3
    say(f"{args.label}: {total:.3f} mW in {len(power)} instances, {reference} {report['power_mw']:.3f} mW")
    for key, name in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")):
        say(f"{args.label}: {key} {sum(entry[key] for entry in units.values()) * 1e3:.3f} mW, {reference} {report[name]:.3f} mW")

    write_tsv(args.out + ".tsv", sections)
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("instance\tkind\tunit\tgroup\ttotal_mw\n")
            for name, key in sorted(row.items()):
                handle.write(f"{name}\t{kinds[name]}\t{key[0]}\t{key[1]}\t{sum(power[name][1:]) * 1e3:.6f}\n")
    write_rst(args.out + ".rst", args.label, sections)
    figures(args.label, design, activity, parent, kinds, sinks, gate_above, tree_share, power, stray, shared, leaf_units, cycle_s)
    say(f"{args.label}: wrote {args.out}.tsv and {args.out}.rst")
    return 0


def unit_family(unit):
    return "banks" if unit.startswith("gen_bank[") else unit


def order_key(key):
    unit, group = key
    family = unit_family(unit)
    if family == "banks":
        family = "gen_bank"
    unit_rank = UNIT_ORDER.index(family) if family in UNIT_ORDER else len(UNIT_ORDER)
    group_rank = GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER)
    return (unit_rank, unit, group_rank, group)


def gate_pin(design, gate):
    cell = design.cell(gate)
    return next(pin for pin, direction in cell["pins"].items() if direction == "output")


def activity_of(activity, pin):
    if pin not in activity:
        raise InputError(f"no activity for {pin}")
    return activity[pin]


def tree_shares(design, parent, sinks, clock_cells, power):
    """Clock network power shared out over the clock pins below each cell."""
    count = {}
    for name in sinks:
        node = parent[name]
        while node in clock_cells:
            count[node] = count.get(node, 0) + 1
            node = parent[node]
    share = {}
    for name in sinks:
        total = 0.0
        node = parent[name]
        while node in clock_cells:
            total += sum(power[node][1:]) / count[node]
            node = parent[node]
        share[name] = total
    return share


def new_entry():
    return {"cells": 0, "flops": 0, "ungated": 0, "gated": 0, "internal": 0.0, "switching": 0.0,
            "leakage": 0.0, "total": 0.0, "flop": 0.0, "repair": 0.0, "tree": 0.0, "toggle": [], "duty": [], "gate_duty": []}


def add(entry, values, kind):
    _, internal, switching, leakage = values
    entry["cells"] += 1
    entry["internal"] += internal
    entry["switching"] += switching
    entry["leakage"] += leakage
    entry["total"] += internal + switching + leakage
    if kind == "repair buffers":
        entry["repair"] += internal + switching + leakage
    if kind == "flops":
        entry["flop"] += internal + switching + leakage


def merge(target, entry):
    for key, value in entry.items():
        if key != "gate_duty":
            target[key] = target[key] + value


def mean(values):
    return sum(values) / len(values) if values else None


# COMPARISON
# Each fix of the power-recovery level by the register groups that it gates,
# summed over the banks. A group missing from a breakdown counts as zero.
FIXES = [
    ("bank address words", [("banks", "address")]),
    ("bank write-data words", [("banks", "write data")]),
    ("bank read-data words", [("banks", "read data"), ("banks", "read flag")]),
    ("forward twiddle words", [("u_forward", "twiddle words")]),
    ("forward product words", [("u_forward", "product words"), ("u_forward", "multiplier slice")]),
    ("active mask words", [("u_coeffs", "active mask words")]),
    ("PHASE register", [("u_regport", "PHASE register")]),
    ("port read word", [("u_regport", "port read word")]),
    ("PHASE copy", [("u_sequencer", "PHASE copy")]),
    ("kick gain", [("u_inverse", "kick gain")]),
]
CLOCK_PARTS = [("root and trunk", r"clk root and trunk$"), ("free-clock leaves", r"clk leaves: "),
               ("gates", r"gates: "), ("trees below the gates", r"tree below the gates: "), ("reg_clk tree", r"reg_clk tree$")]
COMPARE_HEADINGS = ["section", "row", "before_mw", "after_mw", "difference_mw", "before_tree_mw", "after_tree_mw",
                    "saving_mw", "gates_mw", "flops"]


def read_breakdown(path):
    units, groups = {}, {}
    with open_input(path, "breakdown table") as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADINGS:
            raise InputError(f"{path}:1: expected the columns {' '.join(HEADINGS)}")
        for line_number, line in enumerate(handle, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADINGS) or not line.endswith("\n"):
                raise InputError(f"{where}: cannot parse: {line.strip()[:80]}")
            row = dict(zip(HEADINGS, fields))
            values = {key: number(row[key], where) for key in ("total_mw", "tree_mw", "flops")}
            if row["section"] == "unit":
                family = unit_family(row["unit"])
                entry = units.setdefault(family, {"total_mw": 0.0})
                entry["total_mw"] += values["total_mw"]
            elif row["section"] == "group":
                key = (unit_family(row["unit"]), row["row"])
                entry = groups.setdefault(key, {"total_mw": 0.0, "tree_mw": 0.0, "flops": 0.0})
                for name, value in values.items():
                    entry[name] += value
    if not units or not groups:
        raise InputError(f"{path}: no unit or group rows")
    unit_total = sum(entry["total_mw"] for entry in units.values())
    group_total = sum(entry["total_mw"] for entry in groups.values())
    if abs(unit_total - group_total) > TOLERANCE * unit_total:
        raise InputError(f"{path}: the units add up to {unit_total:.4f} mW and the groups to {group_total:.4f} mW")
    return units, groups, unit_total


def gate_groups(label):
    """Unit family and register groups named by a gate row, or None."""
    text = re.sub(r"^gates: ", "", label)
    for unit in sorted(UNIT_ORDER, key=len, reverse=True):
        pattern = r"gen_bank\[\d+\] " if unit == "gen_bank" else re.escape(unit) + " "
        match = re.match(pattern, text)
        if match:
            return unit_family(match.group(0).strip()), text[match.end():].split(", ")
    return None


def compare(args):
    before_units, before, before_total = read_breakdown(args.compare[0])
    after_units, after, after_total = read_breakdown(args.compare[1])
    rows = []

    def row(section, name, old, new, old_tree="", new_tree="", saving="", gates="", flops=""):
        rows.append([section, name, f"{old:.4f}", f"{new:.4f}", f"{new - old:.4f}"] +
                    [value if isinstance(value, str) else f"{value:.4f}" for value in (old_tree, new_tree, saving, gates)] +
                    [flops if isinstance(flops, str) else f"{flops:.0f}"])

    for unit in sorted(set(before_units) | set(after_units), key=lambda unit: order_key((unit, ""))):
        row("unit", unit, before_units.get(unit, {}).get("total_mw", 0.0), after_units.get(unit, {}).get("total_mw", 0.0))

    # Fix rows carry their groups' tree share, gates included, so they add
    # up only without it.
    zero = {"total_mw": 0.0, "tree_mw": 0.0, "flops": 0.0}
    fix_groups = [0.0, 0.0]
    for fix, keys in FIXES:
        old = sum(before.get(key, zero)["total_mw"] for key in keys)
        new = sum(after.get(key, zero)["total_mw"] for key in keys)
        old_tree = sum(before.get(key, zero)["tree_mw"] for key in keys)
        new_tree = sum(after.get(key, zero)["tree_mw"] for key in keys)
        flops = sum(after.get(key, zero)["flops"] for key in keys)
        gates = 0.0
        for (unit, label), entry in after.items():
            named = gate_groups(label) if unit == "clock network" and label.startswith("gates: ") else None
            if named and all((named[0], group) in keys for group in named[1]):
                gates += entry["total_mw"]
        fix_groups[0] += old
        fix_groups[1] += new
        row("fix", fix, old, new, old_tree, new_tree, (old + old_tree) - (new + new_tree), gates, flops)

    parts = {}
    for groups, index in ((before, 0), (after, 1)):
        for (unit, label), entry in groups.items():
            if unit != "clock network":
                continue
            part = next((name for name, pattern in CLOCK_PARTS if re.match(pattern, label)), None)
            if part is None:
                raise InputError(f"clock network row {label} is of no known part")
            parts.setdefault(part, [0.0, 0.0])[index] += entry["total_mw"]
    for part, _ in CLOCK_PARTS:
        old, new = parts.get(part, [0.0, 0.0])
        row("clock", part, old, new)

    clock = [sum(values[index] for values in parts.values()) for index in (0, 1)]
    rest = [total - groups - network for total, groups, network in
            zip((before_total, after_total), fix_groups, clock)]
    row("sum", "groups of the fixes", *fix_groups)
    row("sum", "clock network", *clock)
    row("sum", "other groups", *rest)
    row("sum", "total", before_total, after_total)

    with open(args.out + ".tsv", "w") as handle:
        handle.write("\t".join(COMPARE_HEADINGS) + "\n")
        for values in rows:
            handle.write("\t".join(values) + "\n")
    for values in rows:
        fields = dict(zip(COMPARE_HEADINGS, values))
        text = f"{fields['section']} {fields['row']}: {fields['before_mw']} -> {fields['after_mw']} mW"
        if fields["section"] == "fix":
            text += (f", tree {fields['before_tree_mw']} -> {fields['after_tree_mw']} mW,"
                     f" saving {fields['saving_mw']} mW, gates {fields['gates_mw']} mW, {fields['flops']} flops")
        say(f"{args.label}: {text}")
    say(f"{args.label}: wrote {args.out}.tsv")
    return 0


# OUTPUT

HEADINGS = ["section", "unit", "row", "cells", "flops", "ungated", "gated", "internal_mw", "switching_mw",
            "leakage_mw", "total_mw", "flop_mw", "repair_mw", "tree_mw", "toggle_per_cycle", "clock_duty"]


def fields(key, entry):
    toggle = mean(entry["toggle"])
    duty = mean(entry["duty"] or entry["gate_duty"])
    return [key[0], key[1], entry["cells"], entry["flops"], entry["ungated"], entry["gated"],
            f"{entry['internal'] * 1e3:.4f}", f"{entry['switching'] * 1e3:.4f}", f"{entry['leakage'] * 1e3:.4f}",
            f"{entry['total'] * 1e3:.4f}", f"{entry['flop'] * 1e3:.4f}", f"{entry['repair'] * 1e3:.4f}", f"{entry['tree'] * 1e3:.4f}",
            "" if toggle is None else f"{toggle:.4f}", "" if duty is None else f"{duty:.4f}"]


def write_tsv(path, sections):
    with open(path, "w") as handle:
        handle.write("\t".join(HEADINGS) + "\n")
        for section, items in sections:
            for key, entry in items:
                handle.write("\t".join(str(value) for value in [section] + fields(key, entry)) + "\n")


def write_rst(path, label, sections):
    titles = {"unit": "by unit", "group": "by register group", "kind": "by cell kind"}
    lines = []
    for section, items in sections:
        lines += [f".. list-table:: {label}, {titles[section]} (mW)", "   :header-rows: 1", ""]
        header = ["Unit" if section == "unit" else "Kind" if section == "kind" else "Unit and group",
                  "Cells", "Flops free / gated", "Total", "Internal", "Switching", "Flop cells", "Repair buffers",
                  "Clock tree share", "Q toggles a cycle", "Clock duty"]
        table = [header]
        for key, entry in items:
            toggle, duty = mean(entry["toggle"]), mean(entry["duty"] or entry["gate_duty"])
            name = key[0] if not key[1] else f"{key[0]}: {key[1]}"
            table.append([name, f"{entry['cells']:,}",
                          f"{entry['ungated']} / {entry['gated']}" if entry["flops"] else "",
                          f"{entry['total'] * 1e3:.3f}", f"{entry['internal'] * 1e3:.3f}",
                          f"{entry['switching'] * 1e3:.3f}",
                          f"{entry['flop'] * 1e3:.3f}" if entry["flop"] else "",
                          f"{entry['repair'] * 1e3:.3f}" if entry["repair"] else "",
                          f"{entry['tree'] * 1e3:.3f}" if entry["tree"] else "",
                          "" if toggle is None else f"{toggle:.3f}", "" if duty is None else f"{duty:.3f}"])
        for cells in table:
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def figures(label, design, activity, parent, kinds, sinks, gate_above, tree_share, power, stray, shared, leaf_units, cycle_s):
    def show(text):
        say(f"{label}: {text}")

    show(f"logic and repair buffers reaching more than one group: {shared[0]} cells, {shared[1] * 1e3:.3f} mW")
    mixed = [name for name in leaf_units
             if any(load in parent and load not in sinks for output in design.outputs[name]
                    for load, _ in design.loads.get(output, []))]
    show(f"clock leaves that also drive other clock cells: {len(mixed)}")
    if stray:
        show(f"clock nets with other loads: {len(stray)}, first {stray[0][1]} on {stray[0][0]}")

    # Flops by clock, with their tree share
    for gated in (False, True):
        flops = [name for name in sinks if kinds[name] == "flops" and bool(gate_above[name]) == gated]
        if not flops:
            continue
        quiet = [name for name in flops if activity_of(activity, f"{name}.Q")[0] * cycle_s < QUIET_TOGGLE]
        cell = mean([sum(power[name][1:]) for name in flops]) * 1e6
        tree = mean([tree_share[name] for name in flops]) * 1e6
        quiet_cell = mean([sum(power[name][1:]) for name in quiet]) * 1e6 if quiet else 0.0
        quiet_tree = mean([tree_share[name] for name in quiet]) * 1e6 if quiet else 0.0
        show(f"{'gated' if gated else 'free-clock'} flops: {len(flops)}, cell {cell:.2f} uW + tree {tree:.2f} uW each; "
             f"{len(quiet)} with Q below {QUIET_TOGGLE} a cycle: cell {quiet_cell:.2f} uW + tree {quiet_tree:.2f} uW each")

    # Macro clock energy by the state of its enables, with the enables taken
    # as independent, as the power engine takes them.
    for name in sorted(name for name, kind in kinds.items() if kind == "macros"):
        cell = design.cell(name)
        parts = []
        for pin, when, energy in cell["energies"]:
            if pin not in cell["clocks"] or energy == 0.0:
                continue
            probability = 1.0
            for term in when.replace(" ", "").strip("()").split("&"):
                inverted = term.startswith("!")
                term = term.lstrip("!")
                if not re.fullmatch(r"[A-Za-z_]\w*", term):
                    raise InputError(f"{design.instances[name][0]}: cannot read the condition {when}")
                duty = activity_of(activity, f"{name}.{term}")[1]
                probability *= (1.0 - duty) if inverted else duty
            rises = activity_of(activity, f"{name}.{pin}")[0] / 2
            if rises * probability == 0.0:
                continue
            parts.append(f"{when.replace(' ', '')} {energy * 1e-12 * rises * probability * 1e3:.4f}")
        show(f"{name} {sum(power[name][1:]) * 1e3:.4f} mW, clock pin by state (mW): " + ", ".join(parts))


if __name__ == "__main__":
    sys.exit(main())
