#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import fnmatch
import gzip
import hashlib
import heapq
import itertools
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import defaultdict, deque

START = time.time()
CONST0 = "1'b0"
CONST1 = "1'b1"
SCAN_ENABLE_PINS = {'SE', 'SCE', 'TE'}
TCL_LISTS = ('eco_nets', 'eco_cells', 'eco_registers', 'eco_pins', 'eco_reconnect', 'eco_remove')


class EcoError(Exception):
    pass


def say(message):
    print(f'[{time.time() - START:7.1f} s] {message}', flush=True)


def module_of(name):
    depth = 0
    for index in range(len(name) - 1, -1, -1):
        char = name[index]
        if char == ']':
            depth += 1
        elif char == '[':
            depth -= 1
        elif char == '.' and depth == 0:
            return name[:index]
    return ''


def register_base(name):
    return name.split('$', 1)[0]


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'(?:\s+|\\\r?\n|/\*.*?\*/)*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.S)
LIB_BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
LIB_VALUE = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n{}]*)[ \t]*;?', re.S)
LIB_CELL = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
LIB_TYPE = re.compile(r'\btype\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
KEEP_GROUPS = {'pin', 'bus', 'bundle', 'ff', 'latch', 'ff_bank', 'latch_bank', 'memory', 'statetable', 'test_cell'}
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")


def lib_token(text, pos):
    match = LIB_TOKEN.match(text, pos)
    if not match:
        return None, len(text)
    return match.group(1), match.end()


def skip_group(text, pos):
    depth = 1
    for match in LIB_BRACE.finditer(text, pos):
        token = match.group(0)
        if token == '{':
            depth += 1
        elif token == '}':
            depth -= 1
            if depth == 0:
                return match.end()
    raise EcoError('liberty: unbalanced braces')


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        token = token[1:-1]
    return re.sub(r'\\\r?\n', ' ', token)


def parse_group_body(text, pos, keep):
    attributes = {}
    groups = []
    while True:
        token, pos = lib_token(text, pos)
        if token is None:
            raise EcoError('liberty: unexpected end of file')
        if token == '}':
            return attributes, groups, pos
        if token == ';':
            continue
        name = token
        token, pos = lib_token(text, pos)
        if token == ':':
            # A simple attribute ends at its semicolon or, where that is missing, at the line end
            match = LIB_VALUE.match(text, pos)
            attributes[name] = unquote(match.group(1).strip())
            pos = match.end()
        elif token == '(':
            arguments = []
            depth = 1
            while True:
                token, pos = lib_token(text, pos)
                if token is None:
                    raise EcoError('liberty: unexpected end of file in arguments')
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                elif token != ',':
                    arguments.append(unquote(token))
            token, next_pos = lib_token(text, pos)
            if token == '{':
                pos = next_pos
                if name in keep:
                    sub_attributes, sub_groups, pos = parse_group_body(text, pos, keep)
                    groups.append((name, arguments, sub_attributes, sub_groups))
                else:
                    pos = skip_group(text, pos)
            elif token == ';':
                pos = next_pos
                attributes.setdefault(name, ' '.join(arguments))
        else:
            raise EcoError(f'liberty: unexpected {token!r} after {name!r}')


def compile_function(expression, where):
    tokens = []
    pos = 0
    text = expression.strip()
    while pos < len(text):
        match = EXPR_TOKEN.match(text, pos)
        if not match:
            if text[pos:].strip() == '':
                break
            raise EcoError(f'liberty: cannot read function "{expression}" of {where}')
        tokens.append(match.group(1))
        pos = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # Precedence as the usual timers read it: OR, then AND, then XOR, then NOT
    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_xor():
        left = parse_unary()
        while peek() == '^':
            take()
            left = ('xor', [left, parse_unary()])
        return left

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', [parse_unary()])
        value = parse_primary()
        while peek() == "'":
            take()
            value = ('not', [value])
        return value

    def parse_primary():
        token = take() if peek() is not None else None
        if token == '(':
            value = parse_or()
            if peek() != ')':
                raise EcoError(f'liberty: unbalanced function "{expression}" of {where}')
            take()
            return value
        if token in ('0', '1'):
            return ('const', int(token))
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise EcoError(f'liberty: cannot read function "{expression}" of {where}')
        if token not in names:
            names.append(token)
        return ('var', token)

    tree = parse_or()
    if index != len(tokens):
        raise EcoError(f'liberty: trailing tokens in function "{expression}" of {where}')
    arguments = ''.join(f', v{i}' for i in range(len(names)))
    function = eval(f'lambda M{arguments}: {tree_source(tree, names)}')
    return function, names, tree


def tree_source(tree, names):
    kind, value = tree
    if kind == 'var':
        return f'v{names.index(value)}'
    if kind == 'const':
        return 'M' if value else '0'
    parts = [tree_source(child, names) for child in value]
    if kind == 'not':
        return f'(M ^ {parts[0]})'
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(parts) + ')'


def truth(function, names, values):
    return function(1, *[values[name] for name in names]) & 1


class LibCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.bus = {}
        self.functions = {}
        self.missing_functions = set()
        self.kind = 'comb'
        self.state_vars = None
        self.data_pin = None
        self.positive = True
        self.scan_pins = set()
        self.async_pins = []
        self.constant = None
        self.trees = {}
        self.unary = None
        self.affine = {}
        self.out_parity = {}

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction in ('output', 'inout')]

    def observed_inputs(self):
        if self.kind == 'ff':
            return [self.data_pin] + self.async_pins
        return [pin for pin in self.inputs() if pin not in self.clock_pins]


class Library:
    def __init__(self, paths, wanted):
        self.cells = {}
        self.types = {}
        located = {}
        for path in paths:
            say(f'liberty: reading {path}')
            opener = gzip.open if path.endswith('.gz') else open
            try:
                with opener(path, 'rt', errors='replace') as handle:
                    text = handle.read()
            except OSError as error:
                raise EcoError(f'liberty: cannot read {path}: {error}')
            for match in LIB_TYPE.finditer(text):
                attributes, _, _ = parse_group_body(text, match.end(), set())
                if 'bit_from' in attributes and 'bit_to' in attributes:
                    self.types[match.group(1)] = (int(attributes['bit_from']), int(attributes['bit_to']))
            for match in LIB_CELL.finditer(text):
                name = match.group(1)
                if name in wanted and name not in located:
                    located[name] = path
                    attributes, groups, _ = parse_group_body(text, match.end(), KEEP_GROUPS)
                    self.cells[name] = self.build(name, attributes, groups)
        missing = sorted(set(wanted) - set(self.cells))
        self.missing = missing
        say(f'liberty: {len(self.cells)} cells read, {len(missing)} masters not found')

    def build(self, name, attributes, groups):
        cell = LibCell(name)
        functions = {}
        ff_group = None
        for group_name, arguments, group_attributes, sub_groups in groups:
            if group_name == 'pin':
                for pin in arguments:
                    self.add_pin(cell, pin, group_attributes, functions)
            elif group_name == 'bus':
                base = arguments[0]
                bus_type = group_attributes.get('bus_type')
                if bus_type not in self.types:
                    raise EcoError(f'liberty: bus {base} of {name} has an unknown type {bus_type}')
                first, last = self.types[bus_type]
                step = -1 if first >= last else 1
                bits = [f'{base}[{i}]' for i in range(first, last + step, step)]
                cell.bus[base] = bits
                for bit in bits:
                    self.add_pin(cell, bit, group_attributes, functions)
            elif group_name in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                if group_name != 'ff':
                    cell.kind = 'unsupported:' + group_name
                ff_group = (arguments, group_attributes)
            elif group_name == 'memory':
                cell.kind = 'macro'
        if 'clock_gating_integrated_cell' in attributes:
            cell.kind = 'icg'
        if cell.kind == 'comb' and ff_group is not None:
            cell.kind = 'ff'
        if cell.kind == 'comb' and not cell.direction:
            cell.kind = 'physical'
        if cell.kind == 'ff':
            self.build_ff(cell, ff_group, functions)
        elif cell.kind == 'comb':
            for pin in cell.outputs():
                if pin in functions:
                    function, names, tree = compile_function(functions[pin], f'{name}/{pin}')
                    cell.functions[pin] = (function, names)
                    cell.trees[pin] = tree
                else:
                    cell.missing_functions.add(pin)
            if not cell.inputs() and len(cell.functions) == 1:
                function, names = next(iter(cell.functions.values()))
                if not names:
                    cell.constant = function(1) & 1

            # Note exclusive-or cells, whose outputs the proofs treat as sums
            for pin, (function, names) in cell.functions.items():
                if 2 <= len(names) < 11:
                    columns, mask = projections(len(names))
                    table = function(mask, *columns) & mask
                    constant = table & 1
                    used = [name for index, name in enumerate(names) if (table >> (1 << index) & 1) != constant]
                    expected = mask if constant else 0
                    for index, name in enumerate(names):
                        if name in used:
                            expected ^= columns[index]
                    if expected == table and len(used) >= 2:
                        cell.affine[pin] = (constant, used)

            # Note buffers and inverters, which the proofs look through
            if len(cell.inputs()) == 1 and len(cell.functions) == 1 and not cell.missing_functions:
                function, names = next(iter(cell.functions.values()))
                if names == cell.inputs():
                    low, high = function(1, 0) & 1, function(1, 1) & 1
                    if low != high:
                        cell.unary = low
        return cell

    def add_pin(self, cell, pin, attributes, functions):
        direction = attributes.get('direction', '')
        if direction == 'internal':
            return
        cell.direction[pin] = direction
        if attributes.get('clock') == 'true' or attributes.get('clock_gate_clock_pin') == 'true':
            cell.clock_pins.add(pin)
        if 'function' in attributes:
            functions[pin] = attributes['function']

    def build_ff(self, cell, ff_group, functions):
        arguments, attributes = ff_group
        if len(arguments) != 2 or 'next_state' not in attributes:
            raise EcoError(f'liberty: flop group of {cell.name} is not understood')
        cell.state_vars = tuple(arguments)
        next_state, names, _ = compile_function(attributes['next_state'], f'{cell.name}/next_state')
        scan_enable = [name for name in names if name in SCAN_ENABLE_PINS]
        others = [name for name in names if name not in scan_enable]

        # Find the data pin: the one pin that the next state follows with scan enable low
        dependent = []
        for name in others:
            rest = [other for other in others if other != name]
            for combination in itertools.product((0, 1), repeat=len(rest)):
                values = dict(zip(rest, combination))
                values.update({enable: 0 for enable in scan_enable})
                values[name] = 0
                low = truth(next_state, names, values)
                values[name] = 1
                if truth(next_state, names, values) != low:
                    dependent.append(name)
                    break
        if len(dependent) != 1 or dependent[0] in cell.state_vars:
            raise EcoError(f'liberty: {cell.name} has no single data pin in "{attributes["next_state"]}"')
        cell.data_pin = dependent[0]
        values = {name: 0 for name in names}
        values[cell.data_pin] = 1
        cell.positive = truth(next_state, names, values) == 1
        cell.scan_pins = set(names) - {cell.data_pin}
        for key in ('clear', 'preset'):
            if key in attributes:
                _, async_names, _ = compile_function(attributes[key], f'{cell.name}/{key}')
                cell.async_pins += [name for name in async_names if name not in cell.async_pins]
        for pin in cell.outputs():
            if pin not in functions:
                cell.missing_functions.add(pin)
                continue
            function, state_names, _ = compile_function(functions[pin], f'{cell.name}/{pin}')
            if any(name not in cell.state_vars for name in state_names):
                raise EcoError(f'liberty: output {pin} of {cell.name} is not a function of the state')
            cell.functions[pin] = (function, state_names)

            # Find whether the output follows the stored data or its complement
            outputs = []
            for state in (0, 1):
                first = state if cell.positive else 1 - state
                states = {cell.state_vars[0]: first, cell.state_vars[1]: 1 - first}
                outputs.append(function(1, *[states[name] for name in state_names]) & 1)
            if outputs[0] == outputs[1]:
                raise EcoError(f'liberty: output {pin} of {cell.name} does not follow the state')
            cell.out_parity[pin] = outputs[0]
        known = cell.clock_pins | cell.scan_pins | {cell.data_pin} | set(cell.async_pins)
        unknown = [pin for pin in cell.inputs() if pin not in known]
        if unknown:
            raise EcoError(f'liberty: {cell.name} has inputs of no known role: {unknown}')

    def get(self, master):
        return self.cells.get(master)

    def pin_bits(self, cell, pin, width):
        if pin in cell.bus:
            bits = cell.bus[pin]
            if len(bits) != width:
                raise EcoError(f'netlist: pin {pin} of {cell.name} has {width} bits, Liberty {len(bits)}')
            return bits
        if width != 1:
            raise EcoError(f'netlist: pin {pin} of {cell.name} is no bus in Liberty')
        return [pin]


# ---------------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------------

V_TOKEN = re.compile(r"""(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*
  (?:(?P<esc>\\\S+)
   |(?P<id>[A-Za-z_][A-Za-z0-9_$]*)
   |(?P<num>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
   |(?P<p>[()\[\]{}:;,.#=])
   |(?P<bad>\S))""", re.X | re.S)
SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
BIT_NAME = re.compile(r'^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$')


class Instance:
    __slots__ = ('name', 'master', 'conns', 'pins', 'span', 'cell')

    def __init__(self, name, master, conns, span):
        self.name = name
        self.master = master
        self.conns = conns
        self.pins = {}
        self.span = span
        self.cell = None


class Netlist:
    def __init__(self, path, top):
        self.path = path
        say(f'netlist: reading {path}')
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise EcoError(f'netlist: cannot read {path}: {error}')
        self.top = top
        self.port_order = []
        self.port_dir = {}
        self.port_bits = {}
        self.vectors = {}
        self.wires = set()
        self.insts = {}
        self.assigns = []
        self.wire_end = None
        self.endmodule = None
        self.tokens = V_TOKEN.finditer(self.text)
        self.pushed = []
        self.parse()
        del self.tokens
        say(f'netlist: {len(self.insts)} cells, {len(self.wires)} wires, {len(self.port_bits)} port bits')

    def line(self, pos):
        return self.text.count('\n', 0, pos) + 1

    def next(self):
        if self.pushed:
            return self.pushed.pop()
        match = next(self.tokens, None)
        if match is None:
            return ('eof', '', len(self.text), len(self.text))
        kind = match.lastgroup
        return (kind, match.group(kind), match.start(kind), match.end())

    def peek(self):
        token = self.next()
        self.pushed.append(token)
        return token

    def fail(self, token, what):
        raise EcoError(f'netlist: {self.path}:{self.line(token[2])}: unparsed {what} near {token[1]!r}')

    def expect(self, value, what):
        token = self.next()
        if token[1] != value:
            self.fail(token, what)
        return token

    def name_token(self, what):
        token = self.next()
        if token[0] == 'esc':
            return token[1][1:], token
        if token[0] == 'id':
            return token[1], token
        self.fail(token, what)

    def parse(self):
        # Find the top module
        while True:
            token = self.next()
            if token[0] == 'eof':
                raise EcoError(f'netlist: module {self.top} not found in {self.path}')
            if token[1] == 'module':
                name, _ = self.name_token('module name')
                if name == self.top:
                    break
                raise EcoError(f'netlist: {self.path} holds module {name} besides {self.top}; a flat netlist is expected')
            else:
                self.fail(token, 'text before the module')
        token = self.next()
        if token[1] == '(':
            while True:
                token = self.next()
                if token[1] == ')':
                    break
                if token[1] == ',':
                    continue
                if token[0] not in ('id', 'esc'):
                    self.fail(token, 'port list')
            token = self.next()
        if token[1] != ';':
            self.fail(token, 'module header')

        # Read the body statement by statement
        while True:
            token = self.next()
            if token[0] == 'eof':
                raise EcoError(f'netlist: {self.path} ends without endmodule')
            word = token[1]
            if word == 'endmodule':
                self.endmodule = token[2]
                break
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(word, token)
            elif word == 'assign':
                self.assignment(token)
            elif token[0] in ('id', 'esc'):
                self.instance(token)
            else:
                self.fail(token, 'statement')
        token = self.next()
        if token[0] != 'eof':
            self.fail(token, 'text after endmodule')

    def range(self):
        self.next()
        first = self.next()
        self.expect(':', 'range')
        last = self.next()
        self.expect(']', 'range')
        if first[0] != 'num' or last[0] != 'num':
            self.fail(first, 'range')
        return int(first[1]), int(last[1])

    def declaration(self, kind, start):
        bounds = None
        if self.peek()[1] == '[':
            bounds = self.range()
        while True:
            name, token = self.name_token('declaration')
            if kind == 'wire':
                if bounds:
                    self.vectors[name] = bounds
                    self.wires.update(self.expand(name, bounds))
                else:
                    self.wires.add(name)
            else:
                self.port_order.append(name)
                self.port_dir[name] = kind
                if bounds:
                    self.vectors[name] = bounds
                for bit in (self.expand(name, bounds) if bounds else [name]):
                    self.port_bits[bit] = kind
            token = self.next()
            if token[1] == ';':
                break
            if token[1] != ',':
                self.fail(token, 'declaration')
        if kind == 'wire':
            self.wire_end = token[3]

    @staticmethod
    def expand(name, bounds):
        first, last = bounds
        step = -1 if first >= last else 1
        return [f'{name}[{i}]' for i in range(first, last + step, step)]

    def expression(self):
        token = self.next()
        if token[1] == '{':
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token[1] == '}':
                    return bits
                if token[1] != ',':
                    self.fail(token, 'concatenation')
        if token[0] == 'num':
            match = re.match(r"(\d*)'[sS]?([bB])([01_]+)$", token[1])
            if not match:
                self.fail(token, 'constant (only binary 0/1 constants are read)')
            digits = match.group(3).replace('_', '')
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, '0')[-width:]
            return [CONST1 if digit == '1' else CONST0 for digit in digits]
        if token[0] in ('id', 'esc'):
            name = token[1][1:] if token[0] == 'esc' else token[1]
            if self.peek()[1] == '[':
                self.next()
                first = self.next()
                if first[0] != 'num':
                    self.fail(first, 'bit select')
                token = self.next()
                if token[1] == ':':
                    last = self.next()
                    self.expect(']', 'part select')
                    return self.expand(name, (int(first[1]), int(last[1])))
                if token[1] != ']':
                    self.fail(token, 'bit select')
                return [f'{name}[{int(first[1])}]']
            if name in self.vectors:
                return self.expand(name, self.vectors[name])
            return [name]
        self.fail(token, 'connection')

    def assignment(self, start):
        left = self.expression()
        self.expect('=', 'assign')
        right = self.expression()
        token = self.expect(';', 'assign')
        if len(left) != len(right):
            self.fail(start, 'assign of unequal widths')
        self.assigns.append((left, right, (start[2], token[3])))

    def instance(self, start):
        master = start[1][1:] if start[0] == 'esc' else start[1]
        if self.peek()[1] == '#':
            self.fail(self.peek(), 'parameterized cell')
        name, _ = self.name_token('instance name')
        self.expect('(', 'instance')
        conns = []
        if self.peek()[1] == ')':
            self.next()
        else:
            while True:
                self.expect('.', 'named connection (positional connections are not read)')
                pin, _ = self.name_token('pin name')
                self.expect('(', 'connection')
                if self.peek()[1] == ')':
                    bits = [None]
                else:
                    bits = self.expression()
                self.expect(')', 'connection')
                conns.append((pin, bits))
                token = self.next()
                if token[1] == ')':
                    break
                if token[1] != ',':
                    self.fail(token, 'connection list')
        end = self.expect(';', 'instance')
        if name in self.insts:
            raise EcoError(f'netlist: cell {name} appears twice in {self.path}')
        self.insts[name] = Instance(name, master, conns, (start[2], end[3]))

    def bind(self, library):
        problems = []
        for inst in self.insts.values():
            cell = library.get(inst.master)
            inst.cell = cell
            if cell is None:
                if any(bit is not None for _, bits in inst.conns for bit in bits):
                    problems.append(f'{inst.name} of {inst.master} has no Liberty cell')
                continue
            for pin, bits in inst.conns:
                if pin not in cell.direction and pin not in cell.bus:
                    problems.append(f'{inst.name}: pin {pin} is not in Liberty cell {inst.master}')
                    continue
                for bit_pin, bit in zip(library.pin_bits(cell, pin, len(bits)), bits):
                    inst.pins[bit_pin] = bit
        return problems


def verilog_name(key, vectors):
    if key in (CONST0, CONST1):
        return key
    match = BIT_NAME.match(key)
    if match and match.group(1) in vectors:
        return key
    if SIMPLE_NAME.match(key):
        return key
    return '\\' + key + ' '


def format_instance(master, name, conns, vectors):
    parts = []
    for pin, bits, is_bus in conns:
        if is_bus:
            if any(bit is None for bit in bits):
                raise EcoError(f'netlist: bus pin {pin} of {name} is partly unconnected')
            expression = '{' + ',\n    '.join(verilog_name(bit, vectors) for bit in bits) + '}'
        else:
            expression = '' if bits[0] is None else verilog_name(bits[0], vectors)
        parts.append(f'.{pin}({expression})')
    return f' {master} {verilog_name(name, vectors)} (' + ',\n    '.join(parts) + ');\n'


# ---------------------------------------------------------------------------
# Random simulation
# ---------------------------------------------------------------------------

class Patterns:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        quarter = width // 4
        self.uniform = (1 << (2 * quarter)) - 1
        self.sparse = ((1 << quarter) - 1) << (2 * quarter)
        self.dense = self.mask ^ self.uniform ^ self.sparse
        self.nbytes = width // 8

    def vector(self, tag):
        # Mix uniform and skewed patterns so that wide AND and OR terms toggle too
        raw = hashlib.shake_256(f'{self.seed}\0{tag}'.encode()).digest(4 * self.nbytes)
        size = self.nbytes
        words = [int.from_bytes(raw[i * size:(i + 1) * size], 'little') for i in range(4)]
        return ((words[0] & self.uniform)
                | (words[1] & words[2] & words[3] & self.sparse)
                | ((words[1] | words[2] | words[3]) & self.dense))


class Simulation:
    def __init__(self, netlist, patterns, hold, ignore_ports, label):
        self.netlist = netlist
        self.patterns = patterns
        self.label = label
        self.problems = []
        mask = patterns.mask
        insts = netlist.insts
        value = {CONST0: 0, CONST1: mask}
        driver = {}
        loads = defaultdict(list)
        self.registers = {}
        self.macros = set()
        self.gates = set()

        # Map drivers and loads of every net
        for bit, direction in netlist.port_bits.items():
            if direction == 'input':
                driver[bit] = ('', bit)
            elif direction == 'output':
                loads[bit].append(('', bit))
            else:
                self.problems.append(f'inout port {bit} is not supported')
        for inst in insts.values():
            cell = inst.cell
            if cell is None:
                continue
            for pin, net in inst.pins.items():
                if net is None:
                    continue
                direction = cell.direction.get(pin)
                if direction == 'input':
                    loads[net].append((inst.name, pin))
                elif direction == 'output':
                    if net in driver:
                        self.problems.append(f'net {net} has two drivers: {driver[net]} and {inst.name}/{pin}')
                    driver[net] = (inst.name, pin)
                else:
                    self.problems.append(f'{inst.name}/{pin} has direction "{direction}"')
        for left, right, _ in netlist.assigns:
            self.problems.append('assign statements are not supported')
            break
        self.driver = driver
        self.loads = loads

        # Set the sources: ports, register states, macro outputs
        for bit, direction in netlist.port_bits.items():
            if direction != 'input':
                continue
            base = bit.split('[', 1)[0]
            if bit in hold or base in hold:
                value[bit] = mask if hold.get(bit, hold.get(base)) else 0
            else:
                value[bit] = patterns.vector('port:' + bit)
        comb = []
        for inst in insts.values():
            cell = inst.cell
            if cell is None or cell.kind == 'physical':
                continue
            if cell.kind.startswith('unsupported'):
                self.problems.append(f'{inst.name}: {inst.master} is a {cell.kind.split(":")[1]}, not supported')
            elif cell.kind == 'ff':
                base = register_base(inst.name)
                if base in self.registers:
                    self.problems.append(f'register {base} appears twice ({self.registers[base]}, {inst.name})')
                self.registers[base] = inst.name
                state = patterns.vector('reg:' + base)
                first = state if cell.positive else mask ^ state
                states = {cell.state_vars[0]: first, cell.state_vars[1]: mask ^ first}
                for pin in cell.outputs():
                    net = inst.pins.get(pin)
                    if net is None:
                        continue
                    if pin in cell.missing_functions:
                        self.problems.append(f'{inst.name}/{pin} of {inst.master} has no Liberty function')
                        continue
                    function, names = cell.functions[pin]
                    value[net] = function(mask, *[states[name] for name in names])
            elif cell.kind == 'macro':
                self.macros.add(inst.name)
                for pin in cell.outputs():
                    net = inst.pins.get(pin)
                    if net is not None:
                        value[net] = patterns.vector(f'macro:{inst.name}/{pin}')
            elif cell.kind == 'icg':
                self.gates.add(inst.name)
                for pin in cell.outputs():
                    net = inst.pins.get(pin)
                    if net is not None:
                        value[net] = None
            else:
                comb.append(inst)

        # Evaluate the combinational cells in order
        comb_driven = {}
        for inst in comb:
            for pin in inst.cell.outputs():
                net = inst.pins.get(pin)
                if net is not None:
                    comb_driven[net] = inst.name
        waiting = {}
        ready = deque()
        fanout = defaultdict(list)
        for inst in comb:
            count = 0
            for pin in inst.cell.inputs():
                net = inst.pins.get(pin)
                if net in comb_driven:
                    count += 1
                    fanout[net].append(inst)
            waiting[inst.name] = count
            if count == 0:
                ready.append(inst)
        evaluated = 0
        self.order = []
        while ready:
            inst = ready.popleft()
            evaluated += 1
            self.order.append(inst)
            cell = inst.cell
            pins = inst.pins
            for pin in cell.outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                if pin in cell.missing_functions:
                    self.problems.append(f'{inst.name}/{pin} of {inst.master} has no Liberty function')
                    value[net] = None
                else:
                    function, names = cell.functions[pin]
                    arguments = [value.get(pins.get(name)) for name in names]
                    value[net] = None if None in arguments else function(mask, *arguments)
                for load in fanout.get(net, ()):
                    waiting[load.name] -= 1
                    if waiting[load.name] == 0:
                        ready.append(load)
        if evaluated != len(comb):
            self.problems.append(f'{len(comb) - evaluated} cells sit on combinational loops')
        self.value = value

        # Check that every input pin is connected to a driven net
        self.unconnected = []
        for inst in insts.values():
            cell = inst.cell
            if cell is None or cell.kind == 'physical':
                continue
            for pin in cell.inputs():
                net = inst.pins.get(pin)
                if net is None or (net not in driver and net not in (CONST0, CONST1)):
                    self.unconnected.append(f'{inst.name}/{pin}')
        for bit, direction in netlist.port_bits.items():
            if direction == 'output' and bit not in driver:
                self.unconnected.append(f'port {bit}')

        # Collect the observation points
        self.points = {}
        self.point_nets = {}
        self.ignored_ports = []
        for bit, direction in netlist.port_bits.items():
            if direction != 'output':
                continue
            if any(fnmatch.fnmatchcase(bit, pattern) or fnmatchcase_base(bit, pattern) for pattern in ignore_ports):
                self.ignored_ports.append(bit)
                continue
            self.points[('port', bit)] = value.get(bit)
            self.point_nets[('port', bit)] = bit
        for inst in insts.values():
            cell = inst.cell
            if cell is None or cell.kind in ('comb', 'physical'):
                continue
            if cell.kind == 'ff':
                base = register_base(inst.name)
                for pin in cell.observed_inputs():
                    role = 'D' if pin == cell.data_pin else pin
                    self.points[('reg', base, role)] = value.get(inst.pins.get(pin))
                    self.point_nets[('reg', base, role)] = inst.pins.get(pin)
            elif cell.kind in ('macro', 'icg'):
                for pin in cell.observed_inputs():
                    self.points[(cell.kind, inst.name, pin)] = value.get(inst.pins.get(pin))
                    self.point_nets[(cell.kind, inst.name, pin)] = inst.pins.get(pin)

        # Check that scan enables are low, as functional mode needs
        self.scan_high = []
        for inst in insts.values():
            cell = inst.cell
            if cell is not None and cell.kind == 'ff':
                for pin in cell.scan_pins & SCAN_ENABLE_PINS:
                    if value.get(inst.pins.get(pin)) != 0:
                        self.scan_high.append(f'{inst.name}/{pin}')
        say(f'simulation of {label}: {evaluated} cells evaluated, {len(self.points)} observation points, '
            f'{len(self.registers)} registers')

    def data_pin_of(self, inst_name, role):
        inst = self.netlist.insts[inst_name]
        return inst.cell.data_pin if role == 'D' else role


def fnmatchcase_base(bit, pattern):
    return fnmatch.fnmatchcase(bit.split('[', 1)[0], pattern)


def compare_points(first, second):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    differ = sorted(key for key in set(first) & set(second) if first[key] != second[key])
    return differ, only_first, only_second


# ---------------------------------------------------------------------------
# SAT solver for the proofs
# ---------------------------------------------------------------------------

def luby(index):
    size, exponent = 1, 0
    while size < index + 1:
        exponent += 1
        size = 2 * size + 1
    while size - 1 != index:
        size = (size - 1) >> 1
        exponent -= 1
        index %= size
    return 1 << exponent


class Solver:
    # Literals are 2 * variable for true and 2 * variable + 1 for false
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.watches = []
        self.assigns = []
        self.level = []
        self.reason = []
        self.activity = []
        self.phase = []
        self.seen = []
        self.trail = []
        self.limits = []
        self.heap = []
        self.qhead = 0
        self.increment = 1.0
        self.empty = False

    def new_var(self):
        var = self.count
        self.count += 1
        self.watches += [[], []]
        self.assigns += [0, 0]
        self.level.append(0)
        self.reason.append(None)
        self.activity.append(0.0)
        self.phase.append(1)
        self.seen.append(False)
        return var

    def add_clause(self, literals):
        # Clauses are added before the search, at level 0, so fixed literals can be dropped
        present = set(literals)
        kept = []
        for literal in dict.fromkeys(literals):
            if literal ^ 1 in present:
                return
            state = self.assigns[literal]
            if state == 1:
                return
            if state == 0:
                kept.append(literal)
        if not kept:
            self.empty = True
        elif len(kept) == 1:
            if not self.enqueue(kept[0], None) or self.propagate() is not None:
                self.empty = True
        else:
            index = len(self.clauses)
            self.clauses.append(kept)
            self.watches[kept[0]].append(index)
            self.watches[kept[1]].append(index)

    def enqueue(self, literal, reason):
        state = self.assigns[literal]
        if state:
            return state == 1
        self.assigns[literal] = 1
        self.assigns[literal ^ 1] = -1
        var = literal >> 1
        self.level[var] = len(self.limits)
        self.reason[var] = reason
        self.trail.append(literal)
        return True

    def propagate(self):
        assigns = self.assigns
        clauses = self.clauses
        watches = self.watches
        while self.qhead < len(self.trail):
            false_literal = self.trail[self.qhead] ^ 1
            self.qhead += 1
            watch = watches[false_literal]
            kept = 0
            position = 0
            count = len(watch)
            while position < count:
                index = watch[position]
                position += 1
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], false_literal
                first = clause[0]
                if assigns[first] == 1:
                    watch[kept] = index
                    kept += 1
                    continue
                for other in range(2, len(clause)):
                    if assigns[clause[other]] != -1:
                        clause[1], clause[other] = clause[other], false_literal
                        watches[clause[1]].append(index)
                        break
                else:
                    watch[kept] = index
                    kept += 1
                    if assigns[first] == -1:
                        while position < count:
                            watch[kept] = watch[position]
                            kept += 1
                            position += 1
                        del watch[kept:]
                        return index
                    self.enqueue(first, index)
            del watch[kept:]
        return None

    def bump(self, var):
        self.activity[var] += self.increment
        if self.activity[var] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100
            self.heap = [(-self.activity[v], v) for v in range(self.count) if self.assigns[2 * v] == 0]
            heapq.heapify(self.heap)

    def analyze(self, conflict):
        # Learn the first unique implication point clause and the level to go back to
        learnt = [0]
        counter = 0
        literal = -1
        index = len(self.trail) - 1
        current = len(self.limits)
        marked = []
        while True:
            clause = self.clauses[conflict]
            for other in (clause if literal == -1 else clause[1:]):
                var = other >> 1
                if not self.seen[var] and self.level[var] > 0:
                    self.seen[var] = True
                    marked.append(var)
                    self.bump(var)
                    if self.level[var] >= current:
                        counter += 1
                    else:
                        learnt.append(other)
            while not self.seen[self.trail[index] >> 1]:
                index -= 1
            literal = self.trail[index]
            index -= 1
            counter -= 1
            if counter == 0:
                break
            conflict = self.reason[literal >> 1]
        learnt[0] = literal ^ 1
        for var in marked:
            self.seen[var] = False
        if len(learnt) == 1:
            return learnt, 0
        highest = max(range(1, len(learnt)), key=lambda i: self.level[learnt[i] >> 1])
        learnt[1], learnt[highest] = learnt[highest], learnt[1]
        return learnt, self.level[learnt[1] >> 1]

    def cancel(self, level):
        if len(self.limits) <= level:
            return
        for position in range(len(self.trail) - 1, self.limits[level] - 1, -1):
            literal = self.trail[position]
            var = literal >> 1
            self.assigns[literal] = 0
            self.assigns[literal ^ 1] = 0
            self.reason[var] = None
            self.phase[var] = literal & 1
            heapq.heappush(self.heap, (-self.activity[var], var))
        del self.trail[self.limits[level]:]
        del self.limits[level:]
        self.qhead = len(self.trail)

    def decide(self):
        while self.heap:
            _, var = heapq.heappop(self.heap)
            if self.assigns[2 * var] == 0:
                return var
        return None

    def solve(self, budget):
        # Return True (satisfiable), False (unsatisfiable) or None (budget spent)
        if self.empty or self.propagate() is not None:
            return False
        self.heap = [(-self.activity[var], var) for var in range(self.count) if self.assigns[2 * var] == 0]
        heapq.heapify(self.heap)
        conflicts = 0
        restarts = 0
        next_restart = 64 * luby(0)
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if not self.limits:
                    return False
                learnt, back = self.analyze(conflict)
                self.cancel(back)
                if len(learnt) == 1:
                    self.enqueue(learnt[0], None)
                else:
                    index = len(self.clauses)
                    self.clauses.append(learnt)
                    self.watches[learnt[0]].append(index)
                    self.watches[learnt[1]].append(index)
                    self.enqueue(learnt[0], index)
                self.increment /= 0.95
                if conflicts >= budget:
                    return None
                if conflicts >= next_restart:
                    restarts += 1
                    next_restart = conflicts + 64 * luby(restarts)
                    self.cancel(0)
                continue
            var = self.decide()
            if var is None:
                return True
            self.limits.append(len(self.trail))
            self.enqueue(2 * var + self.phase[var], None)


class Encoder:
    # Tseitin clauses for the trees of Liberty functions
    def __init__(self, solver):
        self.solver = solver
        self.true = 2 * solver.new_var()
        solver.add_clause([self.true])

    def const(self, value):
        return self.true if value else self.true ^ 1

    def encode(self, tree, inputs):
        kind, value = tree
        if kind == 'var':
            return inputs[value]
        if kind == 'const':
            return self.const(value)
        if kind == 'not':
            return self.encode(value[0], inputs) ^ 1
        literals = [self.encode(child, inputs) for child in value]
        solver = self.solver
        if kind == 'xor':
            first, second = literals
            if first >> 1 == self.true >> 1:
                return second ^ (first & 1) ^ 1
            if second >> 1 == self.true >> 1:
                return first ^ (second & 1) ^ 1
            out = 2 * solver.new_var()
            solver.add_clause([out ^ 1, first, second])
            solver.add_clause([out ^ 1, first ^ 1, second ^ 1])
            solver.add_clause([out, first ^ 1, second])
            solver.add_clause([out, first, second ^ 1])
            return out

        # Encode AND directly and OR as the complement of an AND of complements
        if kind == 'or':
            literals = [literal ^ 1 for literal in literals]
        if self.true ^ 1 in literals:
            result = self.true ^ 1
        else:
            literals = list(dict.fromkeys(literal for literal in literals if literal != self.true))
            if not literals:
                result = self.true
            elif len(literals) == 1:
                result = literals[0]
            else:
                result = 2 * solver.new_var()
                for literal in literals:
                    solver.add_clause([result ^ 1, literal])
                solver.add_clause([result] + [literal ^ 1 for literal in literals])
        return result ^ 1 if kind == 'or' else result


class ConeTooLarge(Exception):
    pass


# ---------------------------------------------------------------------------
# Proofs: structural hashing and SAT over the two netlists
# ---------------------------------------------------------------------------

CONSTANT = ('const',)


def combine(forms):
    # Sum of forms over GF(2): a form is (node, parity), a node an atom, a sum of atoms or CONSTANT
    atoms = set()
    parity = 0
    for node, node_parity in forms:
        parity ^= node_parity
        if node == CONSTANT:
            continue
        if node[0] == 'sum':
            atoms ^= node[1]
        else:
            atoms ^= {node}
    if not atoms:
        return (CONSTANT, parity)
    if len(atoms) == 1:
        return (next(iter(atoms)), parity)
    return (('sum', frozenset(atoms)), parity)


def projections(count):
    width = 1 << count
    columns = []
    for variable in range(count):
        value = 0
        for row in range(width):
            if row >> variable & 1:
                value |= 1 << row
        columns.append(value)
    return columns, (1 << width) - 1


PROJECTIONS = [projections(count) for count in range(11)]


class Prover:
    # Prove nets of the new netlist equal to nodes of the old one. Every net gets a form: the sum
    # over GF(2) of atoms (sources and the outputs of old logic cells) plus a constant. Exclusive-or
    # trees then compare by their sums, other cells by a hash of function and input nodes, and
    # what remains by SAT on the logic under each pair of nets.
    def __init__(self, old, old_sim, new, new_sim, hold, budget, cone_limit, label, wanted=None):
        self.wanted = wanted
        self.old = old
        self.old_sim = old_sim
        self.new = new
        self.new_sim = new_sim
        self.hold = hold
        self.budget = budget
        self.sweep_budget = min(budget, 500)
        self.cone_limit = cone_limit
        self.label = label
        self.mask = old_sim.patterns.mask
        self.stats = defaultdict(int)
        self.tried = 0
        self.node_ids = {}
        self.old_form = self.source_forms(old, old_sim)
        self.new_form = self.source_forms(new, new_sim)
        self.forms_old()
        self.sweep_new()

    def node_id(self, node):
        if node not in self.node_ids:
            self.node_ids[node] = len(self.node_ids)
        return self.node_ids[node]

    def source_forms(self, netlist, sim):
        forms = {CONST0: (CONSTANT, 0), CONST1: (CONSTANT, 1)}
        for net, (inst_name, pin) in sim.driver.items():
            if not inst_name:
                held = self.hold.get(pin, self.hold.get(pin.split('[', 1)[0]))
                forms[net] = (CONSTANT, held) if held is not None else (('port', pin), 0)
                continue
            cell = netlist.insts[inst_name].cell
            if cell.kind == 'ff':
                forms[net] = (('reg', register_base(inst_name)), cell.out_parity[pin])
            elif cell.kind == 'macro':
                forms[net] = (('macro', inst_name, pin), 0)
        return forms

    def cell_form(self, inst, pin, forms):
        # Form of a cell output from the forms of its inputs, when that needs no proof
        cell = inst.cell
        if cell.constant is not None:
            return (CONSTANT, cell.constant)
        names = cell.functions[pin][1]
        inputs = [forms.get(inst.pins.get(name)) for name in names]
        if None in inputs:
            return None
        if cell.unary is not None:
            return (inputs[0][0], inputs[0][1] ^ cell.unary)
        if pin in cell.affine:
            constant, used = cell.affine[pin]
            return combine([inputs[names.index(name)] for name in used] + [(CONSTANT, constant)])
        return 'logic'

    def cell_key(self, inst, pin, forms):
        # Truth table of an output over its distinct input nodes, with the output polarity taken out
        cell = inst.cell
        function, names = cell.functions[pin]
        inputs = [forms[inst.pins[name]] for name in names]
        nodes = sorted({node for node, _ in inputs if node != CONSTANT}, key=self.node_id)
        if len(nodes) >= len(PROJECTIONS):
            return None
        columns, mask = PROJECTIONS[len(nodes)]
        position = {node: index for index, node in enumerate(nodes)}
        arguments = []
        for node, parity in inputs:
            if node == CONSTANT:
                arguments.append(mask if parity else 0)
            else:
                arguments.append(columns[position[node]] ^ (mask if parity else 0))
        table = function(mask, *arguments) & mask
        polarity = table & 1
        if polarity:
            table ^= mask
        return (table, tuple(self.node_id(node) for node in nodes)), polarity

    def forms_old(self):
        # Give every old net its form, hash the logic cells and index the signatures
        self.table = {}
        self.index = defaultdict(list)
        forms = self.old_form
        for inst in self.old_sim.order:
            for pin in inst.cell.functions:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                form = self.cell_form(inst, pin, forms)
                if form == 'logic':
                    form = (('old', net), 0)
                    key = self.cell_key(inst, pin, forms)
                    if key is not None:
                        self.table.setdefault(key[0], (form[0], key[1]))
                if form is None:
                    continue
                forms[net] = form
                value = self.old_sim.value.get(net)
                if value is not None and 0 < value < self.mask and form[0] != CONSTANT:
                    self.index[value].append(form)

    def sweep_new(self):
        # Map each new net to a node, by sums and hashing first and SAT second
        forms = self.new_form
        for inst in self.new_sim.order:
            if self.wanted is not None and not any(inst.pins.get(pin) in self.wanted for pin in inst.cell.functions):
                continue
            for pin in inst.cell.functions:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                form = self.cell_form(inst, pin, forms)
                if form == 'logic':
                    key = self.cell_key(inst, pin, forms)
                    form = None
                    if key is not None:
                        if key[0][0] == 0:
                            form = (CONSTANT, key[1])
                        elif key[0] in self.table:
                            node, polarity = self.table[key[0]]
                            form = (node, polarity ^ key[1])
                if form is not None:
                    forms[net] = form
                    self.stats['nets by structure'] += 1
                    continue
                value = self.new_sim.value.get(net)
                if value is None:
                    continue
                candidates = self.index.get(value, [])[:2]
                candidates += [(node, parity ^ 1) for node, parity in self.index.get(self.mask ^ value, [])[:1]]
                if candidates:
                    self.tried += 1
                    if self.tried % 1000 == 0:
                        say(f'{self.label}: {self.tried} nets tried by SAT, {len(forms)} nets proven')
                for candidate in candidates:
                    outcome = self.prove(net, candidate, self.sweep_budget, (0, 2, 6))
                    if outcome is False:
                        forms[net] = candidate
                        self.stats['nets by SAT'] += 1
                        break
        say(f'{self.label}: ' + ', '.join(f'{count} {what}' for what, count in sorted(self.stats.items())))

    def old_node(self, net):
        form = self.old_form.get(net)
        if form is None:
            return None
        if form[0] == CONSTANT:
            return ('const', bool(form[1]), 0)
        return ('node', form[0], form[1])

    def new_node(self, net):
        form = self.new_form.get(net)
        if form is None:
            return None
        if form[0] == CONSTANT:
            return ('const', bool(form[1]), 0)
        return ('node', form[0], form[1])

    def prove(self, new_net, old_form, budget, depths):
        # Can new_net differ from old_form? The old logic under both nets is cut at a depth that
        # grows until the answer holds: an unsatisfiable cut problem proves equality, and only a
        # problem without cuts shows a real difference.
        for depth in depths:
            query = Query(self, depth)
            try:
                outcome = query.run(new_net, old_form, budget)
            except (ConeTooLarge, RecursionError):
                self.stats['cones too large'] += 1
                return None
            self.stats['SAT calls'] += 1
            if outcome is None:
                return None
            if outcome is False or not query.cut:
                return outcome
        return None

    def equal(self, new_net, old_net):
        # Decide whether two nets agree: True, False or None when the proof gives up
        new_form = self.new_form.get(new_net)
        old_form = self.old_form.get(old_net)
        if old_form is None:
            return None, 'undecided'
        if new_form is not None and new_form == old_form:
            return True, 'structure'
        outcome = self.prove(new_net, old_form, self.budget, (0, 1, 2, 4, 8, 16, 10 ** 9))
        if outcome is False:
            return True, 'SAT'
        if outcome is True:
            return False, 'SAT'
        return None, 'undecided'


class Query:
    # One question on a fresh solver: can a new net differ from an old form?
    def __init__(self, prover, depth):
        self.prover = prover
        self.solver = Solver()
        self.encoder = Encoder(self.solver)
        self.depth = depth
        self.node_memo = {}
        self.new_memo = {}
        self.cells = 0
        self.cut = False

    def count(self):
        self.cells += 1
        if self.cells > self.prover.cone_limit:
            raise ConeTooLarge()

    def form_literal(self, form, depth):
        node, parity = form
        if node == CONSTANT:
            return self.encoder.const(parity)
        return self.node_literal(node, depth) ^ parity

    def node_literal(self, node, depth):
        # Old logic below the depth is a free variable
        if node in self.node_memo:
            return self.node_memo[node]
        prover = self.prover
        kind = node[0]
        if kind == 'sum':
            atoms = sorted(node[1], key=prover.node_id)
            literal = self.node_literal(atoms[0], depth)
            for atom in atoms[1:]:
                literal = self.encoder.encode(('xor', [('var', 'a'), ('var', 'b')]),
                                              {'a': literal, 'b': self.node_literal(atom, depth)})
        elif kind == 'old' and depth > 0:
            self.count()
            inst_name, pin = prover.old_sim.driver[node[1]]
            inst = prover.old.insts[inst_name]
            inputs = {}
            for name in inst.cell.functions[pin][1]:
                form = prover.old_form.get(inst.pins.get(name))
                if form is None:
                    raise ConeTooLarge()
                inputs[name] = self.form_literal(form, depth - 1)
            literal = self.encoder.encode(inst.cell.trees[pin], inputs)
        else:
            if kind == 'old':
                self.cut = True
            literal = 2 * self.solver.new_var()
        self.node_memo[node] = literal
        return literal

    def new_literal(self, net, top):
        prover = self.prover
        if net != top and net in prover.new_form:
            return self.form_literal(prover.new_form[net], self.depth)
        if net in self.new_memo:
            return self.new_memo[net]
        source = prover.new_sim.driver.get(net)
        if source is None or not source[0]:
            raise ConeTooLarge()
        inst = prover.new.insts[source[0]]
        if inst.cell.kind != 'comb' or source[1] not in inst.cell.trees:
            raise ConeTooLarge()
        self.count()
        inputs = {}
        for name in inst.cell.functions[source[1]][1]:
            if inst.pins.get(name) is None:
                raise ConeTooLarge()
            inputs[name] = self.new_literal(inst.pins[name], top)
        literal = self.encoder.encode(inst.cell.trees[source[1]], inputs)
        self.new_memo[net] = literal
        return literal

    def run(self, new_net, old_form, budget):
        old_literal = self.form_literal(old_form, self.depth)
        new_literal = self.new_literal(new_net, new_net)
        if old_literal == new_literal:
            return False
        if old_literal == new_literal ^ 1:
            return True
        solver = self.solver
        solver.add_clause([new_literal, old_literal])
        solver.add_clause([new_literal ^ 1, old_literal ^ 1])
        return solver.solve(budget)


# ---------------------------------------------------------------------------
# Patch construction
# ---------------------------------------------------------------------------

class Patch:
    def __init__(self):
        self.lists = {name: [] for name in TCL_LISTS}


class EcoBuilder:
    def __init__(self, old, old_sim, new, new_sim, library, hold, prover):
        self.prover = prover
        self.old = old
        self.old_sim = old_sim
        self.new = new
        self.new_sim = new_sim
        self.library = library
        self.patterns = old_sim.patterns
        self.patch = Patch()
        self.memo = {}
        self.tie_nets = {}
        self.counter = 0
        self.net_counter = 0
        self.copied = []
        self.reused = set()
        self.new_register_nets = {}
        self.pending_reconnects = []
        self.hold = hold
        self.old_names = set(old.insts)
        self.old_nets = set(old.wires) | set(old.port_bits)
        for inst in old.insts.values():
            self.old_nets.update(net for net in inst.pins.values() if net is not None)

    # Name new cells and nets within the module of their original
    def cell_name(self, module):
        while True:
            self.counter += 1
            name = f'{module}.eco_{self.counter}' if module else f'eco_{self.counter}'
            if name not in self.old_names:
                return name

    def net_name(self, module):
        while True:
            self.net_counter += 1
            name = f'{module}.eco_net_{self.net_counter}' if module else f'eco_net_{self.net_counter}'
            if name not in self.old_nets:
                self.patch.lists['eco_nets'].append(name)
                return name

    def find_clock_nets(self):
        old = self.old
        sim = self.old_sim
        clock = set()
        stack = []
        for inst in old.insts.values():
            cell = inst.cell
            if cell is None:
                continue
            for pin in cell.clock_pins:
                if inst.pins.get(pin) is not None:
                    stack.append(inst.pins[pin])
            if cell.kind == 'icg':
                stack += [inst.pins[pin] for pin in cell.outputs() if inst.pins.get(pin) is not None]

        # Walk back through the clock tree to the sources, then forward from gate outputs
        while stack:
            net = stack.pop()
            if net in clock:
                continue
            clock.add(net)
            source = sim.driver.get(net)
            if source and source[0]:
                inst = old.insts[source[0]]
                if inst.cell.kind == 'comb':
                    stack += [inst.pins[pin] for pin in inst.cell.inputs() if inst.pins.get(pin) is not None]
        stack = [net for net in clock]
        while stack:
            net = stack.pop()
            for inst_name, pin in sim.loads.get(net, ()):
                if not inst_name:
                    continue
                inst = old.insts[inst_name]
                if inst.cell.kind != 'comb':
                    continue
                for out in inst.cell.outputs():
                    out_net = inst.pins.get(out)
                    if out_net is not None and out_net not in clock and sim.value.get(out_net) is None:
                        clock.add(out_net)
                        stack.append(out_net)
        self.clock_nets = clock
        self.clock_cells = set()
        for net in clock:
            source = sim.driver.get(net)
            if source and source[0]:
                self.clock_cells.add(source[0])

    def find_held_cone(self):
        # Nets that depend on a held port (scan enable) must not feed functional logic
        old = self.old
        sim = self.old_sim
        cone = set()
        stack = [bit for bit in old.port_bits if bit in self.hold or bit.split('[', 1)[0] in self.hold]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            for inst_name, pin in sim.loads.get(net, ()):
                if inst_name and old.insts[inst_name].cell.kind == 'comb':
                    inst = old.insts[inst_name]
                    stack += [inst.pins[out] for out in inst.cell.outputs() if inst.pins.get(out) is not None]
        self.held_cone = cone

    def index_old_nets(self):
        # Group the old nets by the node that they carry and its polarity
        old = self.old
        sim = self.old_sim
        classes = defaultdict(list)
        output_ports = {bit for bit, direction in old.port_bits.items() if direction == 'output'}
        for net, source in sim.driver.items():
            if net in self.clock_nets or net in self.held_cone or net in output_ports:
                continue
            literal = self.prover.old_node(net)
            if literal is None or literal[0] != 'node':
                continue
            module = module_of(source[0]) if source[0] else ''
            classes[(literal[1], literal[2])].append((net, module, len(sim.loads.get(net, ()))))
        self.classes = classes
        say(f'patch: {len(classes)} classes of old nets')

        # Keep the tie nets of the old netlist by module and value
        for inst in old.insts.values():
            cell = inst.cell
            if cell is not None and cell.kind == 'comb' and cell.constant is not None:
                for pin in cell.outputs():
                    net = inst.pins.get(pin)
                    if net is not None:
                        self.tie_nets.setdefault((module_of(inst.name), cell.constant), net)

    def constant_of(self, net):
        if net in (CONST0, CONST1):
            return 1 if net == CONST1 else 0
        literal = self.prover.new_node(net)
        if literal is not None and literal[0] == 'const':
            return int(literal[1])
        return None

    def tie_net(self, constant, module):
        key = (module, constant)
        if key in self.tie_nets:
            net = self.tie_nets[key]
            if net not in self.patch.lists['eco_nets']:
                self.reused.add(net)
            return net
        master = None
        for cell in self.library.cells.values():
            if cell.kind == 'comb' and cell.constant == constant and cell.name in self.tie_masters:
                master = cell
                break
        if master is None:
            raise EcoError(f'patch: no tie cell for constant {constant}')
        name = self.cell_name(module)
        net = self.net_name(module)
        self.patch.lists['eco_cells'].append((name, master.name))
        self.patch.lists['eco_pins'].append((name, master.outputs()[0], net))
        self.copied.append(name)
        self.tie_nets[key] = net
        return net

    def old_register_net(self, base, new_inst, new_pin, new_net):
        old_inst = self.old.insts[self.old_sim.registers[base]]
        wanted = self.new_sim.value[new_net]
        for pin in old_inst.cell.outputs():
            net = old_inst.pins.get(pin)
            if net is not None and self.old_sim.value.get(net) == wanted:
                self.reused.add(net)
                return net
        for pin in old_inst.cell.outputs():
            if old_inst.pins.get(pin) is None:
                function, names = old_inst.cell.functions[pin]
                state = self.patterns.vector('reg:' + base)
                first = state if old_inst.cell.positive else self.patterns.mask ^ state
                states = {old_inst.cell.state_vars[0]: first, old_inst.cell.state_vars[1]: self.patterns.mask ^ first}
                if function(self.patterns.mask, *[states[name] for name in names]) == wanted:
                    net = self.net_name(module_of(old_inst.name))
                    self.patch.lists['eco_reconnect'].append((old_inst.name, pin, net))
                    old_inst.pins[pin] = net
                    return net
        raise EcoError(f'patch: register {base} has no output of the polarity that {new_inst}/{new_pin} needs')

    def leaf(self, net):
        # Map a new net to an old net when it is a source or equals one
        new_sim = self.new_sim
        source = new_sim.driver.get(net)
        if source is None:
            raise EcoError(f'patch: new net {net} has no driver')
        inst_name, pin = source
        if not inst_name:
            if self.old.port_bits.get(pin) != 'input':
                raise EcoError(f'patch: input port {pin} of the new netlist is not in the old one')
            self.reused.add(pin)
            return pin
        inst = self.new.insts[inst_name]
        kind = inst.cell.kind
        if kind == 'ff':
            base = register_base(inst_name)
            if base in self.old_sim.registers:
                return self.old_register_net(base, inst_name, pin, net)
            return self.new_register_net(inst_name, pin)
        if kind == 'macro':
            if inst_name not in self.old.insts:
                raise EcoError(f'patch: macro {inst_name} is not in the old netlist')
            old_inst = self.old.insts[inst_name]
            old_net = old_inst.pins.get(pin)
            if old_net is None:
                old_net = self.net_name(module_of(inst_name))
                self.patch.lists['eco_reconnect'].append((inst_name, pin, old_net))
                old_inst.pins[pin] = old_net
            else:
                self.reused.add(old_net)
            return old_net
        if kind == 'icg' or new_sim.value.get(net) is None:
            raise EcoError(f'patch: the new logic takes clock net {net} as data')

        # Take an old net that is proven to carry the same function
        literal = self.prover.new_node(net)
        if literal is None or literal[0] != 'node':
            return None
        candidates = self.classes.get((literal[1], literal[2]))
        if not candidates:
            return None
        module = module_of(inst_name)
        chosen = min(candidates, key=lambda item: (item[1] != module, item[2], item[0]))
        self.reused.add(chosen[0])
        return chosen[0]

    def new_register_net(self, inst_name, pin):
        key = (inst_name, pin)
        if key not in self.new_register_nets:
            net = self.net_name(module_of(inst_name))
            self.new_register_nets[key] = net
            self.patch.lists['eco_pins'].append((inst_name, pin, net))
        return self.new_register_nets[key]

    def resolve(self, root, consumer_module):
        constant = self.constant_of(root)
        if constant is not None:
            return self.tie_net(constant, consumer_module)
        stack = [(root, False)]
        expanding = set()
        while stack:
            net, expanded = stack.pop()
            if expanded:
                if net not in self.memo:
                    self.copy_cell(self.new.insts[self.new_sim.driver[net][0]])
                expanding.discard(net)
                continue
            if net in self.memo:
                continue
            if net in expanding:
                raise EcoError(f'patch: combinational loop through {net}')
            mapped = self.leaf(net)
            if mapped is not None:
                self.memo[net] = mapped
                continue

            # Copy the driver once all of its inputs are mapped
            inst = self.new.insts[self.new_sim.driver[net][0]]
            expanding.add(net)
            stack.append((net, True))
            for pin in inst.cell.inputs():
                input_net = inst.pins.get(pin)
                if input_net is None:
                    raise EcoError(f'patch: input {inst.name}/{pin} of the new netlist is unconnected')
                if input_net not in self.memo and self.constant_of(input_net) is None:
                    if input_net in expanding:
                        raise EcoError(f'patch: combinational loop through {input_net}')
                    stack.append((input_net, False))
        return self.memo[root]

    def copy_cell(self, inst):
        module = module_of(inst.name)
        name = self.cell_name(module)
        self.patch.lists['eco_cells'].append((name, inst.master))
        self.copied.append(name)
        for pin in inst.cell.inputs():
            input_net = inst.pins[pin]
            constant = self.constant_of(input_net)
            target = self.tie_net(constant, module) if constant is not None else self.memo[input_net]
            self.patch.lists['eco_pins'].append((name, pin, target))
        for pin in inst.cell.outputs():
            output_net = inst.pins.get(pin)
            if output_net is None:
                continue
            net = self.net_name(module)
            self.memo[output_net] = net
            self.patch.lists['eco_pins'].append((name, pin, net))

    def reference_register(self, inst):
        cell = inst.cell
        clocks = [inst.pins.get(pin) for pin in sorted(cell.clock_pins)]
        vector = re.sub(r'\[\d+\]$', '', register_base(inst.name))
        index_match = re.search(r'\[(\d+)\]$', register_base(inst.name))
        index = int(index_match.group(1)) if index_match else 0
        best = None
        for base, new_name in self.new_sim.registers.items():
            if base not in self.old_sim.registers:
                continue
            other = self.new.insts[new_name]
            if [other.pins.get(pin) for pin in sorted(other.cell.clock_pins)] != clocks:
                continue
            other_vector = re.sub(r'\[\d+\]$', '', base)
            other_match = re.search(r'\[(\d+)\]$', base)
            distance = abs(int(other_match.group(1)) - index) if other_match else 99
            key = (other_vector != vector, module_of(base) != module_of(register_base(inst.name)), distance, base)
            if best is None or key < best[0]:
                best = (key, self.old_sim.registers[base])
        if best is None:
            raise EcoError(f'patch: no old register shares the clock of new register {inst.name}')
        return best[1]

    def build(self, differ, new_only, old_only):
        old = self.old
        new = self.new
        lists = self.patch.lists
        self.tie_masters = {inst.master for inst in list(new.insts.values()) + list(old.insts.values())
                            if inst.cell is not None and inst.cell.constant is not None}
        self.find_clock_nets()
        self.find_held_cone()
        self.index_old_nets()

        # Add the registers of the new netlist that the old one lacks
        for base in new_only:
            inst = new.insts[self.new_sim.registers[base]]
            if inst.name in self.old_names:
                raise EcoError(f'patch: new register {inst.name} clashes with an old cell')
            reference = self.reference_register(inst)
            lists['eco_registers'].append((inst.name, inst.master, reference))
            for pin in inst.cell.outputs():
                if inst.pins.get(pin) is not None:
                    self.new_register_net(inst.name, pin)
        for base in new_only:
            inst = new.insts[self.new_sim.registers[base]]
            module = module_of(inst.name)
            for pin in inst.cell.observed_inputs():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                lists['eco_pins'].append((inst.name, pin, self.resolve(net, module)))

        # Rebuild the logic behind every observation point that differs
        for key in differ:
            kind = key[0]
            if kind == 'reg':
                base, role = key[1], key[2]
                old_inst = old.insts[self.old_sim.registers[base]]
                new_inst = new.insts[self.new_sim.registers[base]]
                old_pin = self.old_sim.data_pin_of(old_inst.name, role)
                new_pin = self.new_sim.data_pin_of(new_inst.name, role)
                target = self.resolve(new_inst.pins[new_pin], module_of(old_inst.name))
                lists['eco_reconnect'].append((old_inst.name, old_pin, target))
            elif kind in ('macro', 'icg'):
                inst_name, pin = key[1], key[2]
                if inst_name not in new.insts:
                    raise EcoError(f'patch: {inst_name} is not in the new netlist')
                target = self.resolve(new.insts[inst_name].pins[pin], module_of(inst_name))
                lists['eco_reconnect'].append((inst_name, pin, target))
            elif kind == 'port':
                bit = key[1]
                source = self.old_sim.driver.get(bit)
                if not source or not source[0]:
                    raise EcoError(f'patch: output port {bit} has no driving cell in the old netlist')
                buffer = old.insts[source[0]]
                function_inputs = [names for function, names in buffer.cell.functions.values()]
                if (len(buffer.cell.inputs()) != 1 or function_inputs != [[buffer.cell.inputs()[0]]]
                        or buffer.cell.functions[source[1]][0](1, 1) != 1):
                    raise EcoError(f'patch: output port {bit} is driven by {buffer.name}, which is no buffer')
                target = self.resolve(bit, module_of(buffer.name))
                lists['eco_reconnect'].append((buffer.name, buffer.cell.inputs()[0], target))

        # Remove the registers that the new netlist lacks
        for base in old_only:
            lists['eco_remove'].append(self.old_sim.registers[base])
        self.bypass_scan(old_only)
        self.sweep()

    def bypass_scan(self, old_only):
        # A removed scan flop passes its scan input on to the flop that followed it
        old = self.old
        for base in old_only:
            inst = old.insts[self.old_sim.registers[base]]
            scan_in = [pin for pin in inst.cell.scan_pins if pin not in SCAN_ENABLE_PINS]
            if not scan_in:
                continue
            scan_net = inst.pins.get(scan_in[0])
            for pin in inst.cell.outputs():
                net = inst.pins.get(pin)
                for load_name, load_pin in self.old_sim.loads.get(net, ()):
                    if not load_name:
                        raise EcoError(f'patch: removed register {inst.name} drives port {load_pin}')
                    load = old.insts[load_name]
                    if load.cell.kind == 'ff' and load_pin in load.cell.scan_pins:
                        self.patch.lists['eco_reconnect'].append((load_name, load_pin, scan_net))

    def sweep(self):
        # Remove old cells that the patch leaves without loads, repeatedly
        old = self.old
        sim = self.old_sim
        lists = self.patch.lists
        loads = {net: len(entries) for net, entries in sim.loads.items()}
        moved = {}
        for inst_name, pin, net in lists['eco_reconnect']:
            moved[(inst_name, pin)] = net
        for (inst_name, pin), net in moved.items():
            inst = old.insts[inst_name]
            if inst.cell.direction.get(pin) != 'input':
                continue
            previous = inst.pins.get(pin)
            if previous is not None:
                loads[previous] = loads.get(previous, 0) - 1
            loads[net] = loads.get(net, 0) + 1
        new_masters = dict(lists['eco_cells'])
        new_masters.update((name, master) for name, master, _ in lists['eco_registers'])
        for inst_name, pin, net in lists['eco_pins']:
            if self.library.get(new_masters[inst_name]).direction.get(pin) == 'input':
                loads[net] = loads.get(net, 0) + 1
        removed = set(lists['eco_remove'])
        queue = deque()

        def release(inst):
            for pin in inst.cell.inputs():
                net = moved.get((inst.name, pin), inst.pins.get(pin))
                if net is None:
                    continue
                loads[net] = loads.get(net, 0) - 1
                if loads[net] == 0:
                    source = sim.driver.get(net)
                    if source and source[0]:
                        queue.append(source[0])

        for name in removed:
            release(old.insts[name])
        for net, count in list(loads.items()):
            if count == 0 and sim.loads.get(net):
                source = sim.driver.get(net)
                if source and source[0]:
                    queue.append(source[0])
        swept = []
        while queue:
            name = queue.popleft()
            if name in removed:
                continue
            inst = old.insts[name]
            cell = inst.cell
            if cell.kind != 'comb' or name in self.clock_cells:
                continue
            outputs = [inst.pins.get(pin) for pin in cell.outputs() if inst.pins.get(pin) is not None]
            if not outputs or any(loads.get(net, 0) > 0 for net in outputs):
                continue
            if not any(sim.loads.get(net) for net in outputs):
                continue
            if any(old.port_bits.get(net) == 'output' for net in outputs):
                continue
            removed.add(name)
            swept.append(name)
            release(inst)
        lists['eco_remove'] += swept
        self.swept = swept


# ---------------------------------------------------------------------------
# Tcl data
# ---------------------------------------------------------------------------

def tcl_word(text):
    if re.search(r'[{}\\]', text):
        raise EcoError(f'tcl: name {text!r} holds a brace or backslash')
    if text and not re.search(r'[\s\[\]$";#]', text):
        return text
    return '{' + text + '}'


def write_tcl(path, patch, title):
    lines = [f'# {title}', '']
    for name in TCL_LISTS:
        lines.append(f'set {name} {{')
        for entry in patch.lists[name]:
            if isinstance(entry, tuple):
                lines.append('  {' + ' '.join(tcl_word(field) for field in entry) + '}')
            else:
                lines.append('  ' + tcl_word(entry))
        lines.append('}')
        lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def tcl_split(text):
    words = []
    index = 0
    size = len(text)
    while index < size:
        while index < size and text[index] in ' \t\r\n':
            index += 1
        if index >= size:
            break
        if text[index] == '{':
            depth = 1
            end = index + 1
            while end < size and depth:
                if text[end] == '{':
                    depth += 1
                elif text[end] == '}':
                    depth -= 1
                end += 1
            if depth:
                raise EcoError('tcl: unbalanced braces')
            words.append(text[index + 1:end - 1])
            index = end
            if index < size and text[index] not in ' \t\r\n':
                raise EcoError('tcl: characters after a close brace')
        else:
            end = index
            while end < size and text[end] not in ' \t\r\n':
                end += 1
            word = text[index:end]
            if re.search(r'[{}\[\]$\\"]', word):
                raise EcoError(f'tcl: word {word!r} needs substitution')
            words.append(word)
            index = end
    return words


def read_tcl(path):
    with open(path) as handle:
        text = handle.read()
    commands = []
    current = ''
    depth = 0
    for line in text.split('\n'):
        if depth == 0 and line.strip().startswith('#'):
            continue
        current += line + '\n'
        depth += line.count('{') - line.count('}')
        if depth == 0:
            if current.strip():
                commands.append(current)
            current = ''
    if depth:
        raise EcoError(f'tcl: {path} has unbalanced braces')
    patch = Patch()
    seen = set()
    for command in commands:
        words = tcl_split(command)
        if len(words) != 3 or words[0] != 'set' or words[1] not in TCL_LISTS:
            raise EcoError(f'tcl: unexpected command in {path}: {command.strip()[:60]}')
        entries = tcl_split(words[2])
        if words[1] in ('eco_nets', 'eco_remove'):
            patch.lists[words[1]] = entries
        else:
            patch.lists[words[1]] = [tuple(tcl_split(entry)) for entry in entries]
        seen.add(words[1])
    if seen != set(TCL_LISTS):
        raise EcoError(f'tcl: {path} lacks {sorted(set(TCL_LISTS) - seen)}')
    return patch


def check_tcl_with_tclsh(path, patch):
    tclsh = shutil.which('tclsh')
    if tclsh is None:
        raise EcoError('tcl: tclsh is not installed, so the patch file cannot be checked')
    script = (f'source {{{os.path.abspath(path)}}}\n'
              f'foreach name {{{" ".join(TCL_LISTS)}}} {{\n'
              '  foreach entry [set $name] { puts "$name\\t[join $entry \\t]" }\n'
              '}\n')
    result = subprocess.run([tclsh], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f'tcl: tclsh cannot source {path}: {result.stderr.strip()}')
    expected = []
    for name in TCL_LISTS:
        for entry in patch.lists[name]:
            fields = entry if isinstance(entry, tuple) else (entry,)
            expected.append(name + '\t' + '\t'.join(fields))
    got = result.stdout.rstrip('\n').split('\n') if result.stdout.strip() else []
    if got != expected:
        first = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got), len(expected)))
        raise EcoError(f'tcl: tclsh reads {path} differently at entry {first + 1}')


# ---------------------------------------------------------------------------
# Patched Verilog
# ---------------------------------------------------------------------------

def apply_patch(old, patch, library):
    lists = patch.lists
    removed = set(lists['eco_remove'])
    moves = defaultdict(dict)
    for inst_name, pin, net in lists['eco_reconnect']:
        if inst_name not in old.insts:
            raise EcoError(f'apply: moved pin of unknown cell {inst_name}')
        moves[inst_name][pin] = net
    new_masters = dict(lists['eco_cells'])
    references = {}
    for name, master, reference in lists['eco_registers']:
        new_masters[name] = master
        references[name] = reference
    new_pins = defaultdict(list)
    for inst_name, pin, net in lists['eco_pins']:
        if inst_name not in new_masters:
            raise EcoError(f'apply: pin of unknown new cell {inst_name}')
        new_pins[inst_name].append((pin, net))
    for name in removed:
        if name not in old.insts:
            raise EcoError(f'apply: removed cell {name} is not in the old netlist')
    for name in new_masters:
        if name in old.insts:
            raise EcoError(f'apply: new cell {name} clashes with an old cell')

    # Rewrite the kept cells whose pins moved
    edits = []
    for name in removed:
        edits.append((*line_span(old.text, old.insts[name].span), ''))
    for name, pins in moves.items():
        if name in removed:
            continue
        inst = old.insts[name]
        cell = inst.cell
        conns = []
        placed = set()
        for pin, bits in inst.conns:
            is_bus = pin in cell.bus
            names = library.pin_bits(cell, pin, len(bits))
            bits = [pins.get(bit_pin, bit) for bit_pin, bit in zip(names, bits)]
            placed.update(bit_pin for bit_pin in names if bit_pin in pins)
            conns.append((pin, bits, is_bus))
        for pin, net in pins.items():
            if pin not in placed:
                if pin not in cell.direction or any(pin in bits for bits in cell.bus.values()):
                    raise EcoError(f'apply: cannot add pin {pin} to {name}')
                conns.append((pin, [net], False))
        edits.append((*line_span(old.text, inst.span), format_instance(inst.master, name, conns, old.vectors)))

    # Declare the new nets and add the new cells
    wires = ''.join(f' wire {verilog_name(net, old.vectors)};\n' for net in lists['eco_nets'])
    cells = []
    for name, master in new_masters.items():
        cell = library.get(master)
        if cell is None:
            raise EcoError(f'apply: master {master} of {name} has no Liberty cell')
        conns = []
        if name in references:
            reference = old.insts.get(references[name])
            if reference is None:
                raise EcoError(f'apply: reference register {references[name]} is not in the old netlist')
            for pin in sorted(cell.clock_pins):
                clock_pins = sorted(reference.cell.clock_pins)
                conns.append((pin, [reference.pins.get(clock_pins[0])], False))
        conns += [(pin, [net], False) for pin, net in new_pins.get(name, [])]
        cells.append(format_instance(master, name, conns, old.vectors))
    if old.wire_end is None:
        raise EcoError('apply: the old netlist declares no wires')
    insert_wires = old.text.index('\n', old.wire_end) + 1
    edits.append((insert_wires, insert_wires, wires))
    insert_cells = old.text.rfind('\n', 0, old.endmodule) + 1
    edits.append((insert_cells, insert_cells, ''.join(cells)))
    edits.sort(key=lambda edit: (edit[0], edit[1]))
    pieces = []
    position = 0
    for start, end, replacement in edits:
        if start < position:
            raise EcoError('apply: overlapping edits')
        pieces.append(old.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(old.text[position:])
    return ''.join(pieces)


def line_span(text, span):
    start, end = span
    line_start = text.rfind('\n', 0, start) + 1
    if text[line_start:start].strip():
        line_start = start
    if end < len(text) and text[end] == '\n':
        end += 1
    return line_start, end


# ---------------------------------------------------------------------------
# Spoiling, for the check of the check
# ---------------------------------------------------------------------------

def spoil(patch, number, mode, builder):
    copied = [name for name, _ in patch.lists['eco_cells']]
    if not 1 <= number <= len(copied):
        raise EcoError(f'spoil: there is no copied cell {number} (the patch copies {len(copied)})')
    name = copied[number - 1]
    master = dict(patch.lists['eco_cells'])[name]
    inputs = set(builder.library.get(master).inputs())
    entries = patch.lists['eco_pins']
    position = next((i for i, entry in enumerate(entries) if entry[0] == name and entry[1] in inputs), None)
    if position is None:
        raise EcoError(f'spoil: copied cell {name} has no input to spoil')
    inst_name, pin, net = entries[position]
    if mode == 'drop':
        del entries[position]
        say(f'spoil: left out the connection {inst_name}/{pin} -> {net}')
        return
    wrong = None
    for base in sorted(builder.old_sim.registers):
        old_inst = builder.old.insts[builder.old_sim.registers[base]]
        candidate = old_inst.pins.get(old_inst.cell.outputs()[0])
        if candidate is not None and candidate != net:
            wrong = candidate
            break
    entries[position] = (inst_name, pin, wrong)
    say(f'spoil: connected {inst_name}/{pin} to {wrong} instead of {net}')


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_hold(items):
    hold = {}
    for item in items:
        name, _, level = item.partition('=')
        if level not in ('0', '1'):
            raise EcoError(f'--hold {item}: give PORT=0 or PORT=1')
        hold[name] = int(level)
    return hold


def scope_reach(sim, scope):
    # Nets of the new netlist that the changed modules' cells reach through combinational logic
    inside = tuple(prefix + '.' for prefix in scope)
    empty = [prefix for prefix in scope if not any(name.startswith(prefix + '.') for name in sim.netlist.insts)]
    if empty:
        raise EcoError(f'--scope: no cell of the new netlist lies in {", ".join(empty)}')
    reached = set()
    for inst in sim.netlist.insts.values():
        cell = inst.cell
        if cell is None or cell.kind not in ('ff', 'comb') or not inst.name.startswith(inside):
            continue
        for pin in cell.outputs():
            net = inst.pins.get(pin)
            if net is not None:
                reached.add(net)
    for inst in sim.order:
        if any(inst.pins.get(pin) in reached for pin in inst.cell.inputs()):
            for pin in inst.cell.outputs():
                net = inst.pins.get(pin)
                if net is not None:
                    reached.add(net)
    return reached


def fan_in(sim, nets):
    # The nets of the combinational fan-in of the given nets, themselves included
    wanted = set(nets)
    for inst in reversed(sim.order):
        if any(inst.pins.get(pin) in wanted for pin in inst.cell.outputs()):
            for pin in inst.cell.inputs():
                net = inst.pins.get(pin)
                if net is not None:
                    wanted.add(net)
    return wanted


def prove_points(prover, old_sim, new_sim, skip, reached=None):
    counts = defaultdict(int)
    different = []
    undecided = []
    for key in sorted(set(old_sim.points) & set(new_sim.points)):
        if key in skip:
            continue
        if reached is not None and new_sim.point_nets[key] not in reached:
            counts['outside the changed modules'] += 1
            continue
        old_net = old_sim.point_nets[key]
        new_net = new_sim.point_nets[key]
        if old_net is None or new_net is None:
            undecided.append(key)
            continue
        outcome, how = prover.equal(new_net, old_net)
        counts[how] += 1
        if how != 'structure' and counts['SAT'] % 500 == 0 and outcome is not None:
            say(f'{prover.label}: {sum(counts.values())} points checked')
        if outcome is False:
            different.append(key)
        elif outcome is None:
            undecided.append(key)
    say(f'{prover.label}: points ' + ', '.join(f'{how} {count}' for how, count in sorted(counts.items())))
    return counts, different, undecided


def run(arguments, report):
    if arguments.width < 1024 or arguments.width % 64:
        raise EcoError('--width must be at least 1024 and a multiple of 64')
    hold = parse_hold(arguments.hold)
    ignore_ports = arguments.ignore_port

    # Read both netlists and the cells they use
    old = Netlist(arguments.old, arguments.top)
    new = Netlist(arguments.new, arguments.top)
    masters = {inst.master for inst in old.insts.values()} | {inst.master for inst in new.insts.values()}
    library = Library(arguments.lib, masters)
    for netlist in (old, new):
        problems = netlist.bind(library)
        if problems:
            raise EcoError(f'{netlist.path}: ' + '; '.join(problems[:5]) + f' ({len(problems)} in all)')

    # Simulate both with the same random sources
    patterns = Patterns(arguments.seed, arguments.width)
    old_sim = Simulation(old, patterns, hold, ignore_ports, 'old netlist')
    new_sim = Simulation(new, patterns, hold, ignore_ports, 'new netlist')
    for sim in (old_sim, new_sim):
        if sim.problems:
            raise EcoError(f'{sim.label}: ' + '; '.join(sim.problems[:5]) + f' ({len(sim.problems)} in all)')
        if sim.scan_high:
            raise EcoError(f'{sim.label}: scan enable not low at {sim.scan_high[:3]}')
        say(f'{sim.label}: {len(sim.unconnected)} unconnected inputs, '
            f'{len(sim.ignored_ports)} output ports ignored ({", ".join(ignore_ports)})')

    # Compare the observation points
    differ, only_old, only_new = compare_points(old_sim.points, new_sim.points)
    new_only = sorted(set(new_sim.registers) - set(old_sim.registers))
    old_only = sorted(set(old_sim.registers) - set(new_sim.registers))
    common = set(old_sim.registers) & set(new_sim.registers)
    stray = [key for key in only_old + only_new if key[0] != 'reg' or key[1] in common]
    if stray:
        raise EcoError(f'compare: points in one netlist only: {stray[:5]}')
    if old_sim.macros != new_sim.macros or old_sim.gates != new_sim.gates:
        raise EcoError('compare: macros or clock gates cannot be matched by name')
    unknown = [key for key in differ if old_sim.points[key] is None or new_sim.points[key] is None]
    if unknown:
        raise EcoError(f'compare: points fed from clocks or undriven nets: {unknown[:5]}')
    say(f'compare: {len(differ)} points differ in simulation')

    # Prove the points that simulation finds equal, since a rare condition can hide a change
    reached = None
    wanted = None
    if arguments.scope:
        reached = scope_reach(new_sim, arguments.scope)
        wanted = fan_in(new_sim, reached)
        say(f'compare: {len(reached)} nets reached from the changed modules {", ".join(arguments.scope)}, '
            f'{len(wanted)} nets in their fan-in')
    prover = Prover(old, old_sim, new, new_sim, hold, arguments.budget, arguments.cone_limit, 'proof of old and new',
                    wanted)
    proof_counts, by_proof, undecided = prove_points(prover, old_sim, new_sim, set(differ), reached)
    differ = sorted(set(differ) | set(by_proof) | set(undecided))
    kinds = defaultdict(int)
    for key in differ:
        kinds[key[0]] += 1
    say(f'compare: {len(differ)} points differ ' + ', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))
        + f' ({len(by_proof)} found only by proof, {len(undecided)} undecided and rebuilt)')
    say(f'compare: {len(new_only)} registers only in the new netlist, {len(old_only)} only in the old')

    # Build the patch
    builder = EcoBuilder(old, old_sim, new, new_sim, library, hold, prover)
    builder.build(differ, new_only, old_only)
    lists = builder.patch.lists
    copied = [name for name, master in lists['eco_cells']]
    eco_nets = set(lists['eco_nets'])
    reused = {net for net in builder.reused if net not in eco_nets}
    say(f'patch: {len(copied)} cells copied, {len(reused)} old nets reused, {len(lists["eco_reconnect"])} pins moved, '
        f'{len(lists["eco_remove"])} cells removed, {len(lists["eco_registers"])} registers added')
    if arguments.spoil:
        spoil(builder.patch, arguments.spoil, arguments.spoil_mode, builder)

    # Write the Tcl data, read it back, and build the patched netlist from what was read
    write_tcl(arguments.tcl, builder.patch, f'ECO patch of {arguments.top}')
    say(f'wrote {arguments.tcl}')
    patch = read_tcl(arguments.tcl)
    check_tcl_with_tclsh(arguments.tcl, patch)
    say('tcl: the patch file reads back the same in Python and tclsh')
    text = apply_patch(old, patch, library)
    with open(arguments.verilog, 'w') as handle:
        handle.write(text)
    say(f'wrote {arguments.verilog}')

    report += [
        f'ECO patch report of {arguments.top}',
        '',
        f'old netlist        {arguments.old}',
        f'new netlist        {arguments.new}',
        f'seed, width        {arguments.seed}, {arguments.width} bits (check seed {arguments.seed + 1})',
        f'held ports         {", ".join(f"{k}={v}" for k, v in hold.items())}',
        f'ignored ports      {len(old_sim.ignored_ports)} ({", ".join(ignore_ports)})',
        '',
        f'observation points {len(old_sim.points)} old, {len(new_sim.points)} new',
        f'points that differ {len(differ)}',
    ]
    report += [f'  {kind:17s}{count}' for kind, count in sorted(kinds.items())]
    report += [f'    {" ".join(key[1:])}' for key in differ]
    report += [
        f'registers added    {len(new_only)}',
    ]
    report += [f'    {name} ({master}), clock of {reference}' for name, master, reference in lists['eco_registers']]
    report += [f'registers removed  {len(old_only)}']
    report += [f'    {old_sim.registers[base]}' for base in old_only]
    report += [
        f'cells copied       {len(copied)}',
        f'old nets reused    {len(reused)}',
        f'new nets           {len(lists["eco_nets"])}',
        f'pins moved         {len(lists["eco_reconnect"])}',
        f'cells removed      {len(lists["eco_remove"])} ({len(builder.swept)} swept without loads)',
    ]
    masters_used = defaultdict(int)
    for name, master in lists['eco_cells']:
        masters_used[master] += 1
    report += ['copied masters     ' + ', '.join(f'{m} {c}' for m, c in sorted(masters_used.items()))]
    report.append('')

    # Check the patched netlist against the new one with another seed
    say('self-check: reading the patched netlist back')
    failures = []
    patched = Netlist(arguments.verilog, arguments.top)
    problems = patched.bind(library)
    failures += [f'binding: {problem}' for problem in problems]
    expected_cells = len(old.insts) - len(patch.lists['eco_remove']) + len(patch.lists['eco_cells']) \
        + len(patch.lists['eco_registers'])
    if len(patched.insts) != expected_cells:
        failures.append(f'cell count {len(patched.insts)}, expected {expected_cells}')
    check_patterns = Patterns(arguments.seed + 1, arguments.width)
    patched_sim = Simulation(patched, check_patterns, hold, ignore_ports, 'patched netlist')
    check_sim = Simulation(new, check_patterns, hold, ignore_ports, 'new netlist, check seed')
    failures += [f'simulation: {problem}' for problem in patched_sim.problems]
    failures += [f'unconnected input: {pin}' for pin in patched_sim.unconnected
                 if pin not in set(old_sim.unconnected)]
    failures += [f'scan enable high: {pin}' for pin in patched_sim.scan_high]
    if set(patched_sim.registers) != set(check_sim.registers):
        missing = sorted(set(check_sim.registers) ^ set(patched_sim.registers))
        failures.append(f'registers that cannot be matched: {missing[:5]} ({len(missing)} in all)')
    still, only_patched, only_check = compare_points(patched_sim.points, check_sim.points)
    failures += [f'point differs: {" ".join(key)}' for key in still]
    failures += [f'point only in the patched netlist: {" ".join(key)}' for key in only_patched]
    failures += [f'point only in the new netlist: {" ".join(key)}' for key in only_check]
    say(f'self-check: {len(patched_sim.points)} points compared, {len(still)} differ, '
        f'{len(patched.insts)} cells in the patched netlist (old {len(old.insts)})')

    # Prove the points again on the patched netlist, where simulation alone could miss a rare case
    check_reached = None
    check_wanted = None
    if arguments.scope:
        check_reached = scope_reach(check_sim, arguments.scope)
        check_wanted = fan_in(check_sim, check_reached)
    check_prover = Prover(patched, patched_sim, new, check_sim, hold, arguments.budget, arguments.cone_limit,
                          'self-check proof', check_wanted)
    check_counts, proven_different, unproven = prove_points(check_prover, patched_sim, check_sim, set(still),
                                                            check_reached)
    failures += [f'point differs by proof: {" ".join(key)}' for key in proven_different]
    if unproven:
        say(f'self-check: {len(unproven)} points agree in simulation but the proof gave up on them')
    report += [
        f'patched netlist    {arguments.verilog}',
        f'  cells            {len(patched.insts)} (old {len(old.insts)}, expected {expected_cells})',
        f'  points compared  {len(patched_sim.points)}, differing {len(still)}',
        f'  points proven    ' + ', '.join(f'{how} {count}' for how, count in sorted(check_counts.items())),
        f'  not proven       {len(unproven)} (simulation only)',
        f'  unconnected      {len(patched_sim.unconnected)} inputs (old netlist {len(old_sim.unconnected)})',
    ]
    return failures


def main():
    parser = argparse.ArgumentParser(description='Write a functional ECO patch from an old and a new netlist.')
    parser.add_argument('--old', required=True, help='released netlist')
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, repeated')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--width', type=int, default=2048)
    parser.add_argument('--hold', action='append', default=None, help='input held in functional mode, PORT=0|1')
    parser.add_argument('--ignore-port', action='append', default=None, help='output ports not compared (glob)')
    parser.add_argument('--budget', type=int, default=20000, help='SAT conflicts per proof')
    parser.add_argument('--scope', action='append', default=None,
                        help='instance path of a module whose RTL changed, repeated; only points that its cells '
                             'reach are proved, the rest rest on simulation')
    parser.add_argument('--cone-limit', type=int, default=20000, help='cells per proof')
    parser.add_argument('--spoil', type=int, default=0, help='spoil the N-th copied cell, to see the check fail')
    parser.add_argument('--spoil-mode', choices=('wrong', 'drop'), default='wrong')
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)
    if arguments.hold is None:
        arguments.hold = ['scan_en=0']
    if arguments.ignore_port is None:
        arguments.ignore_port = ['scan_out']
    report = []
    try:
        failures = run(arguments, report)
    except EcoError as error:
        failures = [str(error)]
    except Exception:
        traceback.print_exc()
        failures = ['internal error']
    for failure in failures[:40]:
        print(f'FAIL: {failure}')
    if len(failures) > 40:
        print(f'FAIL: ... {len(failures) - 40} more')
    verdict = 'PASS' if not failures else f'FAIL ({len(failures)} problems)'
    report += [f'self-check         {verdict}'] + [f'  {failure}' for failure in failures[:40]]
    report.append(f'run time           {time.time() - START:.0f} s')
    try:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(report) + '\n')
    except OSError as error:
        print(f'FAIL: cannot write {arguments.report}: {error}')
        verdict = 'FAIL'
    say(f'eco patch: {verdict}')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
