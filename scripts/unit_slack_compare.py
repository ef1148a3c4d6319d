# Control registers that the flavour swap took below a metal fix's slack

import argparse
import sys


class ReportError(Exception):
    pass


# Read a report of make unit-slack: register, unit, slack and fix of each control register
def read_report(path):
    registers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["unit", "register", "slack_ps", "fix", "start"]:
            raise ReportError(f"{path}: not a report of make unit-slack (header {header})")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                unit, register, slack, fix, start = fields
                slack = float(slack)
            except ValueError:
                raise ReportError(f"{path} line {number}: unparsed line '{line.rstrip()}'")
            if fix not in ("metal", "base"):
                raise ReportError(f"{path} line {number}: fix '{fix}' is neither metal nor base")
            if register in registers:
                raise ReportError(f"{path} line {number}: {register} is listed twice")
            registers[register] = (unit, slack, fix, start)
    if not registers:
        raise ReportError(f"{path}: no control register")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report on the database before the swap")
    parser.add_argument("after", help="report on the final database")
    arguments = parser.parse_args()
    before = read_report(arguments.before)
    after = read_report(arguments.after)
    print(f"unit slack: {len(before)} control registers before the swap, {len(after)} after it")

    # Both reports must time the same registers
    missing = sorted(set(before) ^ set(after))
    if missing:
        raise ReportError(f"{len(missing)} registers are timed in one report only, the first {missing[0]}")

    # Count the registers without a metal fix, by unit, before and after
    units = sorted({unit for unit, _, _, _ in before.values()})
    print(f"{'unit':16s} {'before':>7s} {'after':>7s}")
    for unit in units:
        counts = [sum(1 for entry in report.values() if entry[0] == unit and entry[2] == "base")
                  for report in (before, after)]
        print(f"{unit:16s} {counts[0]:7d} {counts[1]:7d}")
    base_before = sum(1 for entry in before.values() if entry[2] == "base")
    base_after = sum(1 for entry in after.values() if entry[2] == "base")
    print(f"{'all':16s} {base_before:7d} {base_after:7d}")

    # A register without a metal fix after the swap must have had none before it
    lost = sorted(register for register, entry in after.items() if entry[2] == "base" and before[register][2] == "metal")
    for register in lost:
        unit, slack, _, start = after[register]
        print(f"FAIL unit slack: {register} ({unit}) {before[register][1]:.1f} ps before the swap, "
              f"{slack:.1f} ps after it, from {start}")
    if lost:
        print(f"FAIL unit slack: control registers that the swap took below a metal fix's slack: {len(lost)}")
        sys.exit(1)
    print(f"PASS unit slack: {base_after} control registers without a metal fix after the swap, "
          f"each without one before it ({base_before})")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL unit slack: {error}")
        sys.exit(1)
