#!/usr/bin/env python3
"""The netlist of a late change, spliced onto the netlist of its base.

Synthesis of the changed RTL maps unchanged logic anew, and the layout tool's netlist change then copies it:
a table that the change leaves alone came back as hundreds of new cells. This script keeps the base's logic
wherever it still computes what the changed netlist needs, and takes from the changed netlist only the gates
of functions that the base lacks.

Registers, memories, clock gates, blocks and ports pair by name. Gates of the changed netlist are taken in
topological order, each one onto a base net:
  - by structure: a base gate of the same function on the same (already paired) inputs;
  - by function: a base net with the same values on random values of the registers and inputs, where an
    exhaustive run over the inputs of both cones proves the pair (cones of at most --exhaustive-limit inputs);
    pairs on wider cones stand on the random values alone, unless --proven-only is given.
A gate that pairs with nothing is copied, under a new name where the base has its name. Base gates that no
register, memory, block or output then reads are left out.

The result is checked on the random values: every register, memory, block and output input must see what it
sees in the changed netlist, or the script fails. The equivalence check against the changed RTL follows in
the flow.
"""

import argparse
import gzip
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 256              # random values: WORDS x 64 of them
MIN_ONES = 16            # a net with fewer ones or zeros than this pairs by function only where proved

# ----------------------------------------------------------------------------------------------------------
# Liberty: the function of each output of a combinational cell


def read_liberty(paths):
    """cell name -> ('comb', {output: function}, [inputs]) or ('box', None, None)"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, pos = 1, start
            while depth:
                open_pos = text.find('{', pos)
                close_pos = text.find('}', pos)
                if open_pos != -1 and open_pos < close_pos:
                    depth += 1
                    pos = open_pos + 1
                else:
                    depth -= 1
                    pos = close_pos + 1
            body = text[start:pos]
            if re.search(r'\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) or \
                    'clock_gating_integrated_cell' in body:
                cells[name] = ('box', None, None)
                continue
            outputs, inputs = {}, []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find('\n    pin') if '\n    pin' in pin_body else len(pin_body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
            if name.startswith('TIEHI'):
                outputs = {pin: '1' for pin in outputs}
            elif name.startswith('TIELO'):
                outputs = {pin: '0' for pin in outputs}
            if not outputs or any(function is None for function in outputs.values()):
                cells[name] = ('box', None, None)
            else:
                cells[name] = ('comb', outputs, inputs)
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over the dict p of pin values (numpy uint64 arrays)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    out, position = [], 0

    def expr():
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] in '+|':
            position += 1
            terms.append(term())
        return '(' + ' | '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def term():
        nonlocal position
        factors = [xor()]
        while position < len(tokens) and (tokens[position] in '*&' or tokens[position] == '(' or
                                           tokens[position] == '!' or re.match(r'[A-Za-z_01]', tokens[position])):
            if tokens[position] in '*&':
                position += 1
            factors.append(xor())
        return '(' + ' & '.join(factors) + ')' if len(factors) > 1 else factors[0]

    def xor():
        nonlocal position
        operands = [unary()]
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            operands.append(unary())
        return '(' + ' ^ '.join(operands) + ')' if len(operands) > 1 else operands[0]

    def unary():
        nonlocal position
        token = tokens[position]
        if token == '!':
            position += 1
            value = '(~' + unary() + ')'
        elif token == '(':
            position += 1
            value = expr()
            assert tokens[position] == ')', function
            position += 1
        elif token == '1':
            position += 1
            value = 'ONES'
        elif token == '0':
            position += 1
            value = 'ZEROS'
        else:
            position += 1
            value = "p['%s']" % token
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = '(~' + value + ')'
        return value

    text = expr()
    if position != len(tokens):
        raise ValueError('unparsed Liberty function: %s' % function)
    return text


# ----------------------------------------------------------------------------------------------------------
# Netlists

NAME = r'(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+)'


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body_start = text.index(';', text.index('module')) + 1
        self.ports = {}          # bit -> 'input' | 'output'
        self.port_lines = []
        self.instances = {}      # name -> [master, {pin: [bits]}]
        self.order = []
        self.header = text[:body_start]
        body = text[body_start:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout'):
                self.port_lines.append(statement)
                match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)', statement)
                direction, _, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports['%s[%d]' % (name, bit)] = direction
            elif words[0] == 'wire':
                if words[1].lstrip().startswith('['):
                    raise ValueError('bus wire not handled: ' + statement[:80])
            elif words[0] == 'assign':
                raise ValueError('assign not handled: ' + statement[:80])
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        """Statements up to ';', with escaped names (which may hold ';') kept whole."""
        current, position = [], 0
        for match in re.finditer(r'\\\S+\s|;|[^\\;]+', body):
            piece = match.group(0)
            if piece == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(piece)

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError('unparsed statement: ' + statement[:120])
        master, name, pins = match.group(1), norm(match.group(2)), match.group(3)
        conns = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s|[^)\s])*)\s*\)', pins):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [norm(bit) for bit in re.findall(NAME, value[1:-1])]
            elif value == '':
                bits = [None]
            else:
                bits = [norm(value)]
            conns[pin.group(1)] = bits
        self.instances[name] = [master, conns]
        self.order.append(name)


def norm(token):
    token = token.strip()
    return token


def is_constant(bit):
    return bit is not None and re.match(r"\d+'b[01]$", bit) is not None


def out_name(bit):
    """A net's name as written in Verilog"""
    if bit is None:
        return ''
    return bit + ' ' if bit.startswith('\\') else bit


# ----------------------------------------------------------------------------------------------------------


class Design:
    """A netlist with its gates' functions, drivers and topological order"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}         # bit -> (instance, pin) | ('<port>', bit)
        self.comb = []           # combinational instances in topological order
        self.boxes = []
        for name in netlist.order:
            master, conns = netlist.instances[name]
            kind = library.get(master, ('box', None, None))
            outputs = kind[1] if kind[0] == 'comb' else None
            for pin, bits in conns.items():
                for index, bit in enumerate(bits):
                    if bit is None or is_constant(bit):
                        continue
                    if outputs is not None and pin in outputs:
                        self.driver[bit] = (name, pin)
                    elif outputs is None and self.box_output(master, pin):
                        self.driver[bit] = (name, '%s[%d]' % (pin, index) if len(bits) > 1 else pin)
            if kind[0] == 'box':
                self.boxes.append(name)
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[bit] = ('<port>', bit)
        # topological order of the gates
        pending = {}
        ready = []
        for name in netlist.order:
            master, conns = netlist.instances[name]
            kind = library.get(master, ('box', None, None))
            if kind[0] != 'comb':
                continue
            count = 0
            for pin in kind[2]:
                bit = conns.get(pin, [None])[0]
                if bit is not None and not is_constant(bit) and bit in self.driver and \
                        self.driver[bit][0] != '<port>' and \
                        library.get(netlist.instances[self.driver[bit][0]][0], ('box',))[0] == 'comb':
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        gate_readers = defaultdict(list)
        for name in pending:
            master, conns = netlist.instances[name]
            for pin in library[master][2]:
                bit = conns.get(pin, [None])[0]
                if bit is not None and bit in self.driver and self.driver[bit][0] in pending:
                    gate_readers[self.driver[bit][0]].append(name)
        while ready:
            name = ready.pop()
            self.comb.append(name)
            for reader in gate_readers[name]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(self.comb) != len(pending):
            raise ValueError('combinational loop: %d gates unordered' % (len(pending) - len(self.comb)))
        self.rank = {name: index for index, name in enumerate(self.comb)}

    @staticmethod
    def box_output(master, pin):
        return pin in box_outputs(master)


_box_outputs = {}


def box_outputs(master):
    return _box_outputs.get(master, set())


def read_box_pins(paths):
    """Output pins of sequential cells, memories and blocks, from Liberty"""
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell, pin = None, None
        for line in text.split('\n'):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                _box_outputs.setdefault(cell, set())
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and cell and pin and match.group(1) == 'output':
                _box_outputs[cell].add(pin)


# ----------------------------------------------------------------------------------------------------------


def source_values(key):
    rng = np.random.Generator(np.random.PCG64(zlib.crc32(key.encode())))
    return rng.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        rng.integers(0, 2, size=WORDS, dtype=np.uint64)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def source_key(design, bit):
    """The name by which a driven bit pairs across netlists, or None for a gate's output"""
    owner, pin = design.driver[bit]
    if owner == '<port>':
        return 'port:' + bit
    master = design.netlist.instances[owner][0]
    if design.library.get(master, ('box',))[0] == 'comb':
        return None
    return 'box:%s/%s' % (owner, pin)


def simulate(design, functions, sources=None):
    """Values of every driven bit on the random values of the sources"""
    values = {}
    for bit in design.driver:
        key = source_key(design, bit)
        if key is not None:
            values[bit] = source_values(key) if sources is None else sources(key)
    for name in design.comb:
        master, conns = design.netlist.instances[name]
        inputs = {}
        for pin in design.library[master][2]:
            bit = conns.get(pin, [None])[0]
            inputs[pin] = constant_or(values, bit)
        for pin, code in functions[master].items():
            bit = conns.get(pin, [None])[0]
            if bit is not None:
                values[bit] = eval(code, {'ONES': ONES, 'ZEROS': ZEROS, 'p': inputs})
    return values


def constant_or(values, bit):
    if bit is None:
        raise ValueError('unconnected gate input')
    if is_constant(bit):
        return ONES if bit.endswith('1') else ZEROS
    if bit not in values:
        raise ValueError('undriven net ' + bit)
    return values[bit]


def family(master):
    """A gate's function class: the master without drive strength and threshold flavour"""
    return re.sub(r'x\d+(p\d+)?(DC)?_ASAP7_75t_\w+$', '', master)


def splice_files(base_path, new_path, libs, out, report, exhaustive_limit=20, proven_only=False, strict=()):
    """Writes the splice of new_path onto base_path and checks it; returns the Splice"""
    args = argparse.Namespace(base=base_path, new=new_path, out=out, report=report,
                              exhaustive_limit=exhaustive_limit, proven_only=proven_only, strict=list(strict))
    library = read_liberty(libs)
    read_box_pins(libs)
    functions = {}
    for master, (kind, outputs, inputs) in library.items():
        if kind == 'comb':
            functions[master] = {pin: compile(compile_function(f), master, 'eval') for pin, f in outputs.items()}
    base = Design(Netlist(base_path), library)
    new = Design(Netlist(new_path), library)
    splice = Splice(base, new, library, functions, simulate(base, functions), simulate(new, functions), args)
    splice.run()
    splice.write(out)
    splice.check()
    with open(report, 'w') as handle:
        handle.write(splice.report())
    return splice


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--base', required=True, help="the base's netlist")
    parser.add_argument('--new', required=True, help="the changed RTL's netlist")
    parser.add_argument('--lib', action='append', default=[], help='Liberty files')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--exhaustive-limit', type=int, default=20)
    parser.add_argument('--proven-only', action='store_true')
    parser.add_argument('--strict', help='compare points (register:pin, block.pin or port), one a line, whose '
                        'cones pair by function only where proved')
    args = parser.parse_args()
    strict = []
    if args.strict:
        with open(args.strict) as handle:
            strict = [line.strip() for line in handle if line.strip()]
    splice = splice_files(args.base, args.new, args.lib, args.out, args.report, args.exhaustive_limit,
                          args.proven_only, strict)
    print(splice.report(), end='')


def support(design, bit, limit, cache):
    """Source keys of a bit's cone, or None beyond the limit"""
    if bit in cache:
        return cache[bit]
    stack, seen, keys = [bit], set(), set()
    while stack:
        current = stack.pop()
        if current in seen or current is None or is_constant(current):
            continue
        seen.add(current)
        key = source_key(design, current)
        if key is not None:
            keys.add(key)
            if len(keys) > limit:
                cache[bit] = None
                return None
            continue
        owner = design.driver[current][0]
        master, conns = design.netlist.instances[owner]
        for pin in design.library[master][2]:
            stack.append(conns[pin][0])
    cache[bit] = frozenset(keys)
    return cache[bit]


def exhaustive(design, functions, bit, keys):
    """A bit's values over every assignment of the source keys (in the given order)"""
    count = len(keys)
    size = max(1, (1 << count) // 64)
    index = {key: position for position, key in enumerate(keys)}
    patterns = {}
    for position in range(count):
        if position < 6:
            word = 0
            for value in range(64):
                if (value >> position) & 1:
                    word |= 1 << value
            patterns[position] = np.full(size, np.uint64(word))
        else:
            block = 1 << (position - 6)
            pattern = np.zeros(size, dtype=np.uint64)
            for start in range(block, size, 2 * block):
                pattern[start:start + block] = np.uint64(0xFFFFFFFFFFFFFFFF)
            patterns[position] = pattern
    ones = np.full(size, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(size, dtype=np.uint64)
    values = {}

    def value(current):
        if is_constant(current):
            return ones if current.endswith('1') else zeros
        if current in values:
            return values[current]
        stack = [current]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = source_key(design, top)
            if key is not None:
                values[top] = patterns[index[key]]
                stack.pop()
                continue
            owner, pin = design.driver[top]
            master, conns = design.netlist.instances[owner]
            missing = [conns[p][0] for p in design.library[master][2]
                       if not is_constant(conns[p][0]) and conns[p][0] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: (ones if conns[p][0].endswith('1') else zeros) if is_constant(conns[p][0])
                      else values[conns[p][0]] for p in design.library[master][2]}
            for out_pin, code in functions[master].items():
                out_bit = conns.get(out_pin, [None])[0]
                if out_bit is not None:
                    values[out_bit] = eval(code, {'ONES': ones, 'ZEROS': zeros, 'p': inputs})
            stack.pop()
        return values[current]

    result = value(bit)
    if count < 6:
        mask = np.uint64((1 << (1 << count)) - 1)
        result = result & mask
    return result


class Splice:
    def __init__(self, base, new, library, functions, base_values, new_values, args):
        self.base, self.new = base, new
        self.library, self.functions = library, functions
        self.base_values, self.new_values = base_values, new_values
        self.args = args
        self.pair = {}           # new bit -> base bit, or itself (renamed) for a copied gate's output
        self.copied = []         # new gates that are copied
        self.counts = defaultdict(int)
        self.unproven = []
        self.base_support, self.new_support = {}, {}
        # base gates by function class and paired inputs
        self.structure = {}
        for name in base.comb:
            master, conns = base.netlist.instances[name]
            key = (family(master),) + tuple((pin, conns[pin][0]) for pin in sorted(library[master][2]))
            self.structure.setdefault(key, name)
        self.strict = self.strict_cone(args.strict)
        self.counts['compare points held to proved pairs'] = len(args.strict)
        # base nets by their random values
        self.by_values = defaultdict(list)
        for bit, values in base_values.items():
            self.by_values[values.tobytes()].append(bit)

    def strict_cone(self, points):
        """The changed netlist's bits in the cones of the named compare points"""
        new = self.new
        instances = new.netlist.instances
        stack = []
        for point in points:
            name = point.split(':')[0]
            found = False
            for instance in (name, '\\' + name):
                if instance in instances:
                    master, conns = instances[instance]
                    stack.extend(bit for pin, bits in conns.items() if pin not in box_outputs(master) for bit in bits)
                    found = True
            if name in new.netlist.ports:
                stack.append(name)
                found = True
            if not found and '.' in name:
                instance, pin = name.rsplit('.', 1)
                index = None
                if pin.endswith(']') and '[' in pin:
                    pin, index = pin[:-1].split('[')
                for candidate in (instance, '\\' + instance):
                    if candidate in instances and pin in instances[candidate][1]:
                        bits = instances[candidate][1][pin]
                        stack.extend(bits if index is None else [bits[len(bits) - 1 - int(index)]])
                        found = True
            if not found:
                raise SystemExit('eco_splice: compare point %s names nothing in %s' % (point, self.args.new))
        cone = set()
        while stack:
            bit = stack.pop()
            if bit is None or is_constant(bit) or bit in cone or bit not in new.driver:
                continue
            cone.add(bit)
            owner = new.driver[bit][0]
            if owner == '<port>':
                continue
            master, conns = new.netlist.instances[owner]
            if self.library.get(master, ('box',))[0] == 'comb':
                stack.extend(conns[pin][0] for pin in self.library[master][2])
        return cone

    def run(self):
        base, new = self.base, self.new
        base_instances = base.netlist.instances
        # sources pair by name
        base_by_key = {}
        for bit in base.driver:
            key = source_key(base, bit)
            if key is not None:
                base_by_key[key] = bit
        for bit in new.driver:
            key = source_key(new, bit)
            if key is not None:
                if key in base_by_key:
                    self.pair[bit] = base_by_key[key]
                else:
                    self.pair[bit] = None      # a new register's or port's own net
                    self.counts['new source bits'] += 1
        for name in new.comb:
            master, conns = new.netlist.instances[name]
            inputs = self.library[master][2]
            outputs = [pin for pin in self.library[master][1] if conns.get(pin, [None])[0] is not None]
            mapped = [(pin, self.mapped(conns[pin][0])) for pin in sorted(inputs)]
            key = (family(master),) + tuple(mapped)
            if inputs and all(bit is not None for _, bit in mapped) and key in self.structure:
                base_gate = base_instances[self.structure[key]][1]
                if all(base_gate.get(pin, [None])[0] is not None for pin in outputs):
                    for pin in outputs:
                        self.pair[conns[pin][0]] = base_gate[pin][0]
                    self.counts['gates paired by structure'] += 1
                    continue
            found = {}
            for pin in outputs:
                match = self.by_function(conns[pin][0], name)
                if match is not None:
                    found[pin] = match
            for pin in outputs:
                self.pair[conns[pin][0]] = found.get(pin)
            if len(found) == len(outputs):
                self.counts['gates paired by function'] += 1
                continue
            self.copied.append(name)
            self.counts['gates copied'] += 1

    def mapped(self, bit):
        """A new bit's net in the splice: a base net, its own (for copied or new logic), or a constant"""
        if bit is None:
            return None
        if is_constant(bit):
            return bit
        target = self.pair[bit]
        return target if target is not None else ('new', bit)

    def by_function(self, bit, gate):
        values = self.new_values[bit]
        ones = int(np.unpackbits(values.view(np.uint8)).sum())
        candidates = self.by_values.get(values.tobytes(), [])
        if not candidates:
            return None
        degenerate = ones < MIN_ONES or ones > WORDS * 64 - MIN_ONES
        unit = gate.rsplit('.', 1)[0] if '.' in gate else ''
        candidates = sorted(candidates, key=lambda c: (c != bit, -common_prefix(c, unit), self.base_rank(c)))
        for candidate in candidates[:8]:
            verdict = self.prove(bit, candidate)
            if verdict is True:
                self.counts['pairs by function proved'] += 1
                return candidate
            if verdict is None and not degenerate and not self.args.proven_only and bit not in self.strict:
                self.counts['pairs by function on random values only'] += 1
                self.unproven.append((bit, candidate))
                return candidate
        return None

    def base_rank(self, bit):
        owner = self.base.driver[bit][0]
        return self.base.rank.get(owner, -1)

    def prove(self, new_bit, base_bit):
        """True: equal over every assignment; False: not equal; None: cone too wide to run"""
        limit = self.args.exhaustive_limit
        new_keys = support(self.new, new_bit, limit, self.new_support)
        base_keys = support(self.base, base_bit, limit, self.base_support)
        if new_keys is None or base_keys is None:
            return None
        keys = sorted(new_keys | base_keys)
        if len(keys) > limit:
            return None
        new_run = exhaustive(self.new, self.functions, new_bit, keys)
        base_run = exhaustive(self.base, self.functions, base_bit, keys)
        return bool(np.array_equal(new_run, base_run))

    # ------------------------------------------------------------------------------------------------------

    def write(self, path):
        base, new = self.base, self.new
        base_instances, new_instances = base.netlist.instances, new.netlist.instances
        base_names = set(base_instances) | set(base.driver) | set(base.netlist.ports)
        taken = set()

        def fresh(name):
            candidate, suffix = name, 0
            while candidate in base_names or candidate in taken:
                suffix += 1
                candidate = name + '_s%d' % suffix
            taken.add(candidate)
            return candidate

        # An output port that pairs with another net than its own base net, or that a copied gate drives, takes
        # that net (by a buffer where it is a base net), and the base's net of the port's name gets another name.
        port_rename = {}
        for bit, direction in new.netlist.ports.items():
            if direction == 'output' and bit in new.driver and self.pair.get(bit) != bit and bit in base.driver:
                port_rename[bit] = fresh(bit + '_base')

        def base_net(bit):
            return port_rename.get(bit, bit) if bit is not None else None

        net_names = {}

        def net(bit):
            """A new netlist's bit as named in the splice"""
            target = self.mapped(bit)
            if target is None or (isinstance(target, str) and is_constant(target)):
                return target
            if isinstance(target, str):
                return base_net(target)
            own = target[1]
            if own not in net_names:
                net_names[own] = own if own in new.netlist.ports else fresh(own)
            return net_names[own]

        instances = []           # (name, master, {pin: [nets]})
        # registers, memories, clock gates and blocks of the changed netlist, on paired nets
        for name in new.netlist.order:
            master, conns = new_instances[name]
            if self.library.get(master, ('box',))[0] == 'comb':
                continue
            if name in base_instances and base_instances[name][0] != master and \
                    family(base_instances[name][0]) == family(master):
                master = base_instances[name][0]
            instances.append((name, master, {pin: [net(bit) for bit in bits] for pin, bits in conns.items()}))
        buffers = []
        for bit, direction in new.netlist.ports.items():
            if direction == 'output' and bit in new.driver and self.pair.get(bit) != bit:
                target = net(bit)
                if target != bit:
                    buffers.append((fresh('eco_port_' + re.sub(r'\W', '_', bit)), 'BUFx2_ASAP7_75t_R',
                                    {'A': [target], 'Y': [bit]}))
        copies = {}
        copy_driver = {}
        for name in self.copied:
            master, conns = new_instances[name]
            # an output that pairs with a base net is left open on the copy
            pins = {pin: [None if pin in self.library[master][1] and self.pair.get(bit) is not None else net(bit)
                          for bit in bits] for pin, bits in conns.items()}
            copies[name] = (fresh(name), master, pins)
            for pin in self.library[master][1]:
                if pins.get(pin, [None])[0] is not None:
                    copy_driver[pins[pin][0]] = name
        base_driver = {base_net(bit): owner for bit, (owner, _) in base.driver.items()}
        # gates that the registers, memories, clock gates, blocks and outputs read
        needed, used_copies = set(), set()
        stack = []
        for _, master, pins in instances + buffers:
            for pin, nets in pins.items():
                if pin in box_outputs(master) or (master in self.library and self.library[master][0] == 'comb'
                                                  and pin in self.library[master][1]):
                    continue
                stack.extend(n for n in nets if n is not None)
        for bit, direction in new.netlist.ports.items():
            if direction == 'output':
                stack.append(bit)
        while stack:
            bit = stack.pop()
            if is_constant(bit):
                continue
            if bit in copy_driver:
                name = copy_driver[bit]
                if name not in used_copies:
                    used_copies.add(name)
                    _, master, pins = copies[name]
                    stack.extend(pins[pin][0] for pin in self.library[master][2])
                continue
            owner = base_driver.get(bit)
            if owner is None or owner == '<port>' or owner in needed:
                continue
            master, conns = base_instances[owner]
            if self.library.get(master, ('box',))[0] != 'comb':
                continue
            needed.add(owner)
            stack.extend(base_net(conns[pin][0]) for pin in self.library[master][2])
        order = {name: index for index, name in enumerate(base.netlist.order)}
        kept = sorted((name for name in base.comb if name in needed), key=order.get)
        final = [(name, base_instances[name][0],
                  {pin: [base_net(n) for n in nets] for pin, nets in base_instances[name][1].items()})
                 for name in kept]
        # A copied gate in the place of a base gate that the splice leaves out, the same function on the same
        # register, output or pin of a copied gate, takes that gate's name: the layout tool then keeps the cell
        # where it stands and only wires it anew.
        left_out = set(base.comb) - needed
        claims = {}
        claimed = set()

        def gate_of(design, bit):
            if bit is None or is_constant(bit) or bit not in design.driver:
                return None
            owner = design.driver[bit][0]
            if owner == '<port>' or self.library.get(design.netlist.instances[owner][0], ('box',))[0] != 'comb':
                return None
            return owner

        def claim(new_bit, base_bit, queue):
            copy, original = gate_of(new, new_bit), gate_of(base, base_bit)
            if copy in used_copies and copy not in claims and original in left_out and original not in claimed \
                    and family(new_instances[copy][0]) == family(base_instances[original][0]):
                claims[copy] = original
                claimed.add(original)
                queue.append((copy, original))

        queue = []
        for name in new.boxes:
            if name not in base_instances:
                continue
            master, conns = new_instances[name]
            base_conns = base_instances[name][1]
            for pin, bits in conns.items():
                if pin in box_outputs(master) or pin not in base_conns:
                    continue
                for index, bit in enumerate(bits):
                    if index < len(base_conns[pin]):
                        claim(bit, base_conns[pin][index], queue)
        for bit, direction in new.netlist.ports.items():
            if direction == 'output':
                claim(bit, bit, queue)
        while queue:
            copy, original = queue.pop(0)
            new_conns = new_instances[copy][1]
            base_conns = base_instances[original][1]
            for pin in self.library[new_instances[copy][0]][2]:
                claim(new_conns[pin][0], base_conns[pin][0], queue)
        for copy, original in claims.items():
            _, master, pins = copies[copy]
            copies[copy] = (original, master, pins)
        self.counts['copied gates in the place of a base gate'] = len(claims)
        final += instances + [copies[name] for name in self.copied if name in used_copies] + buffers
        # Tie cells go, and the pins they fed take the constant: the base's layout has shared its ties out by
        # place, and a named tie net would have the netlist change join those pins on one tie again.
        constants = {}
        for name, master, pins in final:
            kind = self.library.get(master, ('box', None, None))
            if kind[0] == 'comb' and not kind[2]:
                for pin, function in kind[1].items():
                    if pins.get(pin, [None])[0] is not None:
                        constants[pins[pin][0]] = "1'b1" if function == '1' else "1'b0"
        final = [(name, master, {pin: [constants.get(n, n) for n in nets] for pin, nets in pins.items()})
                 for name, master, pins in final
                 if not (self.library.get(master, ('box',))[0] == 'comb' and not self.library[master][2])]
        self.counts['tie cells left to constants'] = len(set(constants))
        self.counts['base gates kept'] = len(kept)
        self.counts['base gates left out'] = len(base.comb) - len(kept)
        self.counts['gates copied and read'] = len(used_copies)
        self.counts['port buffers'] = len(buffers)
        wires = set()
        for _, _, pins in final:
            for nets in pins.values():
                for n in nets:
                    if n is not None and not is_constant(n) and n not in new.netlist.ports:
                        wires.add(n)
        with open(path, 'w') as handle:
            handle.write('/* generated by flow/eco_splice.py from %s and %s: do not edit */\n'
                         % (self.args.base, self.args.new))
            handle.write(new.netlist.header.split('*/', 1)[-1].lstrip('\n') + '\n')
            for line in new.netlist.port_lines:
                handle.write('  %s;\n' % line)
            for n in sorted(wires):
                handle.write('  wire %s;\n' % out_name(n))
            for name, master, pins in final:
                handle.write('  %s %s (\n' % (master, out_name(name)))
                written = []
                for pin, nets in pins.items():
                    if len(nets) == 1:
                        written.append('    .%s(%s)' % (pin, out_name(nets[0])))
                    else:
                        written.append('    .%s({ %s })' % (pin, ', '.join(out_name(n) for n in nets)))
                handle.write(',\n'.join(written) + '\n  );\n')
            handle.write('endmodule\n')
        self.path = path

    def check(self):
        """The splice, run on the same random values, gives every register and output what the changed
        netlist gives it"""
        spliced = Design(Netlist(self.path), self.library)
        values = simulate(spliced, self.functions)
        failures = 0
        for bit, direction in self.new.netlist.ports.items():
            if direction == 'output' and bit in self.new_values:
                if not np.array_equal(values.get(bit, ZEROS), self.new_values[bit]):
                    failures += 1
                    print('splice differs at output %s' % bit, file=sys.stderr)
        new_instances = self.new.netlist.instances
        spliced_instances = spliced.netlist.instances
        for name in self.new.boxes:
            master, conns = new_instances[name]
            other = spliced_instances[name][1]
            for pin, bits in conns.items():
                if pin in box_outputs(master):
                    continue
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    expected = constant_or(self.new_values, bit)
                    got = constant_or(values, other[pin][index])
                    if not np.array_equal(expected, got):
                        failures += 1
                        if failures < 20:
                            print('splice differs at %s/%s[%d]' % (name, pin, index), file=sys.stderr)
        self.counts['inputs that differ on random values'] = failures
        if failures:
            with open(self.args.report, 'w') as handle:
                handle.write(self.report())
            sys.exit('eco_splice: the splice differs from the changed netlist at %d inputs' % failures)

    def report(self):
        lines = ['%-45s %d' % (key, value) for key, value in sorted(self.counts.items())]
        lines.append('%-45s %d' % ('gates in the base netlist', len(self.base.comb)))
        lines.append('%-45s %d' % ('gates in the changed netlist', len(self.new.comb)))
        for bit, candidate in self.unproven[:50]:
            lines.append('unproven %s = %s' % (bit, candidate))
        return '\n'.join(lines) + '\n'


def common_prefix(name, unit):
    count = 0
    for a, b in zip(name.lstrip('\\').split('.'), unit.lstrip('\\').split('.')):
        if a != b:
            break
        count += 1
    return count


if __name__ == '__main__':
    main()
