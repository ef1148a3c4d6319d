#!/usr/bin/env python3
# Netlist of a spare patch (eco/NAME/spares.tcl) on the released netlist, for the proof before the
# layout: each patch gate becomes a new instance of its kind, and each moved pin is reconnected

import re
import subprocess
import sys

SUFFIX = '_ASAP7_75t_L'
OUTPUT_PIN = 'Y'
INPUTS = {'AO21x1': 'A1 A2 B', 'AO32x1': 'A1 A2 A3 B1 B2', 'AND2x2': 'A B', 'NAND2x1': 'A B', 'NOR2x1': 'A B',
          'OR2x2': 'A B', 'XNOR2x2': 'A B', 'INVx1': 'A', 'BUFx2': 'A'}


def read_patch(path):
    # let Tcl read the lists, one gate or move a line
    script = ('source {%s}\n'
              'foreach g $spare_gates {lassign $g n k p; puts "G\\t$n\\t$k\\t[join $p \\t]"}\n'
              'foreach m $spare_moves {lassign $m i p n; puts "M\\t$i\\t$p\\t$n"}\n' % path)
    text = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, check=True).stdout
    gates, moves = [], []
    for line in text.splitlines():
        fields = line.split('\t')
        if fields[0] == 'G':
            gates.append((fields[1], fields[2], dict(zip(fields[3::2], fields[4::2]))))
        elif fields[0] == 'M':
            moves.append((fields[1], fields[2], fields[3]))
        else:
            sys.exit(f'eco_spare_netlist: unexpected line {line!r}')
    return gates, moves


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def main():
    netlist, patch, out = sys.argv[1:4]
    gates, moves = read_patch(patch)
    text = open(netlist).read()
    names = {gate[0] for gate in gates}
    declared = set(re.findall(r'^\s*wire\s+\\?(\S+?)\s*;', text, re.M))
    for gate, kind, pins in gates:
        if kind not in INPUTS or set(pins) - set(INPUTS[kind].split()):
            sys.exit(f'eco_spare_netlist: gate {gate}: {kind} is no spare kind with pins {sorted(pins)}')
        for net in pins.values():
            if net not in names and net not in declared and not re.search(r'[(.]' + re.escape(verilog_name(net)).replace('\\ ', '\\s*') + r'\s*\)', text):
                sys.exit(f'eco_spare_netlist: gate {gate}: net {net} is not in {netlist}')
    for inst, pin, net in moves:
        head = re.search(r'^\s*\w+\s+' + re.escape(verilog_name(inst)).replace('\\ ', '\\s*') + r'\s*\(', text, re.M)
        if not head:
            sys.exit(f'eco_spare_netlist: no instance {inst}')
        end = text.index(');', head.end())
        body = text[head.end():end]
        pattern = re.compile(r'\.' + pin + r'\((\\\S+\s|[^()\s]+)\)')
        if len(pattern.findall(body)) != 1:
            sys.exit(f'eco_spare_netlist: {inst} has no single pin {pin}')
        body = pattern.sub(lambda m: f'.{pin}({verilog_name(net)})', body)
        text = text[:head.end()] + body + text[end:]
    # declare the new nets ahead of their first use
    first_wire = re.search(r'^\s*wire\s', text, re.M)
    if not first_wire:
        sys.exit(f'eco_spare_netlist: no wire declaration in {netlist}')
    wires = ''.join(f'  wire {verilog_name(gate)};\n' for gate, _, _ in gates)
    text = text[:first_wire.start()] + wires + text[first_wire.start():]
    lines = []
    for gate, kind, pins in gates:
        # inputs that the patch leaves stay on the group's tie-low net
        connections = [f'.{pin}({verilog_name(pins[pin])})' if pin in pins else f".{pin}(1'b0)"
                       for pin in INPUTS[kind].split()]
        connections.append(f'.{OUTPUT_PIN}({verilog_name(gate)})')
        lines.append(f'  {kind}{SUFFIX} eco_{gate} ({", ".join(connections)});')
    position = text.rindex('endmodule')
    text = text[:position] + '\n'.join(lines) + '\n' + text[position:]
    open(out, 'w').write(text)
    print(f'eco_spare_netlist: {len(gates)} gates, {len(moves)} moved pins, written to {out}')


main()
