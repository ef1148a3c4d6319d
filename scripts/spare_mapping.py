#!/usr/bin/env python3
# Gate count of one module mapped with the flow's cells and with the spare kinds only

import argparse
import gzip
import os
import re
import subprocess
import sys


def settings(name):
    script = f"source flow/settings.tcl; puts [concat {{*}}${name}]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def gate_counts(log):
    counts = {}
    stat = log.rsplit("Number of cells", 1)[-1] if "Number of cells" in log else log
    block = re.findall(r"^\s+(\d+)\s+(\w+_ASAP7_75t_\w+)\s*$", stat, re.M)
    for count, cell in block:
        counts[cell] = int(count)
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="srio_tx_assembler")
parser.add_argument("--rtl", nargs="+", default=["rtl/srio_pkg.sv", "rtl/srio_tx_assembler.sv"])
parser.add_argument("--work", default="build/spare_mapping")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# Slow-corner LVT Liberty of the combinational groups, unpacked for the mapper
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = []
names = set()
for group in ["SIMPLE", "AO", "OA", "INVBUF"]:
    found = [f for f in os.listdir(lib_dir) if re.match(rf"asap7sc7p5t_{group}_LVT_SS_nldm_2.*\.lib", f)]
    if len(found) != 1:
        sys.exit(f"FAIL spare mapping: no single {group} LVT SS Liberty in {lib_dir}")
    text = liberty_text(os.path.join(lib_dir, found[0]))
    path = os.path.join(args.work, f"{group}.lib")
    with open(path, "w") as handle:
        handle.write(text)
    libraries.append(path)
    names |= set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
print(f"spare mapping: {len(names)} combinational cells read")
found = [f for f in os.listdir(lib_dir) if re.match(r"asap7sc7p5t_SEQ_LVT_SS_nldm_2.*\.lib", f)]
if len(found) != 1:
    sys.exit(f"FAIL spare mapping: no single SEQ LVT SS Liberty in {lib_dir}")
sequential = os.path.join(args.work, "SEQ.lib")
with open(sequential, "w") as handle:
    handle.write(liberty_text(os.path.join(lib_dir, found[0])))

# The flow's cells: all but its don't-use patterns; the spare kinds: the gates of one group
flow_patterns = settings("dont_use_cells").split()
flow_bar = [n for n in names if any(re.fullmatch(p.replace("*", ".*"), n) for p in flow_patterns)]
group = settings("spare_group").split()
spare_gates = {group[i] for i in range(0, len(group), 2)} & names
if not spare_gates:
    sys.exit("FAIL spare mapping: no gate of the spare group is in the Liberty")
spare_bar = [n for n in names if n not in spare_gates]

results = {}
for label, barred in [("flow", flow_bar), ("spare", spare_bar)]:
    script = os.path.join(args.work, f"{label}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {args.top} {' '.join(args.rtl)}\n")
        handle.write(f"synth -top {args.top} -flatten\n")
        handle.write(f"dfflibmap -liberty {sequential}\n")
        handle.write("abc " + " ".join(f"-liberty {lib}" for lib in libraries) + " "
                     + " ".join(f"-dont_use {name}" for name in sorted(barred)) + "\n")
        handle.write("opt_clean\nstat\n")
    print(f"spare mapping: mapping {args.top} with the {label} cells")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, f"{label}.log"), script],
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
    if run.returncode != 0:
        sys.exit(f"FAIL spare mapping: yosys stopped on the {label} run; see {args.work}/{label}.log")
    with open(os.path.join(args.work, f"{label}.log")) as handle:
        counts = {cell: count for cell, count in gate_counts(handle.read()).items() if cell in names}
    if not counts:
        sys.exit(f"FAIL spare mapping: no mapped cell in the {label} run's statistics")
    results[label] = counts

flow_total = sum(results["flow"].values())
spare_total = sum(results["spare"].values())
print(f"flow cells:  {flow_total} gates")
print(f"spare kinds: {spare_total} gates, {spare_total / flow_total:.2f} times as many")
for cell, count in sorted(results["spare"].items(), key=lambda item: -item[1]):
    print(f"  {cell:24s} {count:6d}  {100 * count / spare_total:5.1f}%")
print("PASS spare mapping")
