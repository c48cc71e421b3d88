#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import random
import re
import sys
import time
from collections import Counter, defaultdict
from functools import lru_cache
from graphlib import CycleError, TopologicalSorter

WORD_BITS = 1024
EXACT_LIMIT = 18
WIDE_LIMIT = 28
TABLE_LIMIT = 20
MIN_TOGGLES = 32
SCAN_PINS = {'SI', 'SE'}
SCAN_PORTS = ('scan_in', 'scan_out')
CONSTANTS = ("1'b0", "1'b1")
WORKER = None

# Each group of patterns is the AND (n > 0) or the OR (n < 0) of |n| random
# words, so that its bits are 1 with probability 2^-n or 1 - 2^-|n|.
GROUPS = (1, 2, -2, 3, -3, 5, -5)


class EcoError(Exception):
    pass


def compile_function(text, inputs):
    body, previous = [], None
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|\S", text):
        operand = token not in '!*&+|^()'
        if previous and (operand or token in '(!') and previous not in '!*&+|^(':
            body.append('&')
        if token in inputs:
            body.append(f'v[{inputs.index(token)}]')
        elif token in ('0', '1') or not operand:
            body.append({'1': '-1', '!': '~', '*': '&', '+': '|'}.get(token, token))
        else:
            raise EcoError(f'cannot read function "{text}"')
        previous = token
    # Liberty binds ^ tighter than AND and Python looser, so a function that mixes them is refused.
    if '^' in body and '&' in body:
        raise EcoError(f'cannot read function "{text}"')
    try:
        return eval(f'lambda v, m: ({" ".join(body)}) & m')
    except SyntaxError:
        raise EcoError(f'cannot read function "{text}"') from None


# liberty

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells, types = {}, {}
    for path in paths:
        with (gzip.open if path.endswith('.gz') else open)(path, 'rt') as handle:
            depth, groups = 0, []
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    record = {'kind': kind, 'name': name, 'depth': depth, 'pins': {}, 'buses': {}}
                    parent = groups[-2] if kind == 'pin' and groups and groups[-1]['kind'] == 'bus' else \
                        groups[-1] if groups else None
                    if kind == 'cell':
                        cells[name] = record
                    elif kind == 'type':
                        types[name] = record
                    elif parent and parent['kind'] == 'cell' and kind in ('pin', 'bus'):
                        parent['pins' if kind == 'pin' else 'buses'][name] = record
                        record['direction'] = groups[-1].get('direction')
                    elif parent and parent['kind'] == 'cell':
                        parent[kind] = record
                    groups.append(record)
                elif groups:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        groups[-1][attribute.group(1)] = attribute.group(2)
                depth += line.count('{') - line.count('}')
                while groups and depth <= groups[-1]['depth']:
                    groups.pop()
    for name, cell in cells.items():
        classify(name, cell, types)
    return cells


def classify(name, cell, types):
    for bus_name, bus in cell['buses'].items():
        bus_type = types.get(bus.get('bus_type'))
        if not bus_type:
            raise EcoError(f'{name}: bus {bus_name} has no type')
        bus['bits'] = bus_bits(bus_name, int(bus_type['bit_from']), int(bus_type['bit_to']))
    pins = cell['pins']
    cell['inputs'] = [p for p, r in pins.items() if r.get('direction') == 'input']
    cell['outputs'] = [p for p, r in pins.items() if r.get('direction') == 'output']
    cell['clocks'] = {p for p, r in pins.items() if 'true' in (r.get('clock'), r.get('clock_gate_clock_pin'))}
    functions = [pins[p].get('function') for p in cell['outputs']]
    cell['type'] = 'unsupported'
    try:
        if not pins:
            cell['type'] = 'empty'
        elif 'clock_gating_integrated_cell' in cell:
            cell['type'] = 'gate'
            cell['enable'] = next(p for p, r in pins.items() if r.get('clock_gate_enable_pin') == 'true')
        elif 'ff' in cell and not {'clear', 'preset'} & set(cell['ff']):
            data = [p for p in cell['inputs'] if p not in SCAN_PINS | cell['clocks']]
            states = [s.strip() for s in cell['ff']['name'].split(',')]
            probe = [0b10 if p in data else 0 for p in cell['inputs']]
            cell['inverted'] = compile_function(cell['ff']['next_state'], cell['inputs'])(probe, 0b11) == 0b01
            cell['functions'] = [(p, compile_function(f, states)) for p, f in zip(cell['outputs'], functions)]
            if len(data) == 1:
                cell['type'], cell['data'] = 'flop', data[0]
        elif all(functions) and not {'ff', 'latch', 'statetable'} & set(cell):
            cell['functions'] = [(p, compile_function(f, cell['inputs'])) for p, f in zip(cell['outputs'], functions)]
            cell['type'] = 'comb'
            single = len(functions) == len(cell['inputs']) == 1
            value = cell['functions'][0][1]([0b1010], 0b1111) if single else None
            cell['buffer'], cell['inverter'] = value == 0b1010, value == 0b0101
        elif not any(functions):
            cell['type'] = 'macro'
    except EcoError:
        pass


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-F_]+|\d+|\S")


def bus_bits(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


def closing(tokens, position):
    depth = 0
    while True:
        depth += {'(': 1, ')': -1}.get(tokens[position], 0)
        position += 1
        if depth == 0:
            return position


def expand(tokens, ranges):
    bits, position = [], 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in '{},':
            continue
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()])
            bits += [f"1'b{number >> i & 1}" for i in range(int(width or 32) - 1, -1, -1)]
        elif tokens[position:position + 1] == ['[']:
            if tokens[position + 2] == ':':
                bits += bus_bits(token, int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            else:
                bits.append(f'{token}[{tokens[position + 1]}]')
                position += 3
        elif token in ranges:
            bits += bus_bits(token, *ranges[token])
        else:
            bits.append(token)
    return bits


class Netlist:
    def __init__(self, path, library, instance=None):
        self.path, self.library, self.instance = path, library, instance
        self.alias, self.cells, self.modules, self.boundary = {}, {}, {}, None
        text = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', open(path).read(), flags=re.S)
        module, statement = None, []
        for token in TOKEN.findall(text):
            if token == ';':
                if statement and statement[0] == 'module':
                    if statement[1] in self.modules:
                        self.fail(f'module {statement[1]} is defined twice')
                    module = self.modules[statement[1]] = {
                        'ranges': {}, 'ports': {'input': [], 'output': []}, 'assigns': [], 'instances': []}
                elif statement and module is None:
                    self.fail('statement outside a module')
                elif statement:
                    self.declare(module, statement)
                statement = []
            elif token != 'endmodule':
                statement.append(token[1:] if token.startswith('\\') else token)

        used = {master for m in self.modules.values() for master, _, _ in m['instances']}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            self.fail(f'expected one top module, found {len(tops)}')
        top = self.modules[tops[0]]
        self.ranges, self.ports = top['ranges'], top['ports']
        self.flatten(top, '', {})
        if instance and self.boundary is None:
            self.fail(f'no instance {instance} of a module')
        self.connect()

    def fail(self, message):
        raise EcoError(f'{self.path}: {message}')

    def declare(self, module, tokens):
        head = tokens[0]
        if head in ('input', 'output', 'inout', 'wire'):
            names = tokens[1:]
            if names[0] == '[':
                for name in names[5::2]:
                    module['ranges'][name] = (int(names[1]), int(names[3]))
                names = names[5:]
            if head == 'inout':
                self.fail('inout ports are not read')
            for name in names[::2]:
                module['ports'].get(head, []).extend(expand([name], module['ranges']))
        elif head == 'assign':
            equal = tokens.index('=')
            module['assigns'].append((tokens[1:equal], tokens[equal + 1:]))
        else:
            rest = tokens[1:]
            if rest[0] == '#':
                rest = rest[closing(rest, 1):]
            name, body = rest[0], rest[2:-1]
            if rest[1] != '(' or rest[-1] != ')':
                self.fail(f'cannot read instance {name}')
            connections, position = {}, 0
            while position < len(body):
                if body[position] == ',':
                    position += 1
                    continue
                if body[position] != '.':
                    self.fail(f'{name}: positional connections are not read')
                end = closing(body, position + 2)
                connections[body[position + 1]] = body[position + 3:end - 1]
                position = end
            module['instances'].append((head, name, connections))

    def flatten(self, module, prefix, outer):
        # nets inside a module take the instance path, ports the nets outside
        def net(bit):
            return outer.get(bit, bit if bit in CONSTANTS else prefix + bit)

        ranges = module['ranges']
        for left, right in module['assigns']:
            left, right = expand(left, ranges), expand(right, ranges)
            if len(left) != len(right):
                self.fail(f'widths differ in an assign of {prefix or "the top"}')
            for a, b in zip(map(net, left), map(net, right)):
                a, b = self.find(a), self.find(b)
                if a != b:
                    self.alias[a] = b

        for master, name, connections in module['instances']:
            path = prefix + name
            bits = {pin: [net(b) for b in expand(tokens, ranges)] for pin, tokens in connections.items()}
            child = self.modules.get(master)
            if child is None:
                if path in self.cells:
                    self.fail(f'cannot read instance {path}')
                self.cells[path] = (master, bits)
                continue
            ports, names = {}, set(child['ports']['input'] + child['ports']['output'])
            for pin, nets in bits.items():
                pins = expand([pin], child['ranges'])
                if not set(pins) <= names or nets and len(nets) != len(pins):
                    self.fail(f'{path}: cannot connect {pin}')
                ports.update(zip(pins, nets))
            if any(ports.get(p) in CONSTANTS for p in child['ports']['output']):
                self.fail(f'{path}: an output is tied to a constant')
            if path == self.instance:
                self.boundary = [(p, ports.get(p)) for p in child['ports']['output']]
            self.flatten(child, path + '.', ports)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connect(self):
        self.inputs = [(n, self.find(n)) for n in self.ports['input']]
        self.outputs = [(n, self.find(n)) for n in self.ports['output']]
        self.boundary = [(p, n and self.find(n)) for p, n in self.boundary or []]
        self.driver = {net: ('port', net) for _, net in self.inputs}
        self.loads = defaultdict(list)
        self.kind, self.pins = {}, {}
        for name, (master, connections) in list(self.cells.items()):
            cell = self.library.get(master)
            if cell is None or cell['type'] == 'empty':
                if any(connections.values()):
                    self.fail(f'unknown cell {master} ({name})')
                del self.cells[name]
                continue
            if cell['type'] == 'unsupported':
                self.fail(f'cell {master} ({name}) cannot be simulated')
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell['pins'] and pin not in cell['buses']:
                    self.fail(f'{master} has no pin {pin} ({name})')
                names = cell['buses'][pin]['bits'] if pin in cell['buses'] else [pin]
                if bits and len(bits) != len(names):
                    self.fail(f'{name}.{pin} connects {len(bits)} bits to {len(names)}')
                pins.update(zip(names, map(self.find, bits)))
            for pin, net in pins.items():
                if pin not in cell['outputs']:
                    self.loads[net].append((name, pin))
                elif net in self.driver:
                    self.fail(f'net {net} has two drivers')
                else:
                    self.driver[net] = (name, pin)
            self.kind[name], self.pins[name] = cell, pins
        for _, net in self.outputs:
            self.loads[net].append(('port', net))
        self.order_cells()
        self.find_cuts()

    def inputs_of(self, name):
        return [self.pins[name].get(p) for p in self.kind[name]['inputs']]

    def outputs_of(self, name):
        return [n for p, n in self.pins[name].items() if p in self.kind[name]['outputs']]

    def driving_cell(self, net):
        name = self.driver.get(net, (None,))[0]
        return name if name in self.kind else None

    def order_cells(self):
        graph = TopologicalSorter()
        for name in sorted(n for n in self.cells if self.kind[n]['type'] == 'comb'):
            sources = {self.driving_cell(n) for n in self.inputs_of(name)}
            graph.add(name, *sorted(s for s in sources if s and self.kind[s]['type'] == 'comb'))
        try:
            self.order = list(graph.static_order())
        except CycleError as error:
            self.fail(f'combinational loop through {" ".join(dict.fromkeys(error.args[1]))}')
        self.rank = {n: i for i, n in enumerate(self.order)}

    def find_cuts(self):
        self.cut = {net: 'port:' + name for name, net in self.inputs}
        for name, cell in self.kind.items():
            if cell['type'] in ('flop', 'macro', 'gate'):
                for pin in cell['outputs']:
                    if pin in self.pins[name]:
                        key = 'reg:' + register_key(name) if cell['type'] == 'flop' else f'pin:{name}/{pin}'
                        self.cut[self.pins[name][pin]] = key
        self.clock_nets = {n for c in self.kind for p, n in self.pins[c].items() if p in self.kind[c]['clocks']}
        self.clock_nets |= {n for n in self.cut if self.driving_cell(n) and
                            self.kind[self.driving_cell(n)]['type'] == 'gate'}

    def clock_source(self, name):
        net = self.pins[name].get(min(self.kind[name]['clocks']))
        while (driver := self.driving_cell(net)) and len(self.inputs_of(driver)) == 1 and net not in self.cut:
            net = self.inputs_of(driver)[0]
        return self.cut.get(net, net)

    def cone(self, nets, limit, stops=()):
        cells, cuts, seen, stack = set(), set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driving_cell(net)
            if net in self.cut or net in stops or not driver:
                cuts.add(net)
                if len(cuts) > limit:
                    return None, None
            else:
                cells.add(driver)
                stack += [n for n in self.inputs_of(driver) if n]
        return sorted(cells, key=self.rank.get), cuts

    def keys(self, nets):
        return {self.cut.get(n) for n in nets} - {None}

    def evaluate(self, cuts, patterns, cells, mask, fixed=None):
        # a register's cut value is the D value that it holds, and fixed nets keep the value given
        fixed, values = fixed or {}, {}
        for net in cuts:
            key = self.cut.get(net)
            values[net] = patterns[key] if key else mask if net == "1'b1" else 0
            if key and key.startswith('reg:'):
                name, pin = self.driver[net]
                cell = self.kind[name]
                state = mask ^ values[net] if cell['inverted'] else values[net]
                values[net] = dict(cell['functions'])[pin]([state, mask ^ state], mask)
        values.update(fixed)
        for name in cells:
            arguments = [values.get(n, 0) for n in self.inputs_of(name)]
            for pin, function in self.kind[name]['functions']:
                net = self.pins[name].get(pin)
                if net and net not in fixed:
                    values[net] = function(arguments, mask)
        return values


def register_key(name):
    return name.rsplit('$', 1)[0]


def random_patterns(keys):
    patterns = {}
    for key in keys:
        generator, value = random.Random(key), 0
        for group in GROUPS:
            word = generator.getrandbits(WORD_BITS)
            for _ in range(abs(group) - 1):
                other = generator.getrandbits(WORD_BITS)
                word = word & other if group > 0 else word | other
            value = value << WORD_BITS | word
        patterns[key] = value
    return patterns


@lru_cache(maxsize=64)
def truth_table(index, count):
    period = 1 << index
    value, length = ((1 << period) - 1) << period, 2 * period
    while length < 1 << count:
        value |= value << length
        length *= 2
    return value


def flavour(master):
    return master.rsplit('_', 1)[-1]


class Patcher:
    def __init__(self, old, new, library, old_hier=None, jobs=1):
        self.old, self.new, self.library, self.old_hier = old, new, library, old_hier
        self.jobs = jobs
        self.mapped, self.copying, self.copies = {}, set(), {}
        self.eco_nets, self.eco_cells, self.new_registers = [], [], {}
        self.connections, self.removed, self.port_drivers = [], [], []
        self.reused, self.exact, self.signature_only, self.mismatches = set(), 0, 0, 0
        self.refused, self.removed_keys = 0, set()
        self.redriven, self.released, self.blocked = {}, [], set()
        self.boundary_found, self.boundary_missed = [], []

        # New names continue after those that an earlier patch left in the database.
        numbers = [re.fullmatch(r'eco_(?:cell|net)_(\d+)', n) for n in list(old.cells) + list(old.driver)]
        self.first = max((int(m.group(1)) for m in numbers if m), default=0)

    def signatures(self):
        netlists = [n for n in (self.old, self.new, self.old_hier) if n]
        self.mask = (1 << WORD_BITS * len(GROUPS)) - 1
        self.patterns = random_patterns(sorted(set().union(*(n.cut.values() for n in netlists))))
        for netlist in netlists:
            netlist.values = netlist.evaluate(list(netlist.cut) + list(CONSTANTS), self.patterns,
                                              netlist.order, self.mask)

        # input ports continue after the old input buffer
        old = self.old
        self.old_by_key = {}
        for net, key in sorted(old.cut.items()):
            loads = old.loads.get(net, [])
            if key.startswith('port:') and len(loads) == 1 and old.kind.get(loads[0][0], {}).get('buffer'):
                net = old.pins[loads[0][0]][old.kind[loads[0][0]]['outputs'][0]]
            self.old_by_key.setdefault(key, net)
        self.index_values()

    def index_values(self):
        self.old_by_value = defaultdict(list)
        outputs = {n for _, n in self.old.outputs}
        for net, value in self.old.values.items():
            if net not in outputs and net in self.old.driver:
                self.old_by_value[value].append(net)

    def endpoints(self, netlist, routed):
        points = {}
        for name, cell in netlist.kind.items():
            pins = netlist.pins[name]
            if cell['type'] == 'flop':
                key = 'reg:' + register_key(name)
                if key in points:
                    netlist.fail(f'two registers pair as {key}')
                points[key] = (pins.get(cell['data']), name, cell['data'])
            elif cell['type'] == 'gate':
                points[f'gate:{name}'] = (pins.get(cell['enable']), name, cell['enable'])
            elif cell['type'] == 'macro':
                for pin in cell['inputs']:
                    if pin not in cell['clocks'] and not pin.startswith(SCAN_PORTS) and pin in pins:
                        points[f'pin:{name}/{pin}'] = (pins[pin], name, pin)
        for port, net in netlist.outputs:
            driver = netlist.driving_cell(net)
            if port.startswith(SCAN_PORTS):
                continue
            if routed and driver and netlist.kind[driver].get('buffer'):
                pin = netlist.kind[driver]['inputs'][0]
                points['port:' + port] = (netlist.pins[driver][pin], driver, pin)
            else:
                points['port:' + port] = (net, None, None)
        return points

    def confirm(self, net, old_net, reference=None, reuse=True):
        # exhaustive comparison over the joint support, or None where the signature decides
        reference, old, new = reference or self.new, self.old, self.new
        cells, cuts = reference.cone([net], len(reference.cut))
        old_cells, old_cuts = old.cone([old_net], len(old.cut), self.redriven)

        # a re-driven net stands for the new cone that drives it
        drives = sorted(n for n in old_cuts if n in self.redriven)
        drive_cells, drive_cuts = new.cone([self.redriven[n] for n in drives], len(new.cut))
        reference_keys = reference.keys(cuts)
        old_keys = old.keys(old_cuts) | new.keys(drive_cuts)
        keys = sorted(reference_keys | old_keys)
        if reuse and old_keys & self.removed_keys:
            self.refused += 1
            return False

        # Random patterns seldom reach a term that needs many inputs at mixed
        # values. A large cone is left to its signature only where both sides
        # have the same support and the patterns toggle it well; otherwise it
        # is simulated exhaustively up to WIDE_LIMIT inputs, and refused above.
        ones = bin(reference.values[net]).count('1')
        toggled = min(ones, WORD_BITS * len(GROUPS) - ones) >= MIN_TOGGLES
        if len(keys) > EXACT_LIMIT and reference_keys == old_keys and toggled:
            self.signature_only += 1
            return None
        if len(keys) > WIDE_LIMIT:
            self.refused += 1
            return False
        # Past TABLE_LIMIT inputs the remaining ones are enumerated as constants.
        width = min(len(keys), TABLE_LIMIT)
        mask = (1 << (1 << width)) - 1
        tables = {k: truth_table(i, width) for i, k in enumerate(keys[:width])}
        self.exact += 1
        for chunk in range(1 << len(keys) - width):
            tables.update((k, mask if chunk >> i & 1 else 0) for i, k in enumerate(keys[width:]))
            fixed = {}
            if drives:
                values = new.evaluate(drive_cuts, tables, drive_cells, mask)
                fixed = {n: values.get(self.redriven[n], 0) for n in drives}
            if reference.evaluate(cuts, tables, cells, mask).get(net, 0) != \
                    old.evaluate(old_cuts, tables, old_cells, mask, fixed).get(old_net, 0):
                self.mismatches += 1
                return False
        return True

    def counts(self):
        return [self.exact, self.signature_only, self.refused, self.mismatches]

    def compare(self, pending):
        # forked workers send their counts back with each verdict
        global WORKER
        WORKER = self
        if self.jobs < 2:
            return [(key, verdict) for key, verdict, _ in map(compare_endpoint, pending)]
        with multiprocessing.get_context('fork').Pool(self.jobs) as pool:
            results = pool.map(compare_endpoint, pending, chunksize=8)
        for _, _, counts in results:
            self.exact, self.signature_only, self.refused, self.mismatches = map(sum, zip(self.counts(), counts))
        return [(key, verdict) for key, verdict, _ in results]

    def candidates(self, net):
        old = self.old

        def category(candidate):
            driver = old.driving_cell(candidate)
            if candidate in old.clock_nets:
                return 3
            if not driver:
                return 2
            return 1 if candidate in old.cut or not old.inputs_of(driver) else 0

        candidates = [c for c in self.old_by_value.get(self.new.values[net], []) if c not in self.blocked]
        best = min(map(category, candidates), default=0)
        candidates = sorted(c for c in candidates if category(c) == best)
        if len(candidates) < 2:
            return candidates

        # near candidates first
        def modules(netlist, start):
            cuts = netlist.cone([start], 256)[1] or ()
            return [k.rsplit('.', 1)[0] for k in map(netlist.cut.get, cuts) if k and '.' in k]

        prefixes = set(modules(self.new, net))
        return sorted(candidates, key=lambda c: (-sum(p in prefixes for p in modules(old, c)), c))

    def direct(self, net):
        key = self.new.cut.get(net)
        if key in self.new_registers:
            return self.new_registers[key]['qn']
        if key in self.old_by_key:
            return self.old_by_key[key]
        if key:
            raise EcoError(f'cut point {key} has no net in the old netlist')
        driver = self.new.driving_cell(net)
        if not driver:
            raise EcoError(f'net {net} of the new netlist has no driver')
        if driver in self.copies:
            return self.add_net(self.copies[driver], self.new.driver[net][1])
        if net in self.copying or not self.new.inputs_of(driver):
            return None
        for candidate in self.candidates(net):
            if self.confirm(net, candidate) is not False:
                self.reused.add(candidate)
                return candidate
        return None

    def add_net(self, cell=None, pin=None):
        name = f'eco_net_{self.first + len(self.eco_nets) + 1}'
        self.eco_nets.append(name)
        if cell:
            cell['pins'][pin] = name
        return name

    def add_cell(self, master, pins):
        cell = {'name': f'eco_cell_{self.first + len(self.eco_cells) + 1}', 'master': master, 'pins': pins}
        self.eco_cells.append(cell)
        return cell

    def map_net(self, root, output=None):
        # with an output, the root's cell drives that net in place of a new one
        new, stack = self.new, [root]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
            elif net in CONSTANTS:
                master = min((m for m, c in self.library.items() if c['type'] == 'comb' and not c['inputs']
                              and c['pins'][c['outputs'][0]]['function'] == net[-1]), default=None)
                if not master:
                    raise EcoError(f'no tie cell for {net}')
                cell = self.add_cell(master, {})
                self.mapped[net] = self.attach(cell, self.library[master]['outputs'][0], net == root and output)
            elif net not in self.copying and (target := self.direct(net)) is not None:
                self.mapped[net] = target
            else:
                self.copying.add(net)
                driver = new.driving_cell(net)
                missing = [n for n in new.inputs_of(driver) if n and n not in self.mapped]
                if missing:
                    stack += missing
                    continue
                pins = {p: self.mapped[n] for p, n in zip(new.kind[driver]['inputs'], new.inputs_of(driver)) if n}
                self.copies[driver] = self.add_cell(new.cells[driver][0], pins)
                self.mapped[net] = self.attach(self.copies[driver], new.driver[net][1], net == root and output)
        return self.mapped[root]

    def attach(self, cell, pin, output):
        if not output:
            return self.add_net(cell, pin)
        cell['pins'][pin] = output
        return output

    def run(self):
        old, new = self.old, self.new
        self.signatures()
        for key in sorted(set(new.cut.values()) - set(old.cut.values())):
            if not key.startswith('reg:'):
                raise EcoError(f'cut point {key} of the new netlist has no old counterpart')

        # Old logic that reads a removed register, even where it does not
        # depend on it, is replaced so that no input is left undriven.
        old_points, new_points = self.endpoints(old, True), self.endpoints(new, False)
        self.removed_keys = {k for k in old_points if k.startswith('reg:') and k not in new_points}
        for key in sorted(new_points):
            if key.startswith('reg:') and key not in old_points:
                self.new_registers[key] = {'name': new_points[key][1], 'qn': self.add_net()}
        if self.old_hier:
            self.boundary()

        # compare endpoints
        self.changed, self.unchanged, pending = [], 0, []
        for key in sorted(set(old_points) | set(new_points)):
            if key not in new_points and key.startswith('reg:'):
                self.removed.append(old_points[key][1])
            elif key in self.new_registers:
                self.changed.append(key)
            elif key not in new_points or key not in old_points:
                raise EcoError(f'endpoint {key} is missing in the {"new" if key in old_points else "old"} netlist')
            elif key.startswith(('reg:', 'gate:')) and \
                    old.clock_source(old_points[key][1]) != new.clock_source(new_points[key][1]):
                raise EcoError(f'the clock of {key} changed, which the patch cannot express')
            else:
                old_net, new_net = old_points[key][0], new_points[key][0]
                if old_net and new_net and old.values.get(old_net) == new.values.get(new_net):
                    pending.append((key, new_net, old_net))
                else:
                    self.changed.append(key)
        for key, verdict in self.compare(pending):
            if verdict is False:
                self.changed.append(key)
            else:
                self.unchanged += 1
        self.changed.sort()

        # copy the changed cones and reconnect
        for key in self.changed:
            target = self.map_net(new_points[key][0])
            if key in self.new_registers:
                self.new_registers[key]['d'] = target
            elif old_points[key][1]:
                self.connections.append((old_points[key], target))
            else:
                self.replace_port_driver(old_points[key][0], target)
        for register in self.new_registers.values():
            self.clock_register(register)
        self.sweep()

    def boundary(self):
        old, new, old_hier = self.old, self.new, self.old_hier
        old_ports = dict(old_hier.boundary)
        if set(old_ports) != {p for p, _ in new.boundary}:
            raise EcoError(f'the outputs of {new.instance} differ between the two hierarchical netlists')

        # find the nets that carry each changed output's old function
        plan, claimed = [], {}
        for port, new_net in new.boundary:
            old_net = old_ports[port]
            if old_net is None or new_net is None or old_hier.values.get(old_net) == new.values.get(new_net):
                continue
            # The net to re-drive may read a removed register, since its old driver goes.
            candidates = sorted(self.old_by_value.get(old_hier.values[old_net], []))
            found = [c for c in candidates if self.confirm(old_net, c, old_hier, reuse=False) is not False]
            if not found:
                why = 'failed the exact check or too wide to check' if candidates else 'no routed net has its function'
                self.boundary_missed.append((port, None, why))
            for root in (c for c in found if not self.derived(c, found)):
                driver = old.driving_cell(root)
                if root in claimed:
                    self.boundary_missed.append((port, root, f'the net also carries {claimed[root]}'))
                elif not driver or old.kind[driver]['type'] != 'comb' or not old.inputs_of(driver):
                    self.boundary_missed.append((port, root, 'not driven by a logic gate'))
                else:
                    claimed[root] = port
                    plan.append((port, new_net, root))

        # A re-driven net changes its fan-out, so no new cone may read through it.
        self.blocked = self.fanout(r for _, _, r in plan)
        for port, new_net, root in plan:
            driver, pin = old.driver[root]
            self.released.append((driver, pin))
            self.redriven[root] = new_net
            source = self.mapped.get(new_net)
            if source is None and new_net not in CONSTANTS:
                source = self.direct(new_net)
            if source is None:
                self.copying.add(new_net)
                self.map_net(new_net, root)
            else:
                self.add_buffer(source, root)
                self.mapped[new_net] = source
            self.boundary_found.append((port, root, sorted(old.loads[root])))
        self.blocked = set()

        fixed = {root: new.values[net] for root, net in self.redriven.items()}
        old.values = old.evaluate(list(old.cut) + list(CONSTANTS), self.patterns, old.order, self.mask, fixed)
        self.index_values()

    def derived(self, net, group):
        # true where net follows another of group through buffers or inverter pairs
        old = self.old
        while (driver := old.driving_cell(net)) and old.kind[driver]['type'] == 'comb':
            if old.kind[driver]['buffer']:
                net = old.inputs_of(driver)[0]
            elif old.kind[driver]['inverter'] and (inner := old.driving_cell(old.inputs_of(driver)[0])) \
                    and old.kind[inner].get('inverter'):
                net = old.inputs_of(inner)[0]
            else:
                return False
            if net in group:
                return True
        return False

    def fanout(self, nets):
        old, seen, stack = self.old, set(), list(nets)
        while stack:
            net = stack.pop()
            if net not in seen:
                seen.add(net)
                stack += [n for c, _ in old.loads.get(net, []) if c in old.kind and
                          old.kind[c]['type'] == 'comb' for n in old.outputs_of(c)]
        return seen

    def add_buffer(self, source, net):
        masters = Counter(flavour(self.old.cells[c][0]) for c, _ in self.old.loads[net] if c in self.old.cells)
        buffers = sorted(m for m, c in self.library.items() if c.get('buffer') and m.startswith('BUFx2_'))
        master = min(buffers, key=lambda m: (-masters[flavour(m)], m), default=None)
        if not master:
            raise EcoError(f'no buffer to drive {net}')
        cell = self.library[master]
        self.add_cell(master, {cell['inputs'][0]: source, cell['outputs'][0]: net})

    def replace_port_driver(self, port, target):
        # A port that a tie cell drives directly gets a buffer in place of the tie.
        old = self.old
        driver = old.driving_cell(port)
        if not driver or old.kind[driver]['type'] != 'comb' or len(old.loads[port]) != 1:
            raise EcoError(f'output port {port} cannot be reconnected')
        buffers = Counter(m for m, _ in old.cells.values() if self.library[m].get('buffer'))
        master = min(buffers, key=lambda m: (-buffers[m], m), default=None)
        if not master:
            raise EcoError(f'output port {port} needs a buffer and the old netlist has none')
        cell = self.library[master]
        self.add_cell(master, {cell['inputs'][0]: target, cell['outputs'][0]: port})
        self.port_drivers.append(driver)

    def clock_register(self, register):
        new, name = self.new, register['name']
        clock = new.pins[name][min(new.kind[name]['clocks'])]
        old_flops = {register_key(n): n for n, c in self.old.kind.items() if c['type'] == 'flop'}
        peers = sorted(old_flops[register_key(n)] for n, _ in new.loads[clock]
                       if new.kind.get(n, {}).get('type') == 'flop' and register_key(n) in old_flops)
        if not peers:
            raise EcoError(f'new register {name} shares its clock with no old register')
        register['clock'], register['master'] = peers[0], new.cells[name][0]

    def sweep(self):
        old = self.old
        loads = {net: len(pins) for net, pins in old.loads.items()}
        dropped = list(self.redriven)
        for (net, _, _), _ in self.connections:
            loads[net] -= 1
            dropped.append(net)
        targets = [t for _, t in self.connections] + [r['d'] for r in self.new_registers.values()]
        for net in targets + [n for c in self.eco_cells for n in c['pins'].values()]:
            if net in loads:
                loads[net] += 1
        gone = set(self.removed) | set(self.port_drivers)

        # The scan input of a removed register passes to its chain successor,
        # so what drives it stays.
        for name in gone:
            for pin, net in zip(old.kind[name]['inputs'], old.inputs_of(name)):
                if net and pin != 'SI':
                    loads[net] -= 1
                    dropped.append(net)

        # Only cells that lose their last load to this patch are removed, so the
        # same RTL gives an empty patch.
        released = set(self.released)
        self.swept, work = [], sorted(dropped)
        while work:
            driver = old.driving_cell(work.pop())
            if not driver or driver in gone or old.kind[driver]['type'] != 'comb':
                continue
            if any(loads.get(n) for p, n in old.pins[driver].items()
                   if p in old.kind[driver]['outputs'] and (driver, p) not in released):
                continue
            gone.add(driver)
            self.swept.append(driver)
            for net in old.inputs_of(driver):
                if net:
                    loads[net] -= 1
                    work.append(net)
        self.swept.sort()


def compare_endpoint(item):
    key, new_net, old_net = item
    before = WORKER.counts()
    verdict = WORKER.confirm(new_net, old_net)
    return key, verdict, [a - b for a, b in zip(WORKER.counts(), before)]


def word(name):
    return name if re.fullmatch(r'[\w.:/-]+', name) else '{' + name + '}'


def write_patch(patcher, path):
    lines = [f'eco_net {n}' for n in patcher.eco_nets]
    lines += [f'eco_release {word(name)} {pin}' for name, pin in patcher.released]
    for cell in patcher.eco_cells:
        pins = ' '.join(f'{p} {word(n)}' for p, n in cell['pins'].items())
        lines.append(f'eco_cell {cell["name"]} {cell["master"]} {{{pins}}}')
    for _, register in sorted(patcher.new_registers.items()):
        lines.append(f'eco_register {word(register["name"])} {register["master"]} {word(register["d"])} '
                     f'{register["qn"]} {word(register["clock"])}')
    lines += [f'eco_connect {word(name)} {pin} {word(target)}' for (_, name, pin), target in patcher.connections]
    lines += [f'eco_remove_register {word(n)}' for n in sorted(patcher.removed)]
    lines += [f'eco_remove_cell {word(n)}' for n in sorted(set(patcher.port_drivers) | set(patcher.swept))]
    with open(path, 'w') as handle:
        handle.write(''.join(line + '\n' for line in lines))


def write_report(patcher, args, seconds):
    masters = Counter(c['master'] for c in patcher.eco_cells)
    removed = sorted(set(patcher.swept) | set(patcher.port_drivers))
    text = [f'old netlist: {args.old}', f'new netlist: {args.new or args.new_hier}']
    if args.old_hier:
        text += [f'old hierarchical netlist: {args.old_hier}', '',
                 f'nets re-driven for outputs of {args.module}: {len(patcher.boundary_found)}',
                 *(f'  {p} on {r}, {len(pins)} loads: ' + ' '.join(f'{c}/{pin}' for c, pin in pins)
                   for p, r, pins in patcher.boundary_found),
                 f'outputs of {args.module} not re-driven: {len(patcher.boundary_missed)}',
                 *(f'  {p}{" on " + r if r else ""}: {why}' for p, r, why in patcher.boundary_missed)]
    text += ['', f'changed endpoints: {len(patcher.changed)}', *(f'  {k}' for k in patcher.changed),
             f'unchanged endpoints: {patcher.unchanged}', '',
             f'cells added: {len(patcher.eco_cells)}', *(f'  {m} {n}' for m, n in sorted(masters.items())),
             f'nets added: {len(patcher.eco_nets)}',
             f'registers added: {len(patcher.new_registers)}',
             *(f'  {r["name"]} clocked like {r["clock"]}' for _, r in sorted(patcher.new_registers.items())),
             f'registers removed: {len(patcher.removed)}', *(f'  {n}' for n in sorted(patcher.removed)),
             f'cell outputs released: {len(patcher.released)}',
             *(f'  {c}/{p}' for c, p in patcher.released),
             f'cells removed: {len(removed)}', *(f'  {n} {patcher.old.cells[n][0]}' for n in removed),
             f'old nets reused: {len(patcher.reused)}', *(f'  {n}' for n in sorted(patcher.reused)), '',
             f'decisions by exact check: {patcher.exact} ({patcher.mismatches} mismatches)',
             f'decisions by signature only: {patcher.signature_only}',
             f'matches refused, too wide to check or reading a removed register: {patcher.refused}',
             f'patterns: {WORD_BITS * len(GROUPS)}; exact check up to {EXACT_LIMIT} cut points, '
             f'{WIDE_LIMIT} where the supports differ',
             f'run time: {seconds:.1f} s']
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(text) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Compute a functional ECO patch that makes a routed netlist '
                                                 'equal to a resynthesized one.')
    for option, text in (('old', 'netlist written from the routed database'),
                         ('new', 'synthesized netlist of the changed RTL'),
                         ('new-hier', 'the changed RTL synthesized with the module kept, in place of --new'),
                         ('old-hier', 'the routed RTL synthesized with the module kept'),
                         ('module', 'instance path of the kept module'),
                         ('liberty', 'cell and black-box Liberty files, gzipped or not'),
                         ('out', 'patch for the router ECO script'), ('report', 'counts and lists')):
        parser.add_argument('--' + option, help=text, nargs='+' if option == 'liberty' else None,
                            required=option in ('old', 'liberty', 'out', 'report'))
    parser.add_argument('--jobs', type=int, default=4, help='processes for the endpoint comparison')
    args = parser.parse_args()
    hier = (args.new_hier, args.old_hier, args.module)
    if bool(args.new) == bool(args.new_hier) or any(hier) and not all(hier):
        parser.error('give --new, or --new-hier with --old-hier and --module')

    start = time.time()
    try:
        library = read_liberty(args.liberty)
        old = Netlist(args.old, library)
        if args.new:
            patcher = Patcher(old, Netlist(args.new, library), library, None, args.jobs)
        else:
            patcher = Patcher(old, Netlist(args.new_hier, library, args.module), library,
                              Netlist(args.old_hier, library, args.module), args.jobs)
        patcher.run()
        write_patch(patcher, args.out)
        write_report(patcher, args, time.time() - start)
    except (EcoError, OSError) as error:
        print(f'eco_patch: {error}', file=sys.stderr)
        return 1
    print(f'eco_patch: {len(patcher.redriven)} nets re-driven, {len(patcher.changed)} changed endpoints, '
          f'{len(patcher.eco_cells)} cells added, {len(patcher.swept) + len(patcher.port_drivers)} removed, '
          f'{time.time() - start:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
