#!/usr/bin/env python3
# Scan chain tracing, faults, patterns and flush check

import argparse
import json
import random
import re
import sys

TOP_CHAINS = 10
PART_CHAINS = 2
PART_MODULE = 'rdet_part'
TOP_MODULE = 'rdet_top'

BUFFER = re.compile(r'^sg13g2_(buf_\d+|dlygate\w+)$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
SCAN_FLOP = re.compile(r'^sg13g2_sdf\w+$')
LATCH = re.compile(r'^sg13g2_dl[lh]\w*$')

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                   re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}
        self.extent = None


class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for name in self.ports:
            if self.directions.get(name) == direction:
                result.extend(self.bits(name))
        return result


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped:
            tokens.append(('id', escaped, match.start()))
        elif word:
            tokens.append(('id', word, match.start()))
        elif constant:
            tokens.append(('const', constant, match.start()))
        elif number:
            tokens.append(('num', number, match.start()))
        elif other:
            tokens.append(('sym', other, match.start()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    if base == 'b':
        binary = digits
    elif base == 'h':
        binary = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    else:
        binary = format(int(digits), 'b')
    binary = binary.rjust(int(width), '0')[-int(width):]
    return ["1'b" + bit.lower() for bit in binary]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.index = 0

    def fail(self, message):
        position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        line = self.text.count('\n', 0, position) + 1
        raise NetlistError('%s:%d: %s' % (self.path, line, message))

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ('end', '', len(self.text))

    def take(self, text=None):
        token = self.peek()
        if token[0] == 'end':
            self.fail('unexpected end of file')
        if text is not None and token[1] != text:
            self.fail('expected %r, found %r' % (text, token[1]))
        self.index += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != 'end':
            if self.peek()[1] != 'module':
                self.fail('expected module, found %r' % self.peek()[1])
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take('[')
        msb = int(self.take()[1])
        self.take(':')
        lsb = int(self.take()[1])
        self.take(']')
        return msb, lsb

    def module(self):
        self.take('module')
        module = Module(self.take()[1], self.path, self.text)
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.ports.append(self.take()[1])
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            keyword = self.peek()[1]
            if keyword == 'endmodule':
                self.take()
                return module
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif keyword == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    self.fail('assign of %d bits from %d bits' % (len(left), len(right)))
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == 'id':
                self.instance(module)
            else:
                self.fail('unexpected %r' % keyword)

    def declaration(self, module):
        kind = self.take()[1]
        bus = None
        if self.peek()[1] == '[':
            bus = self.range()
        while True:
            name = self.take()[1]
            if bus:
                module.ranges[name] = bus
            if kind != 'wire':
                module.directions[name] = kind
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def expression(self, module):
        kind, text, _ = self.peek()
        if text == '{':
            self.take('{')
            bits = []
            while self.peek()[1] != '}':
                bits.extend(self.expression(module))
                if self.peek()[1] == ',':
                    self.take(',')
            self.take('}')
            return bits
        if kind == 'const':
            self.take()
            return constant_bits(text)
        if kind != 'id':
            self.fail('unexpected %r in a connection' % text)
        self.take()
        if self.peek()[1] == '[':
            self.take('[')
            msb = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                lsb = int(self.take()[1])
                self.take(']')
                step = -1 if msb >= lsb else 1
                return ['%s[%d]' % (text, index) for index in range(msb, lsb + step, step)]
            self.take(']')
            return ['%s[%d]' % (text, msb)]
        return module.bits(text)

    def instance(self, module):
        begin = self.peek()[2]
        instance = Instance(self.take()[1], self.take()[1])
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take()[1]
            opening = self.take('(')[2]
            bits = []
            if self.peek()[1] != ')':
                bits = self.expression(module)
            closing = self.take(')')[2]
            instance.pins[pin] = bits
            instance.spans[pin] = (opening + 1, closing)
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        instance.extent = (begin, self.take(';')[2] + 1)
        module.instances.append(instance)


def read_netlist(path, expected):
    try:
        modules = Parser(path).modules()
    except OSError as error:
        raise NetlistError('cannot read %s: %s' % (path, error))
    if expected not in modules:
        raise NetlistError('%s has no module %s (found %s)' % (path, expected, ', '.join(sorted(modules)) or 'none'))
    module = modules[expected]
    for left, right in module.assigns:
        module.join(left, right)
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                module.loads.setdefault(module.find(bit), []).append((instance, pin, position))
    return module


class Tracer:
    def __init__(self, top, part):
        self.modules = {TOP_MODULE: top, PART_MODULE: part}
        self.part_inputs = part.bits('scan_in')
        self.part_outputs = {bit: position for position, bit in enumerate(part.bits('scan_out'))}
        self.chains = {}
        self.clock_drivers = {}

    def sinks(self, module, start):
        outputs = {module.find(bit): bit for bit in module.port_bits('output')}
        frontier = list(start)
        seen = set()
        found = []
        while frontier:
            net, parity = frontier.pop()
            net = module.find(net)
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in outputs and outputs[net].startswith('scan_out['):
                found.append(('port', outputs[net], parity))
            for instance, pin, position in module.loads.get(net, []):
                if BUFFER.match(instance.cell) and pin == 'A':
                    frontier.extend((bit, parity) for bit in instance.pins.get('X', []))
                elif INVERTER.match(instance.cell) and pin == 'A':
                    frontier.extend((bit, parity ^ 1) for bit in instance.pins.get('Y', []))
                elif SCAN_FLOP.match(instance.cell) and pin == 'SCD':
                    found.append(('flop', instance, parity))
                elif LATCH.match(instance.cell) and pin == 'D':
                    found.append(('latch', instance, parity))
                elif instance.cell == PART_MODULE and pin == 'scan_in':
                    found.append(('part', (instance, position), parity))
        return found

    def outputs_of(self, instance, parity):
        start = [(bit, parity) for bit in instance.pins.get('Q', [])]
        start += [(bit, parity ^ 1) for bit in instance.pins.get('Q_N', [])]
        return start

    # Count the inversions between a flop's clock pin and its clock source
    def falling_edge(self, module, flop):
        if module.name not in self.clock_drivers:
            drivers = {}
            for instance in module.instances:
                for pin in ('X', 'Y', 'GCLK'):
                    for bit in instance.pins.get(pin, []):
                        drivers[module.find(bit)] = instance
            self.clock_drivers[module.name] = drivers
        drivers = self.clock_drivers[module.name]
        parity = 0
        net = flop.pins.get('CLK', [None])[0]
        for _ in range(10000):
            driver = drivers.get(module.find(net)) if net else None
            if driver is None:
                break
            if BUFFER.match(driver.cell):
                net = driver.pins.get('A', [None])[0]
            elif INVERTER.match(driver.cell):
                parity ^= 1
                net = driver.pins.get('A', [None])[0]
            elif 'lgcp' in driver.cell:
                net = driver.pins.get('CLK', [None])[0]
            else:
                break
        return parity

    def trace(self, level, chain):
        key = (level, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[level]
        result = {'level': level, 'chain': chain, 'length': 0, 'lockups': [], 'parity': 0, 'flops': [],
                  'falling': [], 'partitions': [], 'end': None, 'error': None}
        self.chains[key] = result
        start = [('scan_in[%d]' % chain, 0)]
        visited = set()
        while True:
            found = self.sinks(module, start)
            where = result['flops'][-1] if result['flops'] else 'scan_in[%d]' % chain
            if not found:
                result['error'] = 'the scan path ends after %s (%d flops): no scan input is driven from it' % (
                    where, result['length'])
                return result
            if len(found) > 1:
                names = [item if isinstance(item, str) else getattr(item, 'name', None) or item[0].name
                         for _, item, _ in found]
                result['error'] = 'the scan path forks after %s into %d scan inputs (%s)' % (
                    where, len(found), ', '.join(names[:4]))
                return result
            kind, item, parity = found[0]
            if kind == 'port':
                result['end'] = item
                result['parity'] = parity
                return result
            if kind == 'part':
                instance, position = item
                part_port = self.part_inputs[position]
                inner = self.trace(PART_MODULE, int(part_port[len('scan_in['):-1]))
                if inner['error']:
                    result['error'] = 'through %s: %s' % (instance.name, inner['error'])
                    return result
                result['falling'] += [(result['length'] + index, '%s/%s' % (instance.name, name))
                                      for index, name in inner['falling']]
                result['length'] += inner['length']
                result['lockups'] += ['%s/%s' % (instance.name, name) for name in inner['lockups']]
                result['partitions'].append('%s.%s' % (instance.name, part_port))
                exit_index = self.part_outputs[inner['end']]
                bits = instance.pins.get('scan_out', [])
                if exit_index >= len(bits):
                    result['error'] = '%s.%s is not connected' % (instance.name, inner['end'])
                    return result
                start = [(bits[exit_index], parity ^ inner['parity'])]
                continue
            if item.name in visited:
                result['error'] = 'the scan path loops back to %s' % item.name
                return result
            visited.add(item.name)
            if kind == 'flop':
                result['length'] += 1
                result['flops'].append(item.name)
                if self.falling_edge(module, item):
                    result['falling'].append((result['length'], item.name))
            else:
                result['lockups'].append(item.name)
            start = self.outputs_of(item, parity)


def load_design(top_path, part_path):
    part = read_netlist(part_path, PART_MODULE)
    top = read_netlist(top_path, TOP_MODULE)
    for module, count in ((part, PART_CHAINS), (top, TOP_CHAINS)):
        for port in ('scan_in', 'scan_out'):
            if len(module.bits(port)) != count:
                raise NetlistError('%s.%s has %d bits, not %d' % (module.name, port, len(module.bits(port)), count))
    return top, part


def scan_flops(module):
    return [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]


# Trace every chain and check that each scan flop sits on one chain
def command_trace(arguments):
    top, part = load_design(arguments.top, arguments.part)
    tracer = Tracer(top, part)
    failures = 0
    print('trace: %s has %d cells and %d scan flops, %s has %d cells and %d scan flops' % (
        TOP_MODULE, len(top.instances), len(scan_flops(top)), PART_MODULE, len(part.instances),
        len(scan_flops(part))))
    partitions = [instance.name for instance in top.instances if instance.cell == PART_MODULE]
    print('trace: partitions %s' % ' '.join(partitions))

    # Walk the partition's own chains, then the top's
    for level, count in ((PART_MODULE, PART_CHAINS), (TOP_MODULE, TOP_CHAINS)):
        for chain in range(count):
            result = tracer.trace(level, chain)
            if result['error']:
                print('trace: FAIL %s chain %d: %s' % (level, chain, result['error']))
                failures += 1
                continue
            if result['end'] != 'scan_out[%d]' % chain:
                print('trace: FAIL %s chain %d: scan_in[%d] reaches %s' % (level, chain, chain, result['end']))
                failures += 1
            if result['length'] == 0:
                print('trace: FAIL %s chain %d has no flop' % (level, chain))
                failures += 1
            print('trace: %s chain %d: %d flops, %d lockup latches%s%s' % (
                level, chain, result['length'], len(result['lockups']),
                ', inverted' if result['parity'] else '',
                ', through ' + ' '.join(result['partitions']) if result['partitions'] else ''))
            if level == PART_MODULE or not result['partitions']:
                for position, name in result['falling']:
                    print('trace: note %s chain %d flop %d (%s) is clocked on the falling edge' % (
                        level, chain, position, name))

    # Count each level's scan flops on its own chains
    for level, count in ((PART_MODULE, PART_CHAINS), (TOP_MODULE, TOP_CHAINS)):
        module = tracer.modules[level]
        seen = {}
        for chain in range(count):
            for name in tracer.chains[(level, chain)]['flops']:
                seen[name] = seen.get(name, 0) + 1
        flops = scan_flops(module)
        missing = [name for name in flops if name not in seen]
        repeated = [name for name, times in seen.items() if times > 1]
        if missing or repeated:
            print('trace: FAIL %s: %d of %d scan flops on no chain (%s), %d on more than one' % (
                level, len(missing), len(flops), ' '.join(missing[:4]), len(repeated)))
            failures += 1
        else:
            print('trace: %s: all %d scan flops sit on exactly one chain' % (level, len(flops)))

    chains = []
    for chain in range(TOP_CHAINS):
        result = tracer.chains[(TOP_MODULE, chain)]
        chains.append({'chain': chain, 'length': result['length'] if not result['error'] else None,
                       'lockups': result['lockups'], 'parity': result['parity'], 'falling': result['falling'],
                       'partitions': result['partitions'], 'error': result['error']})
    upper = max([len(scan_flops(part)), len(scan_flops(top))] + [chain['length'] or 0 for chain in chains])
    with open(arguments.out, 'w') as handle:
        json.dump({'chains': chains, 'failures': failures, 'upper_bound': upper}, handle, indent=1)
    if failures:
        print('trace: %d failure(s)' % failures)
        return 1
    return 0


# Apply a fault file to copies of the netlists
def command_fault(arguments):
    settings = {}
    with open(arguments.fault) as handle:
        first = handle.readline()
        if not first.lower().startswith('deliberate test fault'):
            print('fault: %s does not start with "deliberate test fault"' % arguments.fault)
            return 1
        for line in handle:
            line = line.split('#')[0].strip()
            if line:
                key, _, value = line.partition(' ')
                settings[key] = value.strip()
    for key in ('level', 'chain', 'link', 'edit', 'expect'):
        if key not in settings:
            print('fault: %s has no %s line' % (arguments.fault, key))
            return 1

    levels = {'part': PART_MODULE, 'top': TOP_MODULE}
    if settings['level'] not in levels:
        print('fault: level must be part or top, not %r' % settings['level'])
        return 1
    top, part = load_design(arguments.top, arguments.part)
    level = levels[settings['level']]
    module = part if level == PART_MODULE else top
    chain = int(settings['chain'])
    link = int(settings['link'])
    result = Tracer(top, part).trace(level, chain)
    if result['error'] or result['partitions']:
        print('fault: %s chain %d cannot take a fault (%s)' % (level, chain, result['error'] or 'it crosses levels'))
        return 1
    if not 1 <= link < result['length']:
        print('fault: link %d is outside chain %d of %d flops' % (link, chain, result['length']))
        return 1
    by_name = {instance.name: instance for instance in module.instances}
    flop = by_name[result['flops'][link - 1]]
    after = by_name[result['flops'][link]]

    # Edit the text of the chosen pins
    edits = []
    if settings['edit'] == 'open':
        edits.append((flop.spans['SCD'], ''))
        print('fault: %s chain %d flop %d (%s) loses its scan input' % (level, chain, link, flop.name))
    elif settings['edit'] == 'swap':
        first_span, second_span = flop.spans['SCD'], after.spans['SCD']
        edits.append((first_span, module.text[second_span[0]:second_span[1]]))
        edits.append((second_span, module.text[first_span[0]:first_span[1]]))
        print('fault: %s chain %d flops %d and %d (%s, %s) swap scan inputs' % (
            level, chain, link, link + 1, flop.name, after.name))
    elif settings['edit'] == 'capture':
        edits.append((flop.spans['SCE'], "1'b0"))
        print('fault: %s chain %d flop %d (%s) has its scan enable tied low' % (level, chain, link, flop.name))
    else:
        print('fault: unknown edit %r' % settings['edit'])
        return 1
    text = module.text
    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    paths = {TOP_MODULE: arguments.top_out, PART_MODULE: arguments.part_out}
    with open(paths[level], 'w') as handle:
        handle.write(text)
    other = TOP_MODULE if level == PART_MODULE else PART_MODULE
    with open(paths[other], 'w') as handle:
        handle.write((part if other == PART_MODULE else top).text)
    with open(arguments.expect_out, 'w') as handle:
        handle.write(settings['expect'] + '\n')
    return 0


# Copy the kit's cell models with a delay on every register output
def command_models(arguments):
    with open(arguments.kit) as handle:
        text = handle.read()
    pieces = re.split(r'(?m)^(?=module\s)', text)
    changed = 0
    for index, piece in enumerate(pieces):
        header = re.match(r'module\s+(\w+)', piece)
        if not header or not re.search(r'\bihp_(dff|latch)\w*\s*\(', piece) or 'GCLK' in piece:
            continue
        edited, count = re.subn(r'\bbuf\s*\(\s*(Q|Q_N)\s*,', r'buf #(%s) (\1,' % arguments.delay, piece)
        if count == 0:
            print('models: register model %s has no output buffer to delay' % header.group(1))
            return 1
        pieces[index] = edited
        changed += 1
    if changed == 0:
        print('models: no register model found in %s' % arguments.kit)
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write('// Generated by tests/scan_shift/scan_chains.py from %s\n' % arguments.kit)
        handle.write(''.join(pieces))
    print('models: %d register models given a %s ns output delay' % (changed, arguments.delay))
    return 0


# Read the pin directions of the kit's models
def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'(?ms)^\s*module\s+(\w+)(.*?)^\s*endmodule', text):
            pins = directions.setdefault(match.group(1), {})
            body = re.sub(r'(?s)\(\s*[^;]*?\)\s*;', ';', match.group(2), count=1)
            for declaration in re.finditer(r'\b(input|output|inout)\b\s*(\[[^]]*\])?([^;]*);', body):
                for name in declaration.group(3).split(','):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
    return directions


# Find the cells that the scan outputs depend on, with the data inputs of scan flops cut
def needed_cells(module, directions, targets, part=None, inner_inputs=()):
    drivers = {}
    for instance in module.instances:
        pins = directions.get(instance.cell)
        if pins is None:
            raise NetlistError('no model for cell %s (instance %s)' % (instance.cell, instance.name))
        for pin, bits in instance.pins.items():
            if pins.get(pin) == 'output':
                for bit in bits:
                    drivers.setdefault(module.find(bit), []).append(instance)
    kept = set()
    inputs = set()
    frontier = [module.find(bit) for bit in targets]
    seen = set()
    ports = {module.find(bit): bit for bit in module.port_bits('input')}
    while frontier:
        net = frontier.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net in ports:
            inputs.add(ports[net])
        for instance in drivers.get(net, []):
            if instance.cell == PART_MODULE:
                for name in inner_inputs:
                    port = name.split('[')[0]
                    index = part.bits(port).index(name)
                    bits = instance.pins.get(port, [])
                    if index < len(bits):
                        frontier.append(bits[index])
                kept.add(id(instance))
                continue
            if id(instance) in kept:
                continue
            kept.add(id(instance))
            pins = directions[instance.cell]
            for input_pin, bits in instance.pins.items():
                if pins.get(input_pin) != 'input':
                    continue
                if SCAN_FLOP.match(instance.cell) and input_pin == 'D':
                    continue
                frontier.extend(bits)
    return kept, inputs


def pruned_text(module, kept):
    pieces = []
    position = 0
    removed = 0
    for instance in module.instances:
        if id(instance) in kept:
            continue
        begin, end = instance.extent
        pieces.append(module.text[position:begin])
        position = end
        removed += 1
    pieces.append(module.text[position:])
    return ''.join(pieces), removed


# Drop the physical-only cells, and cut away the logic that only feeds data inputs of scan flops
def command_prune(arguments):
    top, part = load_design(arguments.top, arguments.part)
    directions = model_directions(arguments.models)
    directions[PART_MODULE] = {name: part.directions[name] for name in part.ports}
    for module, path in ((part, arguments.part_logic_out), (top, arguments.top_logic_out)):
        kept = set()
        physical = {}
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError('no model for cell %s (instance %s)' % (instance.cell, instance.name))
            if 'output' in pins.values():
                kept.add(id(instance))
            else:
                physical[instance.cell] = physical.get(instance.cell, 0) + 1
        text, removed = pruned_text(module, kept)
        with open(path, 'w') as handle:
            handle.write(text)
        print('prune: %s drops %d physical-only cells (%s)' % (
            module.name, removed, ', '.join('%s %d' % item for item in sorted(physical.items())) or 'none'))
    part_kept, part_inputs = needed_cells(part, directions, part.bits('scan_out'))
    top_kept, _ = needed_cells(top, directions, top.bits('scan_out'), part, sorted(part_inputs))
    for module, kept, path in ((part, part_kept, arguments.part_out), (top, top_kept, arguments.top_out)):
        text, removed = pruned_text(module, kept)
        with open(path, 'w') as handle:
            handle.write(text)
        print('prune: %s keeps %d of %d cells for the scan paths' % (
            module.name, len(module.instances) - removed, len(module.instances)))
    print('prune: %s needs its inputs %s' % (PART_MODULE, ' '.join(sorted(part_inputs))))
    return 0


# Write the stimulus for every chain at once
# A flush sends zeros, ones and a random segment, each at least twice the longest chain. A window is
# random from the first cycle and runs a little past the longest chain.
def command_patterns(arguments):
    with open(arguments.chains) as handle:
        trace = json.load(handle)
    longest = max([chain['length'] or 0 for chain in trace['chains']] or [0])
    if longest == 0:
        longest = trace['upper_bound']
    generator = random.Random(arguments.seed)
    if arguments.kind == 'flush':
        segment = 2 * longest + 16
        cycles = 3 * segment + longest + 16
        segments = [['zeros', 0, segment], ['ones', segment, segment], ['random', 2 * segment, cycles - 2 * segment]]
    else:
        cycles = longest + arguments.margin
        segments = [['random', 0, cycles]]
    streams = []
    for chain in range(TOP_CHAINS):
        stream = []
        for name, _, length in segments:
            if name == 'random':
                stream += [generator.getrandbits(1) for _ in range(length)]
            else:
                stream += [1 if name == 'ones' else 0] * length
        streams.append(stream)
    with open(arguments.out, 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(streams[chain][cycle]) for chain in reversed(range(TOP_CHAINS))) + '\n')
    with open(arguments.out + '.json', 'w') as handle:
        json.dump({'kind': arguments.kind, 'segments': segments, 'cycles': cycles, 'seed': arguments.seed}, handle)
    print('patterns: %s of %d cycles (%s), seed %d' % (
        arguments.kind, cycles, ', '.join('%s %d' % (name, length) for name, _, length in segments), arguments.seed))
    return 0


# Compare each scan output with its input delayed by the chain length
def command_check(arguments):
    with open(arguments.chains) as handle:
        trace = json.load(handle)
    with open(arguments.stimulus + '.json') as handle:
        plan = json.load(handle)
    with open(arguments.stimulus) as handle:
        inputs = [line.strip() for line in handle if line.strip()]
    try:
        with open(arguments.samples) as handle:
            outputs = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print('%s: FAIL cannot read the samples: %s' % (arguments.label, error))
        return 1
    cycles = plan['cycles']
    if len(inputs) != cycles or len(outputs) != cycles or any(len(line) != TOP_CHAINS for line in outputs):
        print('%s: FAIL %d stimulus lines and %d samples, not %d of %d bits' % (
            arguments.label, len(inputs), len(outputs), cycles, TOP_CHAINS))
        return 1
    names = [name for name, _, _ in plan['segments']]
    ones_start = dict((name, begin) for name, begin, _ in plan['segments']).get('ones')

    def segment_of(cycle):
        for name, begin, length in plan['segments']:
            if begin <= cycle < begin + length:
                return name
        return 'tail'

    filled = max([entry['length'] or 0 for entry in trace['chains']])
    failed = set()
    for entry in trace['chains']:
        chain = entry['chain']
        column = TOP_CHAINS - 1 - chain
        sent = [line[column] for line in inputs]
        seen = [line[column] for line in outputs]
        parity = entry['parity']
        length = entry['length']
        label = '%s: %%s chain %d:' % (arguments.label, chain)

        # Measure the delay of the first one after the zeros
        measured = None
        if ones_start is not None:
            for cycle in range(ones_start, cycles):
                if seen[cycle] == str(1 ^ parity):
                    measured = cycle - ones_start
                    break
        if length is None:
            unknown = sum(1 for value in seen[filled:] if value not in '01')
            print('%s no traced length (%s), marker delay %s, %d of the %d samples after sample %d unknown' % (
                label % 'FAIL', entry['error'], measured, unknown, cycles - filled, filled))
            failed.add(chain)
            continue
        if length == 0:
            print('%s length 0' % (label % 'FAIL'))
            failed.add(chain)
            continue
        if measured is not None and measured != length or ones_start is not None and measured is None:
            falling = len(entry['falling'])
            print('%s traced length %d, marker delay %s%s' % (
                label % 'FAIL', length, measured,
                ', %d falling-edge flop%s on the chain' % (falling, 's' if falling > 1 else '') if falling else ''))
            failed.add(chain)

        # Compare every bit that has passed the whole chain
        unknown = []
        wrong = []
        for cycle in range(length, cycles):
            value = seen[cycle]
            if value not in '01':
                unknown.append(cycle)
            elif int(value) != int(sent[cycle - length]) ^ parity:
                wrong.append(cycle)
        compared = cycles - length
        counts = dict((name, 0) for name in names + ['tail'])
        for cycle in unknown + wrong:
            counts[segment_of(cycle - length)] += 1
        lockups = len(entry['lockups'])
        detail = '%d lockup latches, %d bits compared' % (lockups, compared)
        if unknown or wrong:
            first = min(unknown + wrong)
            print('%s length %d, %s, %d unknown and %d wrong (%s), first at sample %d (%s for %s)' % (
                label % 'FAIL', length, detail, len(unknown), len(wrong),
                ', '.join('%s %d' % (name, counts[name]) for name in names), first, seen[first],
                sent[first - length]))
            failed.add(chain)
        elif measured is None or measured == length:
            print('%s length %d, %s%s%s' % (
                label % 'pass', length, detail, ', marker delay %d' % measured if measured is not None else '',
                ', inverted' if parity else ''))
    if failed:
        print('%s: %d of %d chains failed' % (arguments.label, len(failed), TOP_CHAINS))
        return 1
    print('%s: all %d chains passed' % (arguments.label, TOP_CHAINS))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    trace = commands.add_parser('trace')
    trace.add_argument('--top', required=True)
    trace.add_argument('--part', required=True)
    trace.add_argument('--out', required=True)
    fault = commands.add_parser('fault')
    fault.add_argument('--fault', required=True)
    fault.add_argument('--top', required=True)
    fault.add_argument('--part', required=True)
    fault.add_argument('--top-out', required=True)
    fault.add_argument('--part-out', required=True)
    fault.add_argument('--expect-out', required=True)
    prune = commands.add_parser('prune')
    prune.add_argument('--top', required=True)
    prune.add_argument('--part', required=True)
    prune.add_argument('--models', nargs='+', required=True)
    prune.add_argument('--top-out', required=True)
    prune.add_argument('--part-out', required=True)
    prune.add_argument('--top-logic-out', required=True)
    prune.add_argument('--part-logic-out', required=True)
    models = commands.add_parser('models')
    models.add_argument('--kit', required=True)
    models.add_argument('--delay', default='1')
    models.add_argument('--out', required=True)
    patterns = commands.add_parser('patterns')
    patterns.add_argument('--chains', required=True)
    patterns.add_argument('--kind', choices=('flush', 'window'), required=True)
    patterns.add_argument('--margin', type=int, default=512)
    patterns.add_argument('--seed', type=int, default=1)
    patterns.add_argument('--out', required=True)
    check = commands.add_parser('check')
    check.add_argument('--label', required=True)
    check.add_argument('--chains', required=True)
    check.add_argument('--stimulus', required=True)
    check.add_argument('--samples', required=True)
    arguments = parser.parse_args()
    handlers = {'trace': command_trace, 'fault': command_fault, 'prune': command_prune, 'models': command_models,
                'patterns': command_patterns, 'check': command_check}
    try:
        return handlers[arguments.command](arguments)
    except NetlistError as error:
        print('%s: FAIL %s' % (arguments.command, error))
        return 1


if __name__ == '__main__':
    sys.exit(main())
