#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_CLOCKS = ["lclk"] * 8 + ["fclk"] * 2 + ["rclk"] * 2
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")

# Flops as nonblocking models. The kit's primitives update their outputs at once, so in a zero-delay
# run a flop behind a gated clock would take its neighbour's new value in the same edge.
FLOP_MODELS = {
    "SDFH": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n\n"
             "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;\n\n"
               "  always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n\n"
              "  always @(posedge CLK) Q <= D;"),
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK", "output reg QN;\n  input D, RESETN, SETN, CLK;\n\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n"
                  "    else if (!RESETN) QN <= 1'b1;\n"
                  "    else QN <= ~D;"),
}


def log(message):
    print(f"scan: {message}", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Kit cell models, by name without the flavour suffix
def read_kit_models(model_dir):
    modules = {}
    primitives = {}
    for name in KIT_MODEL_FILES:
        text = (Path(model_dir) / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*[(;].*?^endmodule", text, re.S | re.M):
            base = match.group(1).removesuffix(KIT_SUFFIX)
            body = match.group(0)
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
                outputs.update(word.strip() for word in declaration.split(","))
            modules[base] = (body, outputs)
        for match in re.finditer(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


# The project's own models of the macros and the clock gate
def read_project_models(model_files):
    outputs = {}
    texts = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)\);.*?^endmodule", text, re.S | re.M):
            names = re.findall(r"output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(names)
            texts[match.group(1)] = match.group(0)
    return outputs, texts


# Instances, ports and aliases of a flat netlist
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.statements = self.text.split(";")
        self.cells = {}
        self.pins = {}
        self.position = {}
        self.ports = set()
        alias = {}
        for index, statement in enumerate(self.statements):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "input", "output", "inout", "wire", "endmodule"):
                if keyword in ("input", "output", "inout"):
                    self.ports.update(self._port_bits(words[1]))
                continue
            if keyword == "assign":
                left, right = (side.strip() for side in words[1].split("=", 1))
                alias[left] = right
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {pin: net for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.position[name] = index
        self.alias = alias

    def _port_bits(self, declaration):
        match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", declaration)
        if not match.group(1):
            return [match.group(3)]
        high, low = int(match.group(1)), int(match.group(2))
        return [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net.lstrip("\\")


# Drivers and loads of every net
def connectivity(netlist, outputs_of):
    drivers = {}
    loads = defaultdict(list)
    for name, cell in netlist.cells.items():
        outputs = outputs_of(cell)
        for pin, net in netlist.pins[name].items():
            net = netlist.resolve(net)
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def make_outputs_of(modules, project_outputs):
    def outputs_of(cell):
        if cell in project_outputs:
            return project_outputs[cell]
        match = CELL_NAME.match(cell)
        if not match or match.group(1) not in modules:
            fail(f"no model for cell {cell}")
        return modules[match.group(1)][1]
    return outputs_of


# Next scan input or scan_out reached from a net through buffers and inverters
def scan_successors(net, chain, loads, netlist):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == netlist.resolve(f"scan_out[{chain}]"):
            found.append((None, inversions))
        for name, pin in loads.get(net, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.resolve(netlist.pins[name]["Y"])
                pending.append((output, inversions + bool(INVERTER.match(cell))))
    return found


# Clock port that a clock pin is driven from, through buffers, inverters and clock gates
def clock_port(net, drivers, netlist, cache):
    start = net
    path = []
    port = None
    for _ in range(64):
        if net in cache:
            port = cache[net]
            break
        path.append(net)
        if net in netlist.ports:
            port = net
            break
        if net not in drivers:
            break
        name, _pin = drivers[net]
        cell = netlist.cells[name]
        source = "CLK" if CLOCK_GATE.match(cell) else "A"
        if not (CLOCK_GATE.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = netlist.resolve(netlist.pins[name].get(source, ""))
    for step in path:
        cache[step] = port
    return port if port is not None else f"no port ({start})"


# Port that drives a net through buffers and inverters, and the number of inversions on the way
def source_port(net, drivers, netlist):
    inversions = 0
    for _ in range(64):
        if net in netlist.ports:
            return net, inversions
        if net not in drivers:
            break
        name, _pin = drivers[net]
        cell = netlist.cells[name]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        inversions += bool(INVERTER.match(cell))
        net = netlist.resolve(netlist.pins[name].get("A", ""))
    return None, inversions


def trace(netlist, outputs_of, spare_prefix=None):
    drivers, loads = connectivity(netlist, outputs_of)
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    # Spare flops join no chain: their inputs are tied until a fix uses one
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    scan_flops -= spares
    log(f"{len(netlist.cells)} instances, {len(scan_flops)} scan flops, {len(spares)} spare flops kept out")
    chains = []
    errors = []
    on_chain = set()
    clock_cache = {}
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        net = netlist.resolve(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        clocks = defaultdict(int)
        while True:
            successors = scan_successors(net, chain, loads, netlist)
            if len(successors) != 1:
                last = flops[-1] if flops else f"scan_in[{chain}]"
                targets = ", ".join(name or "scan_out" for name, _ in successors) or "nothing"
                errors.append(f"chain {chain} forks or stops after {last} (reaches {targets})")
                break
            name, path_inversions = successors[0]
            inversions += path_inversions
            if name is None:
                break
            if name in on_chain:
                errors.append(f"chain {chain} reaches {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            clock = clock_port(netlist.resolve(netlist.pins[name].get("CLK", "")), drivers, netlist, clock_cache)
            clocks[clock] += 1
            net = netlist.resolve(netlist.pins[name]["QN"])
        if flops and "stage1_q" in flops[-1]:
            errors.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        for clock, count in clocks.items():
            if clock != expected_clock:
                errors.append(f"chain {chain} holds {count} flops clocked from {clock}, not {expected_clock}")
        chains.append((chain, expected_clock, len(flops), inversions % 2, flops))
        log(f"chain {chain:2d} on {expected_clock}: {len(flops)} flops, "
            f"{'inverting' if inversions % 2 else 'non-inverting'}")
    missing = scan_flops - on_chain
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    chained_spares = spares & on_chain
    if chained_spares:
        errors.append(f"{len(chained_spares)} spare flops on a chain, such as {sorted(chained_spares)[0]}")

    # Every scan flop and clock gate must take scan_en as it is
    enabled = sorted(name for name, cell in netlist.cells.items()
                     if (SCAN_FLOP.match(cell) and name not in spares) or CLOCK_GATE.match(cell))
    sources = {}
    for name in enabled:
        net = netlist.resolve(netlist.pins[name].get("SE", ""))
        if net not in sources:
            sources[net] = source_port(net, drivers, netlist)
        port, inversions = sources[net]
        if port != "scan_en" or inversions % 2:
            errors.append(f"{name} takes its test enable from {net}, not from scan_en")
    log(f"{len(enabled)} scan flops and clock gates enabled by scan_en")
    return chains, errors


def write_include(chains, path):
    lengths = ", ".join(str(length) for _, _, length, _, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, _, _, invert, _ in chains)
    domains = ", ".join(str(["lclk", "fclk", "rclk"].index(clock)) for _, clock, _, _, _ in chains)
    Path(path).write_text(
        "// Scan chains traced from the netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n"
        f"localparam int CHAIN_DOMAIN [CHAINS] = '{{{domains}}};\n"
        f"localparam int LONGEST_CHAIN = {max(length for _, _, length, _, _ in chains)};\n")


# Write a model for every cell of the netlist that the project's models leave out: the kit's model
# for logic, a nonblocking one for a flop, and the project's clock gate for a clock gate of any size
def write_models(netlist, modules, primitives, project_texts, path):
    used = sorted(set(netlist.cells.values()) - set(project_texts))
    clock_gates = [name for name in project_texts if CLOCK_GATE.match(name)]
    parts = ["// Cell models for the netlist\n"]
    needed = set()
    for cell in used:
        match = CELL_NAME.match(cell)
        if not match or match.group(1) not in modules:
            fail(f"no model for cell {cell}")
        base = match.group(1)
        family = re.sub(r"x\d.*$", "", base)
        body = modules[base][0]
        if CLOCK_GATE.match(cell) and clock_gates:
            renamed = project_texts[clock_gates[0]].replace(clock_gates[0], cell, 1)
            parts.append(f"`timescale 1ns/10ps\n{renamed}\n")
            continue
        if family in FLOP_MODELS:
            ports, declarations = FLOP_MODELS[family]
            parts.append(f"`timescale 1ns/10ps\nmodule {cell} ({ports});\n  {declarations}\nendmodule\n")
            continue
        uses = [name for name in primitives if re.search(rf"\b{name}\b", body)]
        if any(primitives[name].lstrip().startswith("primitive") and "reg " in primitives[name] for name in uses):
            fail(f"no nonblocking model for the sequential cell {cell}")
        needed.update(uses)
        renamed = body.replace(base + KIT_SUFFIX, cell, 1)
        parts.append(f"`timescale 1ns/10ps\n`celldefine\n{renamed}\n`endcelldefine\n")
    for name in sorted(needed):
        parts.append(primitives[name] + "\n")
    Path(path).write_text("\n".join(parts))
    log(f"models of {len(used)} cell types written to {path}")


# Swap the scan inputs of two flops of one chain
def write_swapped(netlist, chains, chain, first, second, path):
    flops = chains[chain][4]
    names = [flops[first], flops[second]]
    statements = list(netlist.statements)
    nets = [netlist.pins[name]["SI"] for name in names]
    for name, old, new in zip(names, nets, reversed(nets)):
        index = netlist.position[name]
        statements[index] = re.sub(rf"\.SI\(\s*{re.escape(old)}\s*\)",
                                   lambda _match, net=new: f".SI({net} )", statements[index], count=1)
    Path(path).write_text(";".join(statements))
    log(f"scan inputs of {names[0]} and {names[1]} (chain {chain}, flops {first} and {second}) swapped in {path}")


# Leave the scan input of one flop of a chain unconnected
def write_cut(netlist, chains, chain, index, path):
    name = chains[chain][4][index]
    statements = list(netlist.statements)
    position = netlist.position[name]
    statements[position] = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]*)\s*\)", ".SI()", statements[position], count=1)
    Path(path).write_text(";".join(statements))
    log(f"scan input of {name} (chain {chain}, flop {index}) cut in {path}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--project-models", nargs="*", default=[], help="the project's macro and clock gate models")
    parser.add_argument("--models", help="write the cell models that the netlist needs, and trace only if asked")
    parser.add_argument("--include", help="write the chain lengths and parities for the testbench")
    parser.add_argument("--swap", nargs=4, metavar=("CHAIN", "FIRST", "SECOND", "OUT"),
                        help="write a copy with the scan inputs of two flops of a chain swapped")
    parser.add_argument("--cut", nargs=3, metavar=("CHAIN", "INDEX", "OUT"),
                        help="write a copy with the scan input of one flop of a chain unconnected")
    parser.add_argument("--spare-prefix", help="name prefix of the spare flops, which join no chain")
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    modules, primitives = read_kit_models(args.kit_models)
    project_outputs, project_texts = read_project_models(args.project_models)
    netlist = Netlist(args.netlist)

    # Write the models
    if args.models:
        write_models(netlist, modules, primitives, project_texts, args.models)
        if not (args.include or args.swap or args.cut):
            return

    # Trace every chain and stop on a structural fault
    chains, errors = trace(netlist, make_outputs_of(modules, project_outputs), args.spare_prefix)
    if errors:
        for error in errors:
            print(f"scan: {error}")
        fail(f"scan trace: {len(errors)} faults in {len(chains)} chains")
    total = sum(length for _, _, length, _, _ in chains)
    log(f"{total} flops in {len(chains)} chains, each on its own clock")

    # Write the chain table and the broken copies
    if args.include:
        write_include(chains, args.include)
    if args.swap:
        chain, first, second, out = args.swap
        write_swapped(netlist, chains, int(chain), int(first), int(second), out)
    if args.cut:
        chain, index, out = args.cut
        write_cut(netlist, chains, int(chain), int(index), out)


if __name__ == "__main__":
    main()
