#!/usr/bin/env python3
# Power breakdown table

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("lclk", "fclk", "rclk")
CORNERS = ("TT", "SS", "FF")
LIBERTY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
VT_NAMES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FIXED_MEMORY_MW = {"fakeram_256x64": 2.0, "fakeregfile_64x64": 1.0}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
ADDED_CELL = re.compile(r"^(rebuffer|hold|split|wire|input|output|remap|load_slew|clone|max_cap|max_length|fanout)\d+$")
TRUNK_TAP = re.compile(r"^lclk_[a-z]+_tap$|^lclk_core_root$")
FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
PAGE_GROUPS = 40


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

def read_liberty(path):
    """Cells with pin directions, clock pins, kind and leakage, and the library header."""
    header = {}
    cells = {}
    stack = []
    cell = None
    pin_names = []
    leakage_group = None
    power_group = None
    with open_text(path) as handle:
        in_comment = False
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", " ", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True
            if "{" not in line and "}" not in line and ":" not in line:
                if "capacitive_load_unit" in line:
                    header["capacitive_load_unit"] = line.split("(", 1)[1].rsplit(")", 1)[0]
                if "values" in line and power_group is not None:
                    power_group["values"] += re.findall(r"[-+0-9.eE]+", line.split("(", 1)[-1])
                continue
            opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{\s*\\?\s*$", line)
            if not opened and "{" in line:
                fail(f"{path} line {number}: unparsed line")
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = {"pins": {}, "clock_pins": set(), "functions": {}, "ff": False, "latch": False,
                            "icg": False, "leakage": None, "default_leakage": 0.0, "has_default": False,
                            "clock_energy": {}}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and depth == 3:
                    pin_names = [name]
                elif cell is not None and kind in ("ff", "ff_bank") and depth == 3:
                    cell["ff"] = True
                elif cell is not None and kind in ("latch", "latch_bank") and depth == 3:
                    cell["latch"] = True
                elif cell is not None and kind == "leakage_power" and depth == 3:
                    leakage_group = {"value": None, "when": False}
                elif cell is not None and kind in ("rise_power", "fall_power") and depth == 5 \
                        and stack[2] in ("pin", "bus"):
                    power_group = {"edge": kind, "values": []}
                continue
            closes = line.count("}")
            if closes:
                if "{" in line or len(stack) < closes:
                    fail(f"{path} line {number}: unparsed line")
                for _ in range(closes):
                    kind = stack.pop()
                    depth = len(stack) + 1
                    if kind == "leakage_power" and depth == 3 and leakage_group is not None:
                        if leakage_group["value"] is not None and not leakage_group["when"]:
                            cell["default_leakage"] += leakage_group["value"]
                            cell["has_default"] = True
                        leakage_group = None
                    elif kind in ("rise_power", "fall_power") and power_group is not None:
                        values = [float(value) for value in power_group["values"]]
                        if values and pin_names[0] in cell["clock_pins"]:
                            cell["clock_energy"].setdefault(pin_names[0], {})[kind] = values
                        power_group = None
                    elif kind == "cell" and depth == 2:
                        cell = None
                continue
            if line.rstrip().endswith("\\"):
                continue
            attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$", line)
            if not attribute:
                complex_attribute = re.match(r"\s*(\w+)\s*\((.*)\)\s*;\s*$", line)
                if complex_attribute:
                    if complex_attribute.group(1) == "capacitive_load_unit":
                        header["capacitive_load_unit"] = complex_attribute.group(2)
                    continue
                if line.rstrip().endswith("\\") or line.strip().startswith('"'):
                    continue
                fail(f"{path} line {number}: unparsed line")
            key, value = attribute.group(1), attribute.group(2).strip('"')
            depth = len(stack)
            if depth == 1:
                header[key] = value
            elif cell is None:
                continue
            elif depth == 2:
                if key == "cell_leakage_power":
                    cell["leakage"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["icg"] = True
            elif depth == 3 and stack[2] in ("pin", "bus"):
                if key == "direction":
                    cell["pins"][pin_names[0]] = value
                elif key == "clock" and value == "true":
                    cell["clock_pins"].add(pin_names[0])
                elif key == "function":
                    cell["functions"][pin_names[0]] = value
            elif depth == 3 and leakage_group is not None:
                if key == "value":
                    leakage_group["value"] = float(value)
                elif key == "when":
                    leakage_group["when"] = True
    if stack:
        fail(f"{path}: unbalanced braces at the end of the file")
    for cell in cells.values():
        if cell["leakage"] is None and cell["has_default"]:
            cell["leakage"] = cell["default_leakage"]
    return header, cells


def power_unit_watts(text, what):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*(f|p|n|u|m|)W\s*", text or "")
    if not match:
        fail(f"Liberty {what}: leakage_power_unit '{text}' not understood")
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[match.group(2)]
    return float(match.group(1) or 1) * scale


def energy_unit_joules(header, what):
    capacitance = re.fullmatch(r"\s*(\d*\.?\d*)\s*,\s*(ff|pf|nf)\s*", header.get("capacitive_load_unit", ""), re.I)
    voltage = re.fullmatch(r"\s*(\d*\.?\d*)\s*(mV|V)\s*", header.get("voltage_unit", ""))
    if not capacitance or not voltage:
        fail(f"Liberty {what}: capacitive_load_unit or voltage_unit not understood")
    farads = float(capacitance.group(1) or 1) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[capacitance.group(2).lower()]
    volts = float(voltage.group(1) or 1) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    return farads * volts * volts


def read_cell_libraries(liberty_dir):
    libraries = {}
    conditions = {}
    for corner in CORNERS:
        corner_cells = {}
        conditions[corner] = set()
        for group in LIBERTY_GROUPS:
            for vt in VT_NAMES:
                paths = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
                if not paths:
                    fail(f"missing Liberty asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib in {liberty_dir}")
                if len(paths) > 1:
                    digests = {hashlib.sha256(open_text(path).read().encode()).hexdigest() for path in paths}
                    if len(digests) > 1:
                        fail(f"Liberty {group} {vt} {corner}: {len(paths)} files that differ ({', '.join(map(os.path.basename, paths))})")
                    print(f"power table: {', '.join(map(os.path.basename, paths))} are identical; reading the first")
                header, cells = read_liberty(paths[0])
                scale = power_unit_watts(header.get("leakage_power_unit"), os.path.basename(paths[0]))
                conditions[corner].add((header.get("nom_voltage"), header.get("nom_temperature")))
                for name, cell in cells.items():
                    cell["leakage_w"] = None if cell["leakage"] is None else cell["leakage"] * scale
                    cell["library"] = os.path.basename(paths[0])
                    corner_cells[name] = cell
        if len(conditions[corner]) != 1:
            fail(f"Liberty {corner}: files disagree on voltage and temperature {sorted(conditions[corner])}")
        libraries[corner] = corner_cells
        voltage, temperature = next(iter(conditions[corner]))
        print(f"power table: Liberty {corner}: {len(corner_cells)} cells, {voltage} V, {temperature} C")
    return libraries, {corner: next(iter(values)) for corner, values in conditions.items()}


def read_physical_only(lef_dir):
    """Standard-cell masters whose LEF pins are all power or ground."""
    masters = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        fail(f"missing standard-cell LEF asap7sc7p5t_28_*_1x_*.lef in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "signal_pins": 0}
                elif macro and words[:1] == ["CLASS"] and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                    masters[macro]["signal_pins"] += 1
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    masters[macro]["signal_pins"] -= 1
                elif macro and pin and words == ["END", pin]:
                    pin = None
    return {name: info["class"] for name, info in masters.items() if info["signal_pins"] == 0}


# Run inputs

def read_figures(path, what):
    with open_text(path) as handle:
        try:
            data = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
    figures = data.get("figures", data) if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    # the idle run measures a window of its own in place of the workload
    if what == "figures.json" and "workload_ns" not in figures and isinstance(figures.get("window_ns"), (int, float)):
        figures = dict(figures, workload_ns=figures["window_ns"])
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: {what} has no figure {name}")
    return figures


def read_instances(path):
    instances = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: unparsed line '{line.strip()[:80]}'")
            if fields[0] in instances:
                fail(f"{path} line {number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1],) + values
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity_tcl(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    trailer = None
    for number, line in enumerate(lines, 1):
        if trailer is not None:
            trailer.append(line)
            continue
        if not line:
            continue
        match = pattern.match(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: unparsed line '{line[:80]}'")
        elif line.startswith("foreach ") and activity:
            trailer = [line]
        else:
            fail(f"{path} line {number}: unparsed line '{line[:80]}'")

    # The file ends with the loop that applies the values; accept it only as one closed block with no values in it
    if trailer is not None:
        text = "\n".join(trailer)
        if text.count("{") != text.count("}") or "::so::activity(" in text.replace("::so::activity($name)", ""):
            fail(f"{path}: unparsed lines after the activity values")
    if not activity:
        fail(f"{path}: no activity")
    return activity


class TimerActivity(dict):
    """Activity that the timer annotated; a pin that it left out had none in the run."""

    def __init__(self):
        super().__init__()
        self.unannotated = set()


def read_activity_tsv(path):
    activity = TimerActivity()
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "transitions_per_s", "duty"]:
            fail(f"{path} line 1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path} line {number}: unparsed line '{line.strip()[:80]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_def_components(path):
    components = {}
    expected = None
    statement = ""
    with open_text(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;$", stripped)
                if match:
                    inside, expected = True, int(match.group(1))
                continue
            if stripped == "END COMPONENTS":
                break
            statement = f"{statement} {stripped}" if statement else stripped
            if not statement.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)(?: \+ .*)? ;$", statement)
            if not match:
                fail(f"{path} line {number}: unparsed component '{statement[:80]}'")
            components[unescape(match.group(1))] = match.group(2)
            statement = ""
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        fail(f"{path}: COMPONENTS says {expected} but {len(components)} were read")
    return components


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
            if not match:
                fail(f"{path}: unparsed declaration '{statement[:80]}'")
            if words[0] != "wire":
                name = unescape(match.group(4))
                if match.group(2) is None:
                    ports[name] = words[0]
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = words[0]
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
            if not match:
                fail(f"{path}: unparsed assignment '{statement[:80]}'")
            aliases.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        connections = {}
        body = match.group(3)
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [part.strip() for part in expression.strip("{}").split(",")]
            else:
                nets = [expression] if expression else []
            connections[pin] = [None if "'" in net else unescape(net.strip()) for net in nets]
        if re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {match.group(2)}")
        instances[unescape(match.group(2).strip())] = (match.group(1), connections)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances, aliases


# Netlist graph

class Graph:
    def __init__(self, ports, instances, aliases, cells, physical_only):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in aliases:
            root[find(left)] = find(right)
        self.find = find
        for port, direction in ports.items():
            if direction == "input":
                self.driver[find(port)] = ("", port)
            else:
                self.sinks[find(port)].append(("", port))
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None and master in physical_only:
                continue
            if cell is None:
                fail(f"netlist: cell {master} of {name} has no Liberty")
            for pin, nets in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"netlist: {name} connects pin {pin}, which {master} does not have")
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def outputs(self, name):
        master, connections = self.instances[name]
        cell = self.cells[master]
        return [self.find(net) for pin, nets in connections.items() if cell["pins"][pin] == "output"
                for net in nets if net is not None]

    def inputs(self, name):
        master, connections = self.instances[name]
        cell = self.cells[master]
        return [(pin, self.find(net)) for pin, nets in connections.items() if cell["pins"][pin] == "input"
                for net in nets if net is not None]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin) or [None]
        return None if nets[0] is None else self.find(nets[0])


def is_buffer_or_inverter(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell["functions"].get(outputs[0], "").replace("(", "").replace(")", "").replace(" ", "")
    return function in (inputs[0], "!" + inputs[0])


def trace_clocks(graph):
    """Clock nets with their port and regional gate, and the cells of the clock trees."""
    clock_nets = {}
    candidates = {}
    queue = []
    for port in CLOCK_PORTS:
        if graph.ports.get(port) != "input":
            fail(f"netlist: no clock input {port}")
        clock_nets[graph.find(port)] = (port, None)
        queue.append(graph.find(port))
    while queue:
        net = queue.pop()
        domain, gate = clock_nets[net]
        for name, pin in graph.sinks.get(net, []):
            if not name:
                continue
            cell = graph.cells[graph.instances[name][0]]
            if cell["icg"] and pin in cell["clock_pins"]:
                next_gate = name
            elif is_buffer_or_inverter(cell):
                next_gate = gate
            else:
                continue
            candidates[name] = domain
            for output in graph.outputs(name):
                if output not in clock_nets:
                    clock_nets[output] = (domain, next_gate)
                    queue.append(output)

    # Keep only cells whose outputs reach nothing but clock pins and other tree cells
    changed = True
    while changed:
        changed = False
        for name in list(candidates):
            for output in graph.outputs(name):
                sinks = graph.sinks.get(output, [])
                clean = bool(sinks) and all(
                    sink and (sink in candidates or pin in graph.cells[graph.instances[sink][0]]["clock_pins"])
                    for sink, pin in sinks)
                if not clean:
                    del candidates[name]
                    changed = True
                    break
    return clock_nets, candidates


# Analysis

UNIT_ORDER = ("receive parser", "outbound assembler and replay", "replay memories", "link controller", "window",
              "crossing FIFOs", "crossing FIFO memories", "inbound queues", "inbound queue memories",
              "register ring", "fabric streams", "reset synchronizers", "clock trees", "spare cells",
              "decoupling, tap and fill cells", "top")
UNIT_PREFIXES = (("receive parser", ("u_rx.",)),
                 ("outbound assembler and replay", ("u_tx.u_assembler.", "u_tx.u_merge.", "u_tx.u_sender.",
                                                    "u_tx.u_replay.")),
                 ("link controller", ("u_tx.u_link_ctrl.",)),
                 ("window", ("u_tx.u_window.",)),
                 ("crossing FIFOs", ("u_ififo.", "u_ofifo.")),
                 ("inbound queues", ("u_iq.",)),
                 ("register ring", ("u_ring.", "u_cfg.", "u_mirror.", "u_counters.", "u_commit.")),
                 ("fabric streams", ("u_axis_in.", "u_axis_out.")))
MEMORY_UNITS = {"outbound assembler and replay": "replay memories", "crossing FIFOs": "crossing FIFO memories",
                "inbound queues": "inbound queue memories"}
LOGIC_UNITS = {memory: logic for logic, memory in MEMORY_UNITS.items()}
LOGIC_UNITS["clock trees"] = "top"


def module_of(name):
    depth = 0
    for index in range(len(name) - 1, -1, -1):
        character = name[index]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:index]
    return ""


class Design:
    """One layout: netlist, components, clock trees, units and domains."""

    def __init__(self, layout_dir, libraries, macro_cells, physical_only):
        self.def_path = os.path.join(layout_dir, "final.def")
        self.netlist_path = os.path.join(layout_dir, "final.v")
        print(f"power table: reading {self.def_path}")
        self.components = read_def_components(self.def_path)
        print(f"power table: {len(self.components)} components")
        print(f"power table: reading {self.netlist_path}")
        ports, instances, aliases = read_netlist(self.netlist_path)
        cells = dict(libraries["TT"])
        cells.update(macro_cells)
        self.cells = cells
        self.graph = Graph(ports, instances, aliases, cells, physical_only)
        print(f"power table: {len(instances)} netlist instances, {len(ports)} port bits")
        self.physical_only = physical_only

        # compare the netlist with the DEF
        for name, (master, _) in instances.items():
            if self.components.get(name) != master:
                fail(f"netlist instance {name} ({master}) is {'missing from' if name not in self.components else 'another cell in'} {self.def_path}")
        for name, master in self.components.items():
            if name not in instances and master not in physical_only:
                fail(f"{self.def_path}: component {name} ({master}) is not in {self.netlist_path}")
        self.macros = {name for name, master in self.components.items() if master in macro_cells}
        self.flops = {name for name, (master, _) in instances.items() if cells.get(master, {}).get("ff")}

        self.clock_nets, self.tree = trace_clocks(self.graph)
        print(f"power table: {len(self.tree)} clock-tree cells traced from {', '.join(CLOCK_PORTS)}")
        self.classify_tree()
        self.assign_units()
        self.assign_domains()

    def clock_of(self, name, pin):
        net = self.graph.pin_net(name, pin)
        return self.clock_nets.get(net, (None, None))

    def classify_tree(self):
        graph = self.graph
        self.branch = {}
        trunk = set()
        starts = [name for name in self.tree if self.cells[graph.instances[name][0]]["icg"]]
        starts += [name for name in self.tree if TRUNK_TAP.match(name)]
        for start in starts:
            if not self.cells[graph.instances[start][0]]["icg"]:
                trunk.add(start)
            for _, net in graph.inputs(start):
                driver = graph.driver.get(net, ("", ""))[0]
                while driver in self.tree and not self.cells[graph.instances[driver][0]]["icg"] and driver not in trunk:
                    trunk.add(driver)
                    nets = graph.inputs(driver)
                    driver = graph.driver.get(nets[0][1], ("", ""))[0] if nets else ""
        for name in self.tree:
            if self.cells[graph.instances[name][0]]["icg"]:
                self.branch[name] = "regional gates" if re.match(r"^u_gate_\w+\.u_icg$", name) else "memory gates"
            elif name in trunk:
                self.branch[name] = "trunk"
            else:
                self.branch[name] = "leaf buffers"
        named = [name for name in self.components if re.search(r"^clkbuf_|_tap$|_leaf$|_delay\d*$|^lclk_core_root", name)]
        self.named_off_tree = sorted(name for name in named if name not in self.tree)
        counts = Counter(self.branch.values())
        print(f"power table: clock tree by branch: {dict(counts)}; named clock cells off the traced trees: {len(self.named_off_tree)}")

    def name_unit(self, name):
        master = self.components[name]
        if master in self.physical_only:
            return "decoupling, tap and fill cells"
        if name in self.tree:
            return "clock trees"
        if name.startswith("spare_"):
            return "spare cells"
        for unit, prefixes in UNIT_PREFIXES:
            if name.startswith(prefixes):
                return MEMORY_UNITS.get(unit, unit) if name in self.macros else unit
        first = name.split(".", 1)[0]
        if "." in name and first.endswith("_sync"):
            return "reset synchronizers"
        if ADDED_CELL.match(name) and name in self.graph.instances:
            return None
        return "top"

    def assign_units(self):
        graph = self.graph
        self.unit = {}
        added = []
        for name in self.components:
            unit = self.name_unit(name)
            if unit is None:
                added.append(name)
            else:
                self.unit[name] = unit
        self.added_method = Counter()
        self.added_from = {}
        added_set = set(added)
        for name in added:
            votes = Counter()
            seen = {name}
            frontier = [name]
            while frontier and not votes:
                next_frontier = []
                for cell in frontier:
                    for net in graph.outputs(cell):
                        for sink, _ in graph.sinks.get(net, []):
                            if not sink or sink in seen:
                                continue
                            seen.add(sink)
                            if sink in added_set:
                                next_frontier.append(sink)
                            else:
                                votes[sink] += 1
                frontier = next_frontier
            method = "driven cell"
            if not votes:
                method = "driving cell"
                cell = name
                while cell in added_set:
                    nets = graph.inputs(cell)
                    cell = graph.driver.get(nets[0][1], ("", ""))[0] if nets else ""
                    if cell in seen:
                        break
                    seen.add(cell)
                if cell and cell not in added_set:
                    votes[cell] += 1
            if votes:
                unit_votes = Counter()
                for cell, count in votes.items():
                    unit_votes[self.unit[cell]] += count
                unit = unit_votes.most_common(1)[0][0]
                reference = max((cell for cell in votes if self.unit[cell] == unit), key=lambda cell: votes[cell])

                # a buffer on a memory's pins belongs to the unit's logic, one on a gate enable to the top
                unit = LOGIC_UNITS.get(unit, unit)
            else:
                method, unit, reference = "no cell (port to port)", "top", None
            self.unit[name] = unit
            self.added_from[name] = reference
            self.added_method[method] += 1
        print(f"power table: {len(added)} cells added by the layout assigned through the netlist: {dict(self.added_method)}")

    def assign_domains(self):
        graph = self.graph
        self.domain = {}
        self.gate = {}
        for name in self.flops:
            master = graph.instances[name][0]
            clock_pin = next(iter(self.cells[master]["clock_pins"]), None)
            domain, gate = self.clock_of(name, clock_pin) if clock_pin else (None, None)
            self.domain[name] = domain or "none"
            self.gate[name] = gate
        for name in self.macros:
            master = graph.instances[name][0]
            domains = sorted({self.clock_of(name, pin)[0] or "none" for pin in self.cells[master]["clock_pins"]})
            self.domain[name] = "+".join(domains)
        for name, domain in self.tree.items():
            self.domain[name] = domain

        # combinational cells take the majority domain of the flops in their innermost module with flops
        module_votes = defaultdict(Counter)
        for name in self.flops:
            if name.startswith("spare_") or self.domain[name] == "none":
                continue
            module = module_of(name)
            while True:
                module_votes[module][self.domain[name]] += 1
                if not module:
                    break
                module = module_of(module)
        module_domain = {module: votes.most_common(1)[0][0] for module, votes in module_votes.items()}

        def by_module(name):
            module = module_of(name)
            while module not in module_domain and module:
                module = module_of(module)
            return module_domain.get(module, "none")

        for name, master in self.components.items():
            if name in self.domain:
                continue
            if master in self.physical_only or name.startswith("spare_"):
                self.domain[name] = "none"
            elif name not in self.added_from:
                self.domain[name] = by_module(name)
        for name, reference in self.added_from.items():
            if reference is None:
                self.domain[name] = "none"
            elif reference in self.flops or reference in self.tree:
                self.domain[name] = self.domain[reference]
            else:
                self.domain[name] = by_module(reference)


def check_instances(design, instances, path):
    extra = [name for name in instances if name not in design.components]
    if extra:
        fail(f"{path}: instance {extra[0]} is not in {design.def_path} ({len(extra)} such)")
    missing = [name for name in design.components if name not in instances]
    if missing:
        # A netlist leaves out the fill, tap and decoupling cells, which have no Liberty and no
        # power here; a kind of them may be missing only if the file holds none of that kind.
        kinds = {design.components[name] for name in missing}
        physical = all(kind in design.physical_only for kind in kinds)
        kind_in_tsv = any(cell[0] in kinds for cell in instances.values())
        if not physical or kind_in_tsv:
            fail(f"{design.def_path}: component {missing[0]} is not in {path} ({len(missing)} such)")
        print(f"power table: {len(missing)} fill, tap or decoupling cells of the DEF are not in {path}; "
              f"they carry no power")
    for name, values in instances.items():
        if values[0] != design.components[name]:
            fail(f"{path}: {name} is {values[0]}, but {design.components[name]} in {design.def_path}")


def check_figures(figures, instances, design, path):
    fixed = sum(FIXED_MEMORY_MW.get(design.components[name], 0.0) for name in design.macros)
    unknown = [name for name in design.macros if design.components[name] not in FIXED_MEMORY_MW]
    if unknown:
        fail(f"{path}: memory {unknown[0]} has no fixed figure")
    parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(parts + fixed - figures["power_mw"]) > 0.01:
        fail(f"{path}: power_mw {figures['power_mw']:.3f} is not internal + switching + leakage + memories' fixed "
             f"{fixed:.1f} mW ({parts + fixed:.3f})")
    macro_dynamic = sum(instances[name][4] for name in design.macros) * 1e3
    if abs(macro_dynamic + fixed - figures["macro_power_mw"]) > 0.01:
        fail(f"{path}: macro_power_mw {figures['macro_power_mw']:.3f} is not the memories' power "
             f"{macro_dynamic:.3f} plus their fixed {fixed:.1f} mW")
    for index, name in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        total = sum(values[index] for values in instances.values()) * 1e3
        if abs(total - figures[name]) > 0.001 * max(abs(figures[name]), 1e-3):
            fail(f"{path}: the instances' {name[:-9]} power {total:.3f} mW differs from {name} {figures[name]:.3f}")
    print(f"power table: power_mw {figures['power_mw']:.3f} = {parts:.3f} + {fixed:.1f} mW fixed, macros check")
    return fixed


def pin_activity(activity, pin):
    value = activity.get(pin)
    if value is None:
        # The idle run's file lists the pins that the timer annotated, and its power counts the
        # rest as quiet, so they count as quiet here too.
        if isinstance(activity, TimerActivity):
            activity.unannotated.add(pin)
            return 0.0
        fail(f"no activity for pin {pin}")
    return value[0]


def analyse(design, instances, activity, where, energy_fallback=None):
    """Units, clock-tree rows and register groups for one set of instance powers and activity."""
    graph = design.graph
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in instances.items():
        row = rows[(design.unit[name], design.domain[name])]
        row[0] += 1
        for index in range(3):
            row[index + 1] += values[index + 1] * 1e3
        row[4] += values[4] * 1e3
    total = sum(values[4] for values in instances.values()) * 1e3
    unit_total = sum(row[4] for row in rows.values())
    if abs(unit_total - total) > 0.001 * max(total, 1e-6) or sum(row[0] for row in rows.values()) != len(instances):
        fail(f"{where}: units add up to {unit_total:.3f} mW, the file to {total:.3f} mW")

    # clock edges of the ports
    port_edges = {port: pin_activity(activity, port) / 2 for port in CLOCK_PORTS}

    # flop clock pins: energy per clocked cycle of flops whose output never toggled
    flop_data = {}
    for name in design.flops:
        master = graph.instances[name][0]
        cell = design.cells[master]
        clock_pin = next(iter(cell["clock_pins"]))
        output = next(pin for pin, direction in cell["pins"].items() if direction == "output")
        edges = pin_activity(activity, f"{name}.{clock_pin}") / 2
        toggles = pin_activity(activity, f"{name}.{output}")
        flop_data[name] = (master, edges, toggles)
    energy_samples = defaultdict(list)
    for name, (master, edges, toggles) in flop_data.items():
        if edges > 0 and toggles == 0:
            energy_samples[master].append(instances[name][1] / edges)
    flop_energy = {}
    for master in sorted({data[0] for data in flop_data.values()}):
        samples = energy_samples.get(master)
        quiet = "never toggled"
        if not samples:
            # Reset synchronizers toggle once per reset, so a kind without a quiet flop takes its flops
            # whose output changed in under 1% of clocked cycles.
            samples = [instances[name][1] / edges for name, (other, edges, toggles) in flop_data.items()
                       if other == master and edges > 0 and toggles < 0.01 * edges]
            quiet = "changed in under 1% of cycles"
        if not samples:
            # A kind whose few flops all change often takes its least active flop, whose internal
            # energy per clocked cycle bounds the clock pin's from above.
            samples = [min(instances[name][1] / edges for name, (other, edges, toggles) in flop_data.items()
                           if other == master and edges > 0)] if any(
                other == master and edges > 0 for other, edges, toggles in flop_data.values()) else []
            quiet = "was the least active of its kind (an upper bound)"
        if not samples and energy_fallback and master in energy_fallback:
            # The idle run may clock no flop of a kind; the workload run of the same layout did.
            flop_energy[master] = energy_fallback[master][:2] + ("was quiet in the workload run",)
            continue
        if not samples:
            fail(f"{where}: no clocked flop of kind {master}, so its clock-pin energy is unknown")
        flop_energy[master] = (sum(samples) / len(samples), len(samples), quiet)
    flop_clock_w = {name: flop_energy[data[0]][0] * data[1] for name, data in flop_data.items()}

    # clock tree rows by clock and branch
    clock_rows = defaultdict(lambda: [0, 0.0])
    for name, branch in design.branch.items():
        row = clock_rows[(design.tree[name], branch)]
        row[0] += 1
        row[1] += instances[name][4] * 1e3
    for name, power in flop_clock_w.items():
        if design.domain[name] in CLOCK_PORTS:
            row = clock_rows[(design.domain[name], "flop clock pins (estimate)")]
            row[0] += 1
            row[1] += power * 1e3
    for name in design.macros:
        master = graph.instances[name][0]
        cell = design.cells[master]
        for pin in sorted(cell["clock_pins"]):
            energy = cell["clock_energy"].get(pin)
            if not energy or set(energy) != {"rise_power", "fall_power"}:
                fail(f"{where}: the Liberty of {master} has no clock energy on pin {pin}")
            per_edge = sum(sum(values) / len(values) for values in energy.values()) / 2 * cell["energy_j"]
            domain = design.clock_of(name, pin)[0] or "none"
            row = clock_rows[(domain, "memory clock pins")]
            row[0] += 1
            row[1] += per_edge * pin_activity(activity, f"{name}.{pin}") * 1e3

    # register groups
    groups = defaultdict(list)
    for name in sorted(design.flops):
        if name.startswith("spare_"):
            continue
        register = FLOP_SUFFIX.sub("", name)
        groups[re.sub(r"\[\d+\]$", "", register)].append(name)
    group_rows = []
    for group, bits in groups.items():
        if len(bits) < 8:
            continue
        domains = Counter(design.domain[name] for name in bits)
        domain = domains.most_common(1)[0][0] if len(domains) == 1 else "mixed"
        gates = sorted({design.gate[name] or "none" for name in bits})
        running, changing = [], []
        for name in bits:
            _, edges, toggles = flop_data[name]
            port = design.domain[name]
            running.append(edges / port_edges[port] if port in port_edges and port_edges[port] else 0.0)
            changing.append(toggles / edges if edges else 0.0)
        internal = sum(instances[name][1] for name in bits) * 1e3
        clock_pin = sum(flop_clock_w[name] for name in bits) * 1e3
        change = sum(changing) / len(changing)
        group_rows.append({"group": group, "bits": len(bits), "domain": domain, "gate": ", ".join(gates),
                           "running": sum(running) / len(running), "change": change,
                           "change_max": max(changing), "internal": internal, "clock_pin": clock_pin,
                           "saving": clock_pin * (1 - change)})
    group_rows.sort(key=lambda row: (-row["saving"], row["group"]))
    return {"units": rows, "total": total, "clock_rows": clock_rows, "flop_energy": flop_energy,
            "groups": group_rows, "port_edges": port_edges}


def leakage_by_corner(design, libraries):
    result = {}
    counts = Counter()
    kinds_seen = {}
    for corner in CORNERS:
        by_vt = defaultdict(float)
        by_kind = defaultdict(float)
        cells = libraries[corner]
        for name, master in design.components.items():
            if name in design.macros:
                continue
            vt = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            if not vt:
                fail(f"{design.def_path}: {name} ({master}) has no Vt suffix")
            vt = vt.group(1)
            cell = cells.get(master)
            if master in design.physical_only:
                kind = "decoupling, tap and fill"
                power = cell["leakage_w"] if cell and cell["leakage_w"] is not None else 0.0
            else:
                if cell is None or cell["leakage_w"] is None:
                    fail(f"{design.def_path}: {name} ({master}) has no leakage in the {corner} Liberty")
                power = cell["leakage_w"]
                if name.startswith("spare_"):
                    kind = "spare cells"
                elif cell["ff"] or cell["latch"]:
                    kind = "flops"
                elif cell["icg"]:
                    kind = "clock gates"
                elif name in design.tree:
                    kind = "clock-tree buffers"
                elif is_buffer_or_inverter(cell):
                    kind = "other buffers and inverters"
                elif not any(direction == "input" for direction in cell["pins"].values()):
                    kind = "tie cells"
                else:
                    kind = "logic"
            by_vt[vt] += power * 1e3
            by_kind[kind] += power * 1e3
            if corner == "TT":
                counts[(vt, master in design.physical_only)] += 1
                kinds_seen[kind] = kinds_seen.get(kind, 0) + 1
        result[corner] = (by_vt, by_kind)
    return result, counts, kinds_seen


# Table

def millis(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def section(title, character="="):
    return [title, character * len(title), ""]


def write_table(out_path, command, runs, conditions, group_limit, other_path):
    lines = [f".. Generated by scripts/power_table.py (make power-table). Do not edit by hand.",
             f".. Command: {command}", ""]
    lines += section("Power breakdown", "#")
    lines.append("This page splits the power of srio_port by unit, clock domain, clock-tree branch and register, "
                 "for each analysed layout. Powers are in mW and shares in %. Dynamic figures are read from the "
                 "sign-off power reports (typical corner, extracted parasitics, the workload's activity). "
                 "Leakage by corner is computed from the Liberty files.")
    lines.append("")
    if group_limit:
        lines.append(f"The page is generated by ``make power-table`` (``scripts/power_table.py``) and keeps the "
                     f"{group_limit} register groups of each run with the largest saving of a clock gate. The same "
                     f"command writes the full listing, with every register group, to ``{other_path}``, which is "
                     f"not committed.")
    else:
        lines.append(f"This is the full listing, with every register group, generated by ``make power-table`` "
                     f"(``scripts/power_table.py``) beside the committed page ``{other_path}``, which keeps the "
                     f"{PAGE_GROUPS} largest groups of each run.")
    lines.append("")
    lines += list_table("Runs", ["Run", "Sign-off folder", "Layout folder", "Idle run"],
                        [[run["label"], f"``{run['signoff']}``", f"``{run['layout']}``",
                          f"``{run['idle']}``" if run["idle"] else "none given"] for run in runs])

    # summary
    lines += section("Summary")
    for run in runs:
        work = run["work"]
        units = unit_totals(work["units"])
        top_units = sorted(units.items(), key=lambda item: -item[1][4])[:5]
        clock = sum(row[1] for row in work["clock_rows"].values())
        lines.append(f"Run {run['label']} draws {run['figures']['power_mw']:.3f} mW in all, "
                     f"{run['fixed']:.1f} mW of which is the memories' fixed figure. The largest units are "
                     + ", ".join(f"{unit} ({total[4]:.3f} mW)" for unit, total in top_units)
                     + f". The clock trees, with the flop and memory clock pins, take {clock:.3f} mW. "
                     f"Standard-cell leakage is {sum(run['leakage']['TT'][0].values()):.3f} mW at TT, "
                     f"{sum(run['leakage']['SS'][0].values()):.3f} mW at SS and "
                     f"{sum(run['leakage']['FF'][0].values()):.3f} mW at FF.")
        lines.append("")
        lines += list_table(f"Ten register groups with the largest clock-gating saving, {run['label']}",
                            ["Register group", "Bits", "Domain", "Clock runs (%)", "D differs from Q (%)",
                             "Clock pins", "Saving"],
                            [[f"``{row['group']}``", row["bits"], row["domain"], percent(row["running"]),
                              percent(row["change"]), millis(row["clock_pin"]), millis(row["saving"])]
                             for row in work["groups"][:10]])

    # figures side by side
    lines += section("Sign-off figures")
    columns = []
    for run in runs:
        columns.append((run["label"], run["figures"], run["fixed"]))
        if run["idle"]:
            columns.append((f"{run['label']}, idle", run["idle_figures"], run["fixed"]))
    names = [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
             ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
             ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro")]
    rows = [[label] + [millis(figures[name]) for _, figures, _ in columns] for name, label in names]
    rows.append(["Macro without the fixed figure"] + [millis(figures["macro_power_mw"] - fixed) for _, figures, fixed in columns])
    rows.append(["Memories' fixed figure"] + [millis(fixed) for _, _, fixed in columns])
    rows.append(["Workload or idle window (ns)"] + [f"{figures['workload_ns']:.1f}" for _, figures, _ in columns])
    lines += list_table("Sign-off's power figures (mW)", ["Figure"] + [label for label, _, _ in columns], rows)
    lines.append("The total is internal, switching and leakage power plus the fixed figure of the specification "
                 "for the memories (2.0 mW per fakeram_256x64 and 1.0 mW per fakeregfile_64x64), which the macro "
                 "figure also contains. The script checks both sums to 0.01 mW.")
    lines.append("")

    # unit totals side by side
    lines += section("Units")
    columns = []
    for run in runs:
        columns.append((run["label"], unit_totals(run["work"]["units"])))
        if run["idle"]:
            columns.append((f"{run['label']}, idle", unit_totals(run["idle_work"]["units"])))
    rows = []
    for unit in UNIT_ORDER:
        rows.append([unit] + [millis(totals.get(unit, [0, 0, 0, 0, 0.0])[4]) for _, totals in columns])
    rows.append(["total"] + [millis(sum(total[4] for total in totals.values())) for _, totals in columns])
    lines += list_table("Power by unit (mW, without the memories' fixed figure)",
                        ["Unit"] + [label for label, _ in columns], rows)
    lines.append("Cells are assigned to units by instance name. Clock-tree cells are those traced from the clock "
                 "ports whose outputs drive only clock pins or other clock-tree cells, whatever their names. "
                 "Cells that the layout added (names such as rebuffer, hold, remap, input and output with a "
                 "number) take the unit of the cells that they drive, found through the netlist past other added "
                 "cells, or else the unit of the cell that drives them. A buffer on a memory's pins is counted with the logic of the memory's unit, and one on a regional gate's enable with the top. Spare cells include those that an ECO put "
                 "into use. The top row holds the logic of the top level, of u_tx outside its submodules and the "
                 "enable logic of the regional gates.")
    lines.append("")

    for run in runs:
        lines += run_sections(run, conditions, group_limit)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def unit_totals(rows):
    totals = {}
    for (unit, _), row in rows.items():
        total = totals.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        for index in range(5):
            total[index] += row[index]
    return totals


def unit_domain_rows(rows):
    table = []
    for unit in UNIT_ORDER:
        for (row_unit, domain), row in sorted(rows.items(), key=lambda item: item[0][1]):
            if row_unit == unit:
                table.append([unit, domain, row[0], millis(row[1]), millis(row[2]), millis(row[3]), millis(row[4])])
    totals = [sum(row[index] for row in rows.values()) for index in range(5)]
    table.append(["total", "", totals[0]] + [millis(value) for value in totals[1:]])
    return table


def clock_table_rows(clock_rows):
    branches = ("trunk", "regional gates", "memory gates", "leaf buffers", "flop clock pins (estimate)",
                "memory clock pins")
    table = []
    for clock in CLOCK_PORTS:
        clock_total = 0.0
        for branch in branches:
            count, power = clock_rows.get((clock, branch), (0, 0.0))
            table.append([clock, branch, count, millis(power)])
            clock_total += power
        table.append([clock, "total", "", millis(clock_total)])
    for (clock, branch), (count, power) in sorted(clock_rows.items()):
        if clock not in CLOCK_PORTS:
            table.append([clock, branch, count, millis(power)])
    return table


def run_sections(run, conditions, group_limit):
    work = run["work"]
    design = run["design"]
    label = run["label"]
    lines = section(f"Run {label}")
    lines += section("By unit and clock domain", "-")
    lines += list_table(f"Power by unit and clock domain, {label} (mW)",
                        ["Unit", "Domain", "Cells", "Internal", "Switching", "Leakage", "Total"],
                        unit_domain_rows(work["units"]))
    methods = ", ".join(f"{count} through the {method}" for method, count in sorted(design.added_method.items()))
    lines.append(f"The clock domain of a flop is the port whose clock reaches its clock pin, traced through "
                 f"buffers, inverters and clock gates. A memory takes the domains of its clock pins. A "
                 f"combinational cell takes the majority domain of the flops in its innermost module that has "
                 f"flops, and a cell that the layout added takes the domain of the cell that it was assigned "
                 f"through. Of the {sum(design.added_method.values())} cells that the layout added, {methods} "
                 f"gave the unit. Fill, tap, decoupling and unused spare cells have no domain (none).")
    lines.append("")

    lines += section("Clock trees", "-")
    lines += list_table(f"Clock power by branch, {label} (mW)", ["Clock", "Branch", "Cells or pins", "Power"],
                        clock_table_rows(work["clock_rows"]))
    energies = ", ".join(f"{master} {energy * 1e15:.2f} fJ from {count} flops whose output {quiet}"
                         for master, (energy, count, quiet) in sorted(work["flop_energy"].items()))
    lines.append(f"The trunk runs from the clock port to the regional gates and the branch taps, and its cells are "
                 f"found by tracing back from each gate and tap (lclk_*_tap, lclk_core_root). Every other "
                 f"clock-tree cell is a leaf buffer, the memory taps and leaves included. The flop clock pins are "
                 f"an estimate, because their power is part of each flop's internal power. For each flop kind, "
                 f"the internal energy per clocked cycle is the mean over quiet flops of "
                 f"internal power over clock rising edges per second ({energies}), and each flop's estimate is "
                 f"that energy times its own clock rising edges per second. The memory clock pins charge the "
                 f"energy of the clock pin's internal power in the memories' Liberty on each clock edge. "
                 f"The flop and memory clock pins are also counted in their units above. Sign-off's clock figure "
                 f"is {run['figures']['clock_power_mw']:.3f} mW.")
    lines.append("")
    if design.named_off_tree:
        lines.append(f"{len(design.named_off_tree)} cells have clock-tree names but drive more than clock pins, so "
                     f"they are not counted in the trees: " + ", ".join(f"``{name}``" for name in design.named_off_tree[:10])
                     + (" and more." if len(design.named_off_tree) > 10 else "."))
        lines.append("")

    if run["idle"]:
        idle = run["idle_work"]
        lines += section("Idle link", "-")
        lines += list_table(f"Power by unit and clock domain, {label} idle (mW)",
                            ["Unit", "Domain", "Cells", "Internal", "Switching", "Leakage", "Total"],
                            unit_domain_rows(idle["units"]))
        lines += list_table(f"Clock power by branch, {label} idle (mW)", ["Clock", "Branch", "Cells or pins", "Power"],
                            clock_table_rows(idle["clock_rows"]))
        lines.append(f"The idle run's activity holds the pins that the timer took from the dump or from a clock. "
                     f"{len(run['idle_activity'].unannotated)} clock and output pins of flops that it left without "
                     f"activity, as its power does, count as quiet here.")
        lines.append("")

    lines += section("Register groups", "-")
    groups = work["groups"]
    shown = groups[:group_limit] if group_limit else groups
    rows = [[index + 1, f"``{row['group']}``", row["bits"], row["domain"], row["gate"], percent(row["running"]),
             percent(row["change"]), millis(row["internal"]), millis(row["clock_pin"]), millis(row["saving"])]
            for index, row in enumerate(shown)]
    rest = groups[len(shown):]
    if rest:
        rows.append(["", f"the other {len(rest)} groups", sum(row["bits"] for row in rest), "", "", "", "",
                     millis(sum(row["internal"] for row in rest)), millis(sum(row["clock_pin"] for row in rest)),
                     millis(sum(row["saving"] for row in rest))])
    rows.append(["", "total", sum(row["bits"] for row in groups), "", "", "", "",
                 millis(sum(row["internal"] for row in groups)), millis(sum(row["clock_pin"] for row in groups)),
                 millis(sum(row["saving"] for row in groups))])
    listed = f"{len(groups)} groups, the {len(shown)} with the largest saving here and the rest in one row" if rest \
        else f"{len(groups)} groups"
    lines.append(f"A register group is a register of the netlist with its last bit index removed, and only groups "
                 f"of 8 bits or more are listed ({listed}). The clock share is the group's clock rising "
                 f"edges over those of its port, and the change share is the output's transitions over the clock "
                 f"rising edges, both averaged over the bits. The activity gives each bit alone, not the cycles in "
                 f"which no bit changes, so the saving is the clock-pin estimate times one minus the mean change "
                 f"share. It is an upper bound where the bits change in different cycles.")
    lines.append("")
    title = f"The {len(shown)} register groups with the largest saving" if rest else "Register groups by the saving"
    lines += list_table(f"{title} of a clock gate, {label} (mW)",
                        ["Rank", "Register group", "Bits", "Domain", "Regional gate", "Clock runs (%)",
                         "D differs from Q (%)", "Internal", "Clock pins", "Saving"], rows)

    lines += section("Standard-cell leakage", "-")
    leakage = run["leakage"]
    caption = ", ".join(f"{corner} {conditions[corner][0]} V {conditions[corner][1]} C" for corner in CORNERS)
    vt_rows = []
    for vt, vt_name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        vt_rows.append([vt_name] + [millis(leakage[corner][0].get(vt, 0.0)) for corner in CORNERS])
    vt_rows.append(["total"] + [millis(sum(leakage[corner][0].values())) for corner in CORNERS])
    lines += list_table(f"Leakage by Vt, {label} (mW; {caption})", ["Vt"] + list(CORNERS), vt_rows)
    kinds = ("flops", "clock gates", "clock-tree buffers", "other buffers and inverters", "logic", "tie cells",
             "spare cells", "decoupling, tap and fill")
    kind_rows = [[kind, run["leakage_counts"].get(kind, 0)] + [millis(leakage[corner][1].get(kind, 0.0)) for corner in CORNERS]
                 for kind in kinds]
    lines += list_table(f"Leakage by cell kind, {label} (mW)", ["Kind", "Cells"] + list(CORNERS), kind_rows)
    counts = run["vt_counts"]
    all_cells = sum(counts.values())
    logic_cells = sum(count for (vt, physical), count in counts.items() if not physical)
    vt_count_rows = []
    for vt, vt_name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        every = counts.get((vt, False), 0) + counts.get((vt, True), 0)
        logic = counts.get((vt, False), 0)
        vt_count_rows.append([vt_name, every, percent(every / all_cells), logic,
                              percent(logic / logic_cells if logic_cells else 0.0)])
    lines += list_table(f"Cells by Vt, {label}", ["Vt", "Every component", "Share (%)", "Without fill, tap and decoupling",
                                                  "Share (%)"], vt_count_rows)
    lines.append(f"Leakage is summed over every component of the DEF except the memories, from the leakage of "
                 f"each cell in that corner's Liberty. The ASAP7 Liberty files give no cell_leakage_power, so the "
                 f"leakage_power group without a condition (the mean over states) is taken. Fill, tap and "
                 f"decoupling cells have only power pins in the LEF and no Liberty model in the kit, so their "
                 f"leakage is not known and counts as zero. The specification limits SLVT to 25% of cells. The "
                 f"first count takes every component but the memories ({all_cells}), the second leaves out the "
                 f"fill, tap and decoupling cells ({logic_cells}), and the count of the sign-off command is not "
                 f"known here.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the page, with the largest register groups")
    parser.add_argument("--full", required=True, help="the full listing, with every register group")
    parser.add_argument("runs", nargs="+", help="LABEL:SIGNOFF_DIR:LAYOUT_DIR[:IDLE_DIR]")
    arguments = parser.parse_args()
    command = "python3 scripts/power_table.py " + " ".join(sys.argv[1:])
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty and LEF files cannot be found")
    platform = os.path.join(flow_home, "platforms", "asap7")

    # read every run's reports first, so a bad input stops the run early
    runs = []
    for text in [word for argument in arguments.runs for word in argument.strip('"').split()]:
        parts = text.split(":")
        if len(parts) not in (3, 4) or not all(parts):
            fail(f"run '{text}' is not LABEL:SIGNOFF_DIR:LAYOUT_DIR[:IDLE_DIR]")
        run = {"label": parts[0], "signoff": parts[1], "layout": parts[2], "idle": parts[3] if len(parts) == 4 else None}
        print(f"power table: run {run['label']}: reading {run['signoff']}")
        run["figures"] = read_figures(os.path.join(run["signoff"], "report.json"), "report.json")
        run["instances"] = read_instances(os.path.join(run["signoff"], "power", "instances.tsv"))
        print(f"power table: {len(run['instances'])} instances")
        run["activity"] = read_activity_tcl(os.path.join(run["signoff"], "activity", "activity.tcl"))
        print(f"power table: {len(run['activity'])} pins with activity")
        if run["idle"]:
            print(f"power table: run {run['label']}: reading the idle run {run['idle']}")
            run["idle_figures"] = read_figures(os.path.join(run["idle"], "figures.json"), "figures.json")
            run["idle_instances"] = read_instances(os.path.join(run["idle"], "instances.tsv"))
            run["idle_activity"] = read_activity_tsv(os.path.join(run["idle"], "activity.tsv"))
        runs.append(run)

    # memories' Liberty from the sign-off folder
    macro_cells = {}
    for run in runs:
        for path in sorted(glob.glob(os.path.join(run["signoff"], "power", "macro*.lib"))):
            header, cells = read_liberty(path)
            for name, cell in cells.items():
                cell["energy_j"] = energy_unit_joules(header, os.path.basename(path))
                if name in macro_cells and macro_cells[name]["clock_energy"] != cell["clock_energy"]:
                    fail(f"{path}: {name} differs from the same memory's Liberty of another run")
                macro_cells[name] = cell
    if not macro_cells:
        fail("no memory Liberty (power/macro*.lib) in the sign-off folders")

    print("power table: reading the standard-cell Liberty files")
    libraries, conditions = read_cell_libraries(os.path.join(platform, "lib", "NLDM"))
    physical_only = read_physical_only(os.path.join(platform, "lef"))

    for run in runs:
        print(f"power table: run {run['label']}: reading the layout {run['layout']}")
        design = Design(run["layout"], libraries, macro_cells, physical_only)
        for master in set(design.components.values()):
            if master not in libraries["TT"] and master not in macro_cells and master not in physical_only:
                fail(f"{design.def_path}: cell {master} has no Liberty")
        tsv = os.path.join(run["signoff"], "power", "instances.tsv")
        check_instances(design, run["instances"], tsv)
        run["fixed"] = check_figures(run["figures"], run["instances"], design, os.path.join(run["signoff"], "report.json"))
        run["design"] = design
        run["work"] = analyse(design, run["instances"], run["activity"], tsv)
        if run["idle"]:
            idle_tsv = os.path.join(run["idle"], "instances.tsv")
            check_instances(design, run["idle_instances"], idle_tsv)
            check_figures(run["idle_figures"], run["idle_instances"], design, os.path.join(run["idle"], "figures.json"))
            run["idle_work"] = analyse(design, run["idle_instances"], run["idle_activity"], idle_tsv,
                                       run["work"]["flop_energy"])
        run["leakage"], counts, kinds = leakage_by_corner(design, libraries)
        run["vt_counts"], run["leakage_counts"] = counts, kinds
        for unit, total in sorted(unit_totals(run["work"]["units"]).items(), key=lambda item: -item[1][4]):
            print(f"power table: {run['label']} {unit:32s} {total[0]:7d} cells {total[4]:9.3f} mW")
        for (clock, branch), (count, power) in sorted(run["work"]["clock_rows"].items()):
            print(f"power table: {run['label']} {clock} {branch:28s} {count:6d} {power:8.3f} mW")
        for row in run["work"]["groups"][:10]:
            print(f"power table: {run['label']} group {row['group']:40s} {row['bits']:4d} bits "
                  f"saving {row['saving']:.3f} mW")
        for corner in CORNERS:
            by_vt = run["leakage"][corner][0]
            print(f"power table: {run['label']} leakage {corner}: " +
                  ", ".join(f"{vt} {by_vt.get(vt, 0.0):.4f}" for vt in ("R", "L", "SL")) + " mW")
        del run["instances"], run["activity"]

    write_table(arguments.out, command, runs, conditions, PAGE_GROUPS, arguments.full)
    print(f"power table: wrote {arguments.out}")
    write_table(arguments.full, command, runs, conditions, None, arguments.out)
    print(f"power table: wrote {arguments.full}")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"FAIL power table: {error}")
        sys.exit(1)
