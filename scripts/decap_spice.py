#!/usr/bin/env python3
# Decoupling cell capacitance and leakage

import argparse
import gzip
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ["DECAPx1_ASAP7_75t_L", "DECAPx2_ASAP7_75t_L", "DECAPx4_ASAP7_75t_L",
         "DECAPx6_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"]
CORNERS = ["TT", "SS", "FF"]

# The kit's model cards carry these BSIM-CMG parameters, which the compiled model
# does not take. ngspice ignores them with a warning, and any other warning fails.
IGNORED_MODEL_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

# Capacitance comes from an AC analysis at a frequency far below the corner that
# the on-resistance of the feeding transistor sets (well above 10 GHz for these cells).
AC_FREQUENCY = 1e6
SPICE_TIMEOUT = 120


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"environment: {name} is not set")
    return value


def read_text(path):
    if not os.path.isfile(path):
        fail(f"input: {path} not found")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_subcircuits(path):
    lines = []
    for line in read_text(path).splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "devices": []}
        elif keyword == ".ENDS":
            current = None
        elif current is not None:
            subcircuits[current]["devices"].append(words)
    return subcircuits


def read_cell_widths(path):
    widths = {}
    for name, width, height in re.findall(
            r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read_text(path), re.M | re.S):
        widths[name] = (float(width), float(height))
    return widths


def read_corner(path):
    text = read_text(path)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)\s*;", text, re.M)
    if not voltage or not temperature:
        fail(f"liberty: no nom_voltage or nom_temperature in {path}")
    return float(voltage.group(1)), float(temperature.group(1))


def spice_devices(cell, subcircuit):
    """Rewrite the netlist's transistors as instances of the compiled BSIM-CMG model."""
    devices = []
    gates = []
    for words in subcircuit["devices"]:
        if not words[0].upper().startswith("M") or len(words) < 6:
            fail(f"netlist: {cell} holds '{' '.join(words)}', which is not a transistor")
        name, drain, gate, source, bulk, model = words[:6]
        parameters = [word for word in words[6:] if word.split("=")[0].lower() in ("l", "nfin")]
        if not any(word.lower().startswith("nfin=") for word in parameters):
            fail(f"netlist: {cell} device {name} has no nfin")
        if model.startswith("nmos"):
            polarity = "n"
        elif model.startswith("pmos"):
            polarity = "p"
        else:
            fail(f"netlist: {cell} device {name} uses model {model}")
        # The compiled model is found only for instance names that begin with N
        devices.append(f"N{name} {drain} {gate} {source} {bulk} {model} {' '.join(parameters)}")
        if gate not in subcircuit["ports"]:
            gates.append((gate.lower(), polarity))
    return devices, gates


def write_deck(path, cell, subcircuit, corner, voltage, temperature, models, osdi):
    devices, gates = spice_devices(cell, subcircuit)
    nodes = {"VDD": "vdd", "VSS": "0"}
    ports = " ".join(nodes[port.upper()] for port in subcircuit["ports"])

    # start each tie net in its intended state, n gates high and p gates low
    nodesets = [f".nodeset v(x1.{gate})={voltage if polarity == 'n' else 0}" for gate, polarity in gates]
    checks = []
    for index, (gate, polarity) in enumerate(gates):
        checks.append(f"let gate_{index} = v(x1.{gate})")
        checks.append(f"echo decap_result gate {gate} {polarity} $&gate_{index}")

    deck = [
        f"* {cell} between VDD and VSS, {corner} {voltage} V {temperature} C",
        f".include {models}",
        f".subckt {cell} {' '.join(subcircuit['ports'])}",
        *devices,
        ".ends",
        # Tighten the tolerances, because the leakage is a few pA through on-transistors
        # of about 0.1 mS, and the default vntol of 1 uV leaves it uncertain by 0.5 pA.
        # The operating point is close to not converging at these settings, so each run has a time-out.
        ".option vntol=1e-12 abstol=1e-17 reltol=1e-8",
        f".temp {temperature}",
        f"X1 {ports} {cell}",
        f"VSUPPLY vdd 0 dc {voltage} ac 1",
        *nodesets,
        ".control",
        f"pre_osdi {osdi}",
        "op",
        "let leakage_current = -i(vsupply)",
        "echo decap_result leakage_current $&leakage_current",
        *checks,
        f"ac lin 1 {AC_FREQUENCY} {AC_FREQUENCY}",
        f"let capacitance = -imag(i(vsupply)) / (2 * pi * {AC_FREQUENCY})",
        "echo decap_result capacitance $&capacitance",
        ".endc",
        ".end",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(deck) + "\n")
    return len(gates)


def run_deck(deck, log, label):
    try:
        result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=SPICE_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{label}: ngspice ran past {SPICE_TIMEOUT} s on {deck}")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if result.returncode != 0:
        fail(f"{label}: ngspice exit status {result.returncode}, see {log}")

    # check every warning and error line
    for line in output.splitlines():
        lower = line.lower()
        ignored = re.match(r"\s*unrecognized parameter \((\w+)\) - ignored", lower)
        if ignored:
            if ignored.group(1) not in IGNORED_MODEL_PARAMETERS:
                fail(f"{label}: ngspice ignored model parameter {ignored.group(1)}, see {log}")
            continue
        if re.search(r"error|fatal|abort|singular|too small|failed|no convergence|unknown|not found", lower):
            fail(f"{label}: ngspice printed '{line.strip()}', see {log}")
        if "warning" in lower and "model issue" not in lower:
            fail(f"{label}: ngspice printed '{line.strip()}', see {log}")

    results = {"gates": []}
    for line in output.splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "decap_result":
            continue
        try:
            value = float(words[-1])
        except ValueError:
            fail(f"{label}: unparsed result '{line.strip()}', see {log}")
        if words[1] == "gate":
            results["gates"].append((words[2], words[3], value))
        else:
            results[words[1]] = value
    return results


def measure(out_dir, cell, subcircuit, corner, voltage, temperature, models, osdi):
    label = f"{cell} {corner}"
    deck = os.path.join(out_dir, f"{cell}_{corner}.sp")
    log = os.path.join(out_dir, f"{cell}_{corner}.log")
    gate_count = write_deck(deck, cell, subcircuit, corner, voltage, temperature, models, osdi)
    results = run_deck(deck, log, label)

    # check the measurements and the operating state
    for key in ("leakage_current", "capacitance"):
        value = results.get(key)
        if value is None:
            fail(f"{label}: no {key} in {log}")
        if not math.isfinite(value) or value <= 0:
            fail(f"{label}: {key} is {value}, not a positive number")
    if len(results["gates"]) != gate_count:
        fail(f"{label}: {len(results['gates'])} of {gate_count} gate voltages in {log}")
    for gate, polarity, value in results["gates"]:
        target = voltage if polarity == "n" else 0.0
        if abs(value - target) > 0.1 * voltage:
            fail(f"{label}: gate net {gate} settled at {value:.3f} V, not {target:.2f} V")
    return results["capacitance"], results["leakage_current"]


def write_rst(path, command, rows, corners, conditions, sources):
    cells = list(dict.fromkeys(row["cell"] for row in rows))
    table = {(row["cell"], row["corner"]): row for row in rows}
    corner_text = ", ".join(f"{corner} ({conditions[corner][0]:.2f} V, {conditions[corner][1]:g} C)"
                            for corner in corners)

    def list_table(title, header, body):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + body:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        return lines + [""]

    capacitance_body = []
    leakage_body = []
    for cell in cells:
        width, height = table[(cell, corners[0])]["size"]
        area = width * height
        capacitance_body.append([cell, f"{width:.3f}"]
                                + [f"{table[(cell, corner)]['capacitance'] * 1e15:.3f}" for corner in corners]
                                + [f"{table[(cell, corner)]['capacitance'] * 1e15 / area:.2f}" for corner in corners])
        leakage_body.append([cell, str(table[(cell, corners[0])]["fins"])]
                            + [f"{table[(cell, corner)]['leakage_power'] * 1e9:.3g}" for corner in corners])

    lines = [
        f".. Generated by {command} (make decap-table). Do not edit by hand.",
        f".. Netlists: {sources['netlist']}. Models: {sources['models']}. Widths: {sources['lef']}.",
        "",
        "The figures are measured with ngspice on the transistor netlists of the kit,",
        "without wiring parasitics. The capacitance between VDD and VSS is taken from an",
        f"AC analysis of the supply current at {AC_FREQUENCY / 1e6:g} MHz about the operating point at the",
        "supply voltage, as C = Im(I) / (2 pi f). The leakage is the supply current of that",
        "operating point times the supply voltage. Every transistor of these cells is on",
        "with no drain-to-source voltage, so the leakage is gate tunnelling current alone.",
        "The simulator resolves it to about 0.2 pA, a few percent of the smallest cell's.",
        f"Corners: {corner_text}.",
        "",
    ]
    lines += list_table("Capacitance between VDD and VSS",
                        ["Cell", "Width (um)"] + [f"{corner} (fF)" for corner in corners]
                        + [f"{corner} (fF/um2)" for corner in corners],
                        capacitance_body)
    lines += list_table("Leakage power",
                        ["Cell", "Fins"] + [f"{corner} (nW)" for corner in corners],
                        leakage_body)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Measure decoupling cells with ngspice")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default="build/decap")
    parser.add_argument("--rst")
    args = parser.parse_args()

    pdk_root = environment_path("PDK_ROOT")
    flow_home = environment_path("FLOW_HOME")
    netlist = os.path.join(pdk_root, "asap7/netlist/asap7sc7p5t_28_L.cdl")
    osdi = os.path.join(pdk_root, "asap7/models/osdi/bsimcmg.osdi")
    platform = os.path.join(flow_home, "platforms/asap7")
    lef = os.path.join(platform, "lef/asap7sc7p5t_28_L_1x_220121a.lef")
    if shutil.which("ngspice") is None:
        fail("environment: ngspice is not on PATH")
    if not os.path.isfile(osdi):
        fail(f"input: {osdi} not found")

    # read the cells, their sizes and the corners
    print(f"decap: reading {netlist}")
    subcircuits = read_subcircuits(netlist)
    widths = read_cell_widths(lef)
    for cell in args.cells:
        if cell not in subcircuits:
            fail(f"netlist: {cell} is not in {netlist}")
        if cell not in widths:
            fail(f"lef: {cell} is not in {lef}")
        if sorted(port.upper() for port in subcircuits[cell]["ports"]) != ["VDD", "VSS"]:
            fail(f"netlist: {cell} has ports {subcircuits[cell]['ports']}, not VDD and VSS")
    conditions = {}
    for corner in args.corners:
        liberty = os.path.join(platform, f"lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz")
        conditions[corner] = read_corner(liberty)
        models = os.path.join(pdk_root, f"asap7/models/ngspice/7nm_{corner}.pm")
        if not os.path.isfile(models):
            fail(f"input: {models} not found")
        print(f"decap: corner {corner} at {conditions[corner][0]:.2f} V and {conditions[corner][1]:g} C, "
              f"from {os.path.basename(liberty)}")
    os.makedirs(args.out, exist_ok=True)

    # simulate each cell at each corner
    rows = []
    for cell in args.cells:
        fins = sum(int(word.split("=")[1]) for words in subcircuits[cell]["devices"]
                   for word in words if word.lower().startswith("nfin="))
        for corner in args.corners:
            voltage, temperature = conditions[corner]
            models = os.path.join(pdk_root, f"asap7/models/ngspice/7nm_{corner}.pm")
            capacitance, current = measure(args.out, cell, subcircuits[cell], corner,
                                           voltage, temperature, models, osdi)
            rows.append({"cell": cell, "corner": corner, "size": widths[cell], "fins": fins,
                         "capacitance": capacitance, "leakage_current": current,
                         "leakage_power": current * voltage})
            print(f"decap: {cell} {corner}: {capacitance * 1e15:.3f} fF, {current * 1e12:.3g} pA")

    # print the table
    print()
    print(f"{'Cell':<22}{'Corner':<8}{'V':>6}{'T (C)':>7}{'Width um':>10}{'Fins':>6}"
          f"{'C fF':>9}{'fF/um2':>9}{'fF/fin':>8}{'I pA':>9}{'P nW':>10}")
    for row in rows:
        voltage, temperature = conditions[row["corner"]]
        width, height = row["size"]
        capacitance = row["capacitance"] * 1e15
        print(f"{row['cell']:<22}{row['corner']:<8}{voltage:>6.2f}{temperature:>7g}{width:>10.3f}{row['fins']:>6}"
              f"{capacitance:>9.3f}{capacitance / (width * height):>9.2f}{capacitance / row['fins']:>8.4f}"
              f"{row['leakage_current'] * 1e12:>9.3g}{row['leakage_power'] * 1e9:>10.3g}")

    if args.rst:
        sources = {
            "netlist": "asap7/netlist/asap7sc7p5t_28_L.cdl",
            "models": "asap7/models/ngspice/7nm_{" + ",".join(args.corners) + "}.pm with BSIM-CMG",
            "lef": "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        }
        command = "scripts/decap_spice.py --rst " + args.rst
        write_rst(args.rst, command, rows, args.corners, conditions, sources)
        print(f"decap: wrote {args.rst}")
    print(f"decap: {len(rows)} measurements passed")


if __name__ == "__main__":
    main()
