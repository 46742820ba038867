#!/usr/bin/env python3
# ============================================================================
# patch.py : functional patch from the frozen and patched netlists
# ============================================================================

import argparse
import glob
import gzip
import random
import re
import sys

# ============================================================================
# Liberty
# ============================================================================

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_HEADER = re.compile(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
FLIP_FLOP = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{[^}]*?next_state\s*:\s*"([^"]*)"', re.S)
STATEFUL = re.compile(r'\b(latch|statetable|clock_gating_integrated_cell)\b')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        headers = list(CELL_HEADER.finditer(text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            pins = {}
            pin_headers = list(PIN_HEADER.finditer(body))
            for pin_index, pin_header in enumerate(pin_headers):
                pin_end = pin_headers[pin_index + 1].start() if pin_index + 1 < len(pin_headers) else len(body)
                pin_body = body[pin_header.end():pin_end]
                direction = DIRECTION.search(pin_body)
                function = FUNCTION.search(pin_body)
                pins[pin_header.group(2)] = (direction.group(1) if direction else 'input',
                                             function.group(1) if function else None)
            flip_flop = FLIP_FLOP.search(body)
            cells[name] = {
                'pins': pins,
                'ff': flip_flop.groups() if flip_flop else None,
                'stateful': bool(STATEFUL.search(body)) and not flip_flop,
            }
    return cells


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    return compile(expression, text, 'eval')


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+)|(\d+)"""
                   r"""|(\(\*.*?\*\))|(//[^\n]*)|(/\*.*?\*/)|([()\[\]{}:;,.=#])|(\s+)""", re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f'Netlist token not read at {text[position:position + 40]!r}')
        position = match.end()
        escaped, name, based, number, _, _, _, punctuation, _ = match.groups()
        if escaped is not None:
            result.append(('name', escaped))
        elif name is not None:
            result.append(('name', name))
        elif based is not None:
            result.append(('const', based))
        elif number is not None:
            result.append(('number', number))
        elif punctuation is not None:
            result.append(('punct', punctuation))
    return result


def constant_bits(text):
    width_text, value = text.split("'")
    value = value.lstrip('sS')
    base = value[0].lower()
    digits = value[1:].replace('_', '').lower()
    if base == 'b':
        bits = list(digits)
    elif base == 'h':
        bits = []
        for digit in digits:
            bits += list('xxxx') if digit in 'xz?' else list(format(int(digit, 16), '04b'))
    else:
        bits = list(format(int(digits), 'b'))
    width = int(width_text) if width_text else len(bits)
    bits = (['0'] * width + bits)[-width:]
    return ['const:' + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokens(handle.read())
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = []
        self.parse()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise SystemExit(f'Expected {expected!r}, read {token[1]!r}')
        return token

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        kind, text = self.peek()
        if text == '{':
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == '}':
                    return bits
        if kind == 'const':
            self.take()
            return constant_bits(text)
        self.take()
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take()[1])
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{text}[{index}]' for index in range(high, low + step, step)]
        return self.bits_of(text)

    def declaration(self, keyword):
        bit_range = None
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            self.take(':')
            low = int(self.take()[1])
            self.take(']')
            bit_range = (high, low)
        while True:
            name = self.take()[1]
            if bit_range:
                self.ranges[name] = bit_range
            if keyword == 'input':
                self.inputs.append(name)
            elif keyword == 'output':
                self.outputs.append(name)
            if self.take()[1] == ';':
                return

    def parse(self):
        self.take('module')
        self.take()
        while self.take()[1] != ';':
            pass
        while True:
            kind, text = self.take()
            if text == 'endmodule':
                break
            if text in ('input', 'output', 'inout', 'wire'):
                self.declaration(text)
            elif text == 'assign':
                left = self.expression()
                self.take('=')
                right = self.expression()
                self.take(';')
                self.aliases += list(zip(left, right))
            else:
                master = text
                if self.peek()[1] == '#':
                    depth = 0
                    while True:
                        token = self.take()[1]
                        depth += token == '('
                        depth -= token == ')'
                        if depth == 0 and token == ')':
                            break
                name = self.take()[1]
                self.take('(')
                pins = {}
                while self.peek()[1] != ')':
                    self.take('.')
                    pin = self.take()[1]
                    self.take('(')
                    bits = [] if self.peek()[1] == ')' else self.expression()
                    self.take(')')
                    pins[pin] = bits
                    if self.peek()[1] == ',':
                        self.take()
                self.take(')')
                self.take(';')
                self.cells[name] = (master, pins)


# ============================================================================
# Simulation
# ============================================================================

VECTORS = 16384
MASK = (1 << (3 * VECTORS)) - 1


def register_key(name):
    return re.sub(r'\$_[A-Za-z0-9_]*$', '', name)


def free_value(key):
    # Uniform, mostly-one and mostly-zero thirds, so that wide AND and OR
    # terms such as a saturation compare are exercised too
    generator = random.Random(key)
    uniform = generator.getrandbits(VECTORS)
    ones = ~(generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)
             & generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)) & ((1 << VECTORS) - 1)
    zeros = (generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)
             & generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS))
    return uniform | (ones << VECTORS) | (zeros << (2 * VECTORS))


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.sinks = {}
        self.free = {}
        alias = {}
        for left, right in netlist.aliases:
            alias[left] = right
        self.alias = alias

        for name in netlist.inputs:
            for bit in netlist.bits_of(name):
                self.free[bit] = ('port', bit)
        for name in netlist.outputs:
            for bit in netlist.bits_of(name):
                self.sinks[('port', bit, '')] = bit

        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f'No Liberty for {master} ({name})')
            sequential = cell['ff'] is not None or cell['stateful'] or all(
                function is None for direction, function in cell['pins'].values() if direction == 'output')
            key = register_key(name)
            for pin, bits in pins.items():
                direction = cell['pins'].get(pin, ('input', None))[0]
                for index, bit in enumerate(reversed(bits)):
                    pin_bit = pin if len(bits) == 1 else f'{pin}[{index}]'
                    if direction == 'output':
                        if sequential:
                            self.free[bit] = ('state', key, pin_bit, master, name)
                        else:
                            self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
                        if sequential:
                            self.sinks[('cell', key, pin_bit)] = bit

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and bit not in self.driver and bit not in self.free:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise SystemExit(f'Alias loop at {bit}')
        return bit

    def simulate(self):
        values = {}
        functions = {}
        library = self.library
        cells = self.netlist.cells

        def state_value(source):
            _, key, pin, master, _ = source
            cell = library[master]
            if cell['ff'] is None:
                return free_value(f'{key}/{pin}')
            stored = free_value(key)
            first, second, next_state = cell['ff']
            direct = next_state.replace(' ', '') == 'D'
            variables = {first: stored if direct else ~stored & MASK,
                         second: ~stored & MASK if direct else stored}
            function = cell['pins'][pin.split('[')[0]][1]
            return eval(compile_function(function), {}, {'v': variables}) & MASK

        def value(start):
            stack = [start]
            while stack:
                bit = self.resolve(stack[-1])
                if bit in values:
                    stack.pop()
                    continue
                if bit.startswith('const:'):
                    values[bit] = MASK if bit == 'const:1' else 0
                elif bit in self.free:
                    source = self.free[bit]
                    values[bit] = free_value(source[1]) if source[0] == 'port' else state_value(source)
                elif bit not in self.driver:
                    values[bit] = 0
                else:
                    name, pin = self.driver[bit]
                    master, pins = cells[name]
                    missing = [self.resolve(pins[input_pin][0]) for input_pin in pins
                               if library[master]['pins'].get(input_pin, ('input',))[0] != 'output'
                               and pins[input_pin] and self.resolve(pins[input_pin][0]) not in values]
                    if missing:
                        stack += missing
                        continue
                    variables = {input_pin: values[self.resolve(bits[0])] for input_pin, bits in pins.items()
                                 if bits and library[master]['pins'].get(input_pin, ('input',))[0] != 'output'}
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(library[master]['pins'][pin][1])
                    values[bit] = eval(functions[key], {}, {'v': variables}) & MASK
                if stack and self.resolve(stack[-1]) == bit:
                    stack.pop()
            return values[self.resolve(start)]

        self.value = value
        self.values = values
        for bit in list(self.sinks.values()):
            value(bit)
        for bit in list(self.driver):
            value(bit)


# ============================================================================
# Patch
# ============================================================================

def db_name(name):
    # Escaped Verilog names keep their brackets as plain characters in the
    # database, where they are escaped with a backslash
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    frozen_netlist = Netlist(arguments.frozen)
    patched_netlist = Netlist(arguments.patched)
    masters = {master for master, _ in frozen_netlist.cells.values()}
    masters |= {master for master, _ in patched_netlist.cells.values()}
    paths = []
    for pattern in arguments.liberty:
        paths += sorted(glob.glob(pattern))
    library = read_liberty(paths, masters)

    frozen = Design(frozen_netlist, library)
    patched = Design(patched_netlist, library)
    frozen.simulate()
    patched.simulate()

    # Registers and outputs whose next state differs
    missing = sorted(set(patched.sinks) ^ set(frozen.sinks))
    if missing:
        print(f'Sinks in one netlist only: {len(missing)}, first {missing[:5]}')
    changed = []
    for sink, bit in sorted(patched.sinks.items()):
        if sink in frozen.sinks and patched.value(bit) != frozen.value(frozen.sinks[sink]):
            changed.append(sink)
    print(f'Changed sinks: {len(changed)} of {len(patched.sinks)}')
    for sink in changed:
        print(f'  changed {sink[1]}/{sink[2]}')

    # Frozen nets by value; registers and ports come first as candidates
    by_value = {}
    for bit, value in frozen.values.items():
        if bit.startswith('const:'):
            continue
        if bit in frozen.free:
            source = frozen.free[bit]
            candidate = (0, ('port', bit) if source[0] == 'port' else ('pin', source[4], source[2]))
        elif bit in frozen.driver:
            name, pin = frozen.driver[bit]
            candidate = (1, ('pin', name, pin))
        else:
            continue
        by_value.setdefault(value, []).append(candidate + (bit,))

    new_cells = {}
    order = []

    def reference(bit, owner):
        bit = patched.resolve(bit)
        if bit.startswith('const:'):
            raise SystemExit(f'Constant {bit} in the patched cone')
        value = patched.value(bit)
        if value in by_value:
            candidates = sorted(by_value[value])[:8]
            return ('old', [entry[1] + (entry[2],) for entry in candidates])
        if bit not in patched.driver:
            raise SystemExit(f'Patched net {bit} has no frozen equal and no gate')
        name, pin = patched.driver[bit]
        if name not in new_cells:
            new_cells[name] = None
            master, pins = patched_netlist.cells[name]
            connections = []
            for input_pin, bits in pins.items():
                if library[master]['pins'].get(input_pin, ('input',))[0] == 'output':
                    continue
                connections.append((input_pin, reference(bits[0], owner)))
            new_cells[name] = (master, pin, owner, connections)
            order.append(name)
        return ('new', name)

    sinks = []
    for sink in changed:
        if sink[0] != 'cell':
            raise SystemExit(f'Output port {sink[1]} changed; the lane pins are frozen')
        registers = [name for name in frozen_netlist.cells if register_key(name) == sink[1]]
        sinks.append((registers[0], sink[2], reference(patched.sinks[sink], registers[0])))

    def tcl_reference(ref):
        if ref[0] == 'new':
            return f'new {tcl_word(ref[1])}'
        words = []
        for candidate in ref[1]:
            if candidate[0] == 'port':
                words.append(f'{{port {tcl_word(candidate[1])}}}')
            else:
                words.append(f'{{pin {tcl_word(db_name(candidate[1]))} {candidate[2]} {tcl_word(db_name(candidate[3]))}}}')
        return 'old {' + ' '.join(words) + '}'

    with open(arguments.output, 'w') as handle:
        handle.write(f'# Written by flow/lane_eco/patch.py from {arguments.frozen} and {arguments.patched}\n\n')
        handle.write('set eco_cells {\n')
        for name in order:
            master, pin, owner, connections = new_cells[name]
            pins = ' '.join(f'{{{input_pin} {{{tcl_reference(ref)}}}}}' for input_pin, ref in connections)
            handle.write(f'  {{{tcl_word(name)} {master} {pin} {tcl_word(db_name(owner))} {{{pins}}}}}\n')
        handle.write('}\n\nset eco_sinks {\n')
        for register, pin, ref in sinks:
            handle.write(f'  {{{tcl_word(db_name(register))} {pin} {{{tcl_reference(ref)}}}}}\n')
        handle.write('}\n')
    print(f'Patch: {len(changed)} sinks, {len(order)} new gates')


if __name__ == '__main__':
    sys.exit(main())
