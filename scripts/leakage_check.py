# Standard-cell leakage of a layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import CORNERS, TableError, fail, open_text, read_cell_libraries, read_physical_only


# Read the components of a DEF
def read_components(path):
    components = {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                if not components:
                    fail(f"{path}: no component in the COMPONENTS section")
                return components
            if inside and line.startswith("- "):
                words = line.split()
                if len(words) < 3:
                    fail(f"{path}: unparsed component line '{line}'")
                components[words[1]] = words[2]
    fail(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-ss-mw", type=float, required=True)
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty and LEF files cannot be found")
    platform = os.path.join(flow_home, "platforms", "asap7")

    # Load the cells and the layout
    libraries, conditions = read_cell_libraries(os.path.join(platform, "lib", "NLDM"))
    physical_only = read_physical_only(os.path.join(platform, "lef"))
    components = read_components(arguments.def_file)
    print(f"leakage: {len(components)} components in {arguments.def_file}")

    # Sum each corner by flavour; memories stay out, and physical-only cells have no Liberty
    totals = {}
    for corner in CORNERS:
        by_vt = {"R": 0.0, "L": 0.0, "SL": 0.0}
        for name, master in components.items():
            if master.startswith(("fakeram", "fakeregfile")):
                continue
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not vt:
                fail(f"{name} ({master}) has no flavour suffix")
            cell = libraries[corner].get(master)
            if master in physical_only and (cell is None or cell["leakage_w"] is None):
                continue
            if cell is None or cell["leakage_w"] is None:
                fail(f"{name} ({master}) has no leakage in the {corner} Liberty")
            by_vt[vt.group(1)] += cell["leakage_w"] * 1e3
        totals[corner] = sum(by_vt.values())
        voltage, temperature = conditions[corner]
        print(f"leakage: {corner} ({voltage} V, {temperature} C) {totals[corner]:.4f} mW: RVT {by_vt['R']:.4f}, "
              f"LVT {by_vt['L']:.4f}, SLVT {by_vt['SL']:.4f}")

    # Judge the slow corner, which leaks most
    if totals["SS"] > arguments.max_ss_mw:
        print(f"FAIL leakage: {totals['SS']:.4f} mW at SS, above {arguments.max_ss_mw:.4f} mW")
        sys.exit(1)
    print(f"PASS leakage: {totals['SS']:.4f} mW at SS, at most {arguments.max_ss_mw:.4f} mW")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"FAIL leakage: {error}")
        sys.exit(1)
