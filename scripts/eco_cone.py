#!/usr/bin/env python3
# ============================================================================
# eco_cone.py
# Fan-in cones of changed registers for a functional ECO
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')


def fail(message):
    print(f'FAIL eco_cone: {message}')
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'CLASS' and macro and pin is None and words[1] in ('BLOCK', 'RING', 'PAD'):
                    blocks.add(macro)
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.parse(tokens(open(path).read()))

    # Union of nets joined by assign statements
    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith('const:'):
            self.alias[second] = first
        else:
            self.alias[first] = second

    def bits(self, items):
        out = []
        for item in items:
            if isinstance(item, tuple) and item[0] == 'const':
                out.extend(item[1])
            elif isinstance(item, tuple):
                out.append(f'{item[0]}[{item[1]}]')
            elif item in self.widths:
                msb, lsb = self.widths[item]
                step = -1 if msb >= lsb else 1
                out.extend(f'{item}[{index}]' for index in range(msb, lsb + step, step))
            else:
                out.append(item)
        return out

    def expression(self, words, position):
        # One net, a bit select, a constant or a concatenation
        items = []
        if words[position] == '{':
            position += 1
            while words[position] != '}':
                if words[position] == ',':
                    position += 1
                    continue
                inner, position = self.expression(words, position)
                items.extend(inner)
            return items, position + 1
        word = words[position]
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            width = int(size)
            return [('const', [f'const:{(number >> bit) & 1}' for bit in range(width - 1, -1, -1)])], position + 1
        name = plain(word)
        if position + 1 < len(words) and words[position + 1] == '[':
            index = words[position + 2]
            if words[position + 3] == ':':
                msb, lsb = int(index), int(words[position + 4])
                step = -1 if msb >= lsb else 1
                return [(name, bit) for bit in range(msb, lsb + step, step)], position + 6
            return [(name, int(index))], position + 4
        return [name], position + 1

    def parse(self, words):
        position = 0
        depth = 0
        while position < len(words):
            word = words[position]
            if word == 'module':
                while words[position] != ';':
                    position += 1
                position += 1
                continue
            if word in ('input', 'output', 'wire', 'inout'):
                position += 1
                width = None
                if words[position] == '[':
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                names = []
                while words[position] != ';':
                    if words[position] != ',':
                        names.append(plain(words[position]))
                    position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if word == 'input':
                        self.inputs.add(name)
                    elif word == 'output':
                        self.outputs.add(name)
                position += 1
                continue
            if word == 'assign':
                left, position = self.expression(words, position + 1)
                if words[position] != '=':
                    fail(f'unparsed assign near token {position}')
                right, position = self.expression(words, position + 1)
                left_bits, right_bits = self.bits(left), self.bits(right)
                if len(left_bits) != len(right_bits):
                    fail(f'assign of {len(right_bits)} bits to {len(left_bits)}')
                for target, source in zip(left_bits, right_bits):
                    self.join(target, source)
                position += 1
                continue
            if word == 'endmodule':
                break
            # Cell instance: MASTER NAME ( .PIN(EXPR), ... );
            master = plain(word)
            name = plain(words[position + 1])
            if words[position + 2] != '(':
                fail(f'unparsed statement {master} {name}')
            position += 3
            pins = {}
            while words[position] != ')':
                if words[position] == ',':
                    position += 1
                    continue
                if words[position] != '.':
                    fail(f'unparsed connection of {name}')
                pin = plain(words[position + 1])
                position += 3
                if words[position] == ')':
                    pins[pin] = []
                    position += 1
                    continue
                items, position = self.expression(words, position)
                pins[pin] = self.bits(items)
                if words[position] != ')':
                    fail(f'unparsed connection {pin} of {name}')
                position += 1
            self.cells[name] = (master, pins)
            position += 2
        for name in list(self.inputs) + list(self.outputs):
            pass

    def pin_bits(self, name, pin, count):
        bits = self.cells[name][1][pin]
        return [self.find(bit) for bit in bits]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def port_bits(netlist, names):
    out = set()
    for name in names:
        out.update(netlist.find(bit) for bit in netlist.bits([name]))
    return out


def drivers_of(netlist, directions, blocks):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in directions:
            fail(f'no LEF for {master} ({name})')
        for pin, bits in pins.items():
            base = pin
            if len(bits) > 1:
                names = [f'{pin}[{index}]' for index in range(len(bits) - 1, -1, -1)]
            else:
                names = [pin] if pin in directions[master] else [f'{pin}[0]']
            for pin_name, bit in zip(names, bits):
                direction = directions[master].get(pin_name, directions[master].get(base))
                if direction is None:
                    fail(f'{master} has no pin {pin_name}')
                if direction == 'OUTPUT':
                    bit = netlist.find(bit)
                    if bit in drivers:
                        fail(f'net {bit} has two drivers')
                    drivers[bit] = (name, pin_name)
    for bit in port_bits(netlist, netlist.inputs):
        drivers[bit] = ('port', bit)
    return drivers


def cone(netlist, drivers, directions, blocks, start):
    gates = []
    seen = set()
    leaves = set()
    stack = [start]
    while stack:
        bit = netlist.find(stack.pop())
        if bit.startswith('const:'):
            fail(f'constant {bit} in a cone; the netlist should carry tie cells')
        driver = drivers.get(bit)
        if driver is None:
            fail(f'net {bit} has no driver')
        name, pin = driver
        if name == 'port':
            leaves.add(('port', bit))
            continue
        master = netlist.cells[name][0]
        if SEQUENTIAL.match(master) or master in blocks or master.startswith('fake'):
            leaves.add((name, pin))
            continue
        if name in seen:
            continue
        seen.add(name)
        gates.append(name)
        for input_pin, bits in netlist.cells[name][1].items():
            if directions[master].get(input_pin) == 'INPUT':
                stack.extend(bits)
    return gates, leaves


def matches(name, pattern):
    # Only * is a wildcard, so that bus brackets in register names match as written
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='fan-in cones of changed registers')
    parser.add_argument('--old', required=True, help='netlist that the database was built from')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--registers', required=True, help='file of register name patterns that changed')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True, help='Tcl patch for flow/eco_patch.tcl')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions, blocks = read_directions(args.lef)
    old = Netlist(args.old)
    new = Netlist(args.new)
    patterns = [line.split('#')[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    # Registers of both netlists
    def registers(netlist):
        return {name: cell[0] for name, cell in netlist.cells.items()
                if SEQUENTIAL.match(cell[0]) and not cell[0].startswith('ICG')}

    old_registers = registers(old)
    new_registers = registers(new)
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail(f'{len(removed)} registers are gone from the new netlist, such as {removed[0]}')
    added = sorted(set(new_registers) - set(old_registers))
    changed = sorted(name for name in new_registers if any(matches(name, p) for p in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in new_registers):
            fail(f'no register matches {pattern}')
    unlisted = [name for name in added if name not in changed]
    if unlisted:
        fail(f'new register {unlisted[0]} is not listed as changed')
    other_cells = set(old.cells) - set(old_registers)
    for name, cell in new.cells.items():
        if cell[0] in blocks or cell[0].startswith('fake') or cell[0].startswith('ICG'):
            if name not in old.cells:
                fail(f'new block, memory or clock gate {name}')

    # Cones in the new netlist
    drivers = drivers_of(new, directions, blocks)
    gates = []
    leaves = set()
    for name in changed:
        bits = new.cells[name][1].get('D')
        if not bits or len(bits) != 1:
            fail(f'{name} has no single D connection')
        cone_gates, cone_leaves = cone(new, drivers, directions, blocks, bits[0])
        for gate in cone_gates:
            if gate not in gates:
                gates.append(gate)
        leaves |= cone_leaves

    # Nets of the patch: each is a leaf of the database or a new net
    nets = {}
    net_lines = []

    # The synthesis buffers of a cone are left out: placement-based repair
    # buffers the new nets where they need it.
    def is_buffer(name):
        return new.cells[name][0].startswith('BUF')

    def net_token(bit):
        bit = new.find(bit)
        if bit in nets:
            return nets[bit]
        driver = drivers[bit]
        if driver[0] in gates and is_buffer(driver[0]):
            token = net_token(new.cells[driver[0]][1]['A'][0])
            nets[bit] = token
            return token
        if driver[0] == 'port':
            token = f'port {tcl_word(bit)}'
        elif driver[0] in gates:
            token = f'new {args.prefix}n{len(nets)}'
        elif driver[0] in changed and driver[0] in added:
            token = f'new {args.prefix}n{len(nets)}'
        else:
            token = f'pin {tcl_word(db_name(driver[0]))} {driver[1]}'
        nets[bit] = token
        return token

    lines = ['# Generated by scripts/eco_cone.py: fan-in cones of the changed registers',
             f'# old netlist {args.old}', f'# new netlist {args.new}', '']
    lines.append('set eco_gates {')
    kept_gates = [name for name in gates if not is_buffer(name)]
    for index, name in enumerate(kept_gates):
        master, pins = new.cells[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                fail(f'gate {name} pin {pin} has {len(bits)} bits')
            connections.append(f'{pin} {{{net_token(bits[0])}}}')
        lines.append(f'  {{{args.prefix}g{index} {master} {tcl_word(name)} {{{" ".join(connections)}}}}}')
    lines.append('}')
    lines.append('set eco_registers {')
    for name in changed:
        master, pins = new.cells[name]
        d_token = net_token(pins['D'][0])
        output = 'QN' if 'QN' in pins else 'Q'
        q_bits = pins.get(output, [])
        q_token = net_token(q_bits[0]) if q_bits else 'none'
        state = 'new' if name in added else 'kept'
        lines.append(f'  {{{tcl_word(db_name(name))} {master} {state} {{{d_token}}} {output} {{{q_token}}}}}')
    lines.append('}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')

    with open(args.report, 'w') as report:
        report.write(f'Registers changed: {len(changed)} ({len(added)} new)\n')
        for name in changed:
            report.write(f'  {name} {"new" if name in added else "kept"} {new.cells[name][0]}\n')
        report.write(f'Cone gates from the new netlist: {len(gates)}, of which {len(gates) - len(kept_gates)} '
                     f'buffers left out\n')
        by_master = defaultdict(int)
        for name in kept_gates:
            by_master[new.cells[name][0]] += 1
        for master in sorted(by_master):
            report.write(f'  {by_master[master]:4d} {master}\n')
        report.write(f'Leaves: {len(leaves)}\n')
        for leaf in sorted(leaves):
            report.write(f'  {leaf[0]} {leaf[1]}\n')
        report.write(f'Registers in the old netlist: {len(old_registers)}, in the new: {len(new_registers)}\n')
    print(f'eco_cone: {len(changed)} registers ({len(added)} new), {len(kept_gates)} gates, {len(leaves)} leaves')


if __name__ == '__main__':
    main()
