#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CLOCK_PORTS = ('clk_core', 'clk_reg')
HELD_PORTS = {'scan_en': 0}
BUFFER_FUNCTION = 'A'
RANDOM_BITS = 4096
EXACT_SUPPORT = 20


class PatchError(Exception):
    pass


def read_lefs(paths):
    """output pins and block masters from the LEF abstracts"""
    outputs = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == 'CLASS' and master and words[1] == 'BLOCK':
                    blocks.add(master)
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin and words[1] == 'OUTPUT':
                    outputs[master].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                    master = pin = None
    return outputs, blocks


def compile_function(text):
    """a Liberty function as a Python function of pin values; ints act as bit vectors"""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|()]', text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise PatchError(f'unparsed Liberty function "{text}"')
    words = []
    for token in tokens:
        words.append({'!': '~', '*': '&', '&': '&', '+': '|', '|': '|', '(': '(', ')': ')', '1': '(-1)',
                      '0': '0'}.get(token, f'value["{token}"]'))
    return eval('lambda value: ' + ' '.join(words))


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def plain(name):
    """a Verilog escaped name without its backslash"""
    return name[1:] if name.startswith('\\') else name


def bits(value):
    value = value.strip()
    if value.startswith('{'):
        if not value.endswith('}'):
            raise PatchError(f'unparsed concatenation {value[:80]}')
        return [plain(word.strip()) for word in value[1:-1].split(',')]
    return [plain(value)]


class Design:
    def __init__(self, path, outputs, blocks, functions):
        self.path = path
        parsed = netlist.read(path)
        self.ports = {plain(name): direction for name, direction in parsed.ports.items()}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in parsed.instances.items():
            name = plain(name)
            if master not in outputs:
                raise PatchError(f'{path}: {name} is a {master}, which no LEF describes')
            self.masters[name] = master
            connections = {}
            for pin, value in pins.items():
                nets = [parsed.net(net) for net in bits(value)]
                if value.strip().startswith('{'):
                    for index, net in enumerate(reversed(nets)):
                        connections[f'{pin}[{index}]'] = net
                else:
                    connections[pin] = nets[0]
            self.pins[name] = connections
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs[master]:
                    if net in self.driver:
                        raise PatchError(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        self.outputs = outputs
        self.flops = {name for name, master in self.masters.items() if master.startswith(('DFF', 'SDF'))}
        self.gates = {name for name, master in self.masters.items() if master.startswith('ICG')}
        self.macros = {name for name, master in self.masters.items() if master in blocks}
        self.logic = {}
        for name, master in self.masters.items():
            if name in self.flops or name in self.gates or name in self.macros:
                continue
            if master not in functions:
                raise PatchError(f'{path}: no Liberty function for {master}')
            self.logic[name] = {pin: compile_function(functions[master][pin]) for pin in outputs[master]}
        self.buffers = {name for name, master in self.masters.items()
                        if name in self.logic and set(functions[master].values()) == {BUFFER_FUNCTION}}

    def variable(self, net):
        """the name of the value that a net carries where a cone stops, or None inside logic"""
        source = self.driver.get(net)
        if source is None:
            return f'undriven:{net}'
        name, pin = source
        if name == 'port':
            return f'port:{pin}'
        if name in self.flops:
            return f'register:{name}:{pin}'
        if name in self.macros:
            return f'macro:{name}:{pin}'
        if name in self.gates:
            return f'gate:{name}'
        return None

    def inputs(self, name):
        outputs = self.outputs[self.masters[name]]
        return [(pin, net) for pin, net in self.pins[name].items() if net and pin not in outputs]

    def support(self, nets):
        found = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.variable(net)
            if key:
                found.add(key)
            else:
                pending.extend(input_net for _, input_net in self.inputs(self.driver[net][0]))
        return found

    def evaluate(self, net, values, source):
        """the bit vector of a net, given the vectors of the cone's variables by source()"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.variable(current)
            if key:
                values[current] = source(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            missing = [input_net for _, input_net in self.inputs(name) if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = self.logic[name][pin]({input_pin: values[input_net]
                                                      for input_pin, input_net in self.inputs(name)})
            stack.pop()
        return values[net]

    def gating(self, net):
        """the clock port and the clock gates, innermost first, behind a clock net"""
        gates = []
        while True:
            source = self.driver.get(net)
            if source is None:
                raise PatchError(f'{self.path}: clock net {net} is undriven')
            name, pin = source
            if name == 'port':
                if pin not in CLOCK_PORTS:
                    raise PatchError(f'{self.path}: clock net {net} comes from port {pin}')
                return pin, gates
            if name in self.gates:
                gates.append(name)
                net = self.pins[name]['CLK']
            elif name in self.buffers:
                net = self.pins[name]['A']
            else:
                raise PatchError(f'{self.path}: clock net {net} is driven by {name}, neither buffer nor gate')

    def enable_nets(self, clock_net):
        root, gates = self.gating(clock_net)
        nets = []
        for gate in gates:
            nets += [self.pins[gate]['ENA'], self.pins[gate]['SE']]
        return root, nets

    def enable(self, clock_net, values, source):
        """the clock's enable, with scan_en held off, as a bit vector"""
        root, nets = self.enable_nets(clock_net)
        result = -1
        for enable, test in zip(nets[0::2], nets[1::2]):
            result &= self.evaluate(enable, values, source) | self.evaluate(test, values, source)
        return root, result

    def next_state(self, register, values, source):
        stored = ~source(f'register:{register}:QN')
        data = self.evaluate(self.pins[register]['D'], values, source)
        root, enable = self.enable(self.pins[register]['CLK'], values, source)
        return root, (enable & data) | (~enable & stored)

    def gate_registers(self, gate):
        found = []
        pending = [self.pins[gate]['GCLK']]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name in self.flops and pin == 'CLK':
                    found.append(name)
                elif name in self.buffers:
                    pending.append(self.pins[name]['Y'])
        return sorted(found)


def random_source():
    cache = {}

    def source(key):
        if key not in cache:
            port = key.split(':', 1)[1] if key.startswith('port:') else None
            cache[key] = HELD_PORTS[port] if port in HELD_PORTS else random.Random(key).getrandbits(RANDOM_BITS)
        return cache[key]
    return source


def exhaustive_source(keys):
    """every assignment of the variables, one bit each; None above EXACT_SUPPORT variables"""
    free = sorted(key for key in keys if not (key.startswith('port:') and key[5:] in HELD_PORTS))
    if len(free) > EXACT_SUPPORT:
        return None, 0
    width = 1 << len(free)
    every = (1 << width) - 1
    vectors = {}
    for index, key in enumerate(free):
        half = 1 << index
        block = ((1 << half) - 1) << half
        vectors[key] = block * every // ((1 << (2 * half)) - 1)
    for key in keys:
        if key not in vectors:
            vectors[key] = HELD_PORTS[key[5:]]
    return vectors.__getitem__, every


def same_enable(old, old_net, new, new_net):
    """whether two clock nets have the same port and the same enable, proved over every assignment"""
    old_root, old_nets = old.enable_nets(old_net)
    new_root, new_nets = new.enable_nets(new_net)
    if old_root != new_root:
        return False
    source, mask = exhaustive_source(old.support(old_nets) | new.support(new_nets))
    if source is None:
        return False
    return (old.enable(old_net, {}, source)[1] ^ new.enable(new_net, {}, source)[1]) & mask == 0


def tcl(word):
    if not word or re.search(r'[{}\\\s"]', word):
        raise PatchError(f'the name "{word}" cannot be written as a plain Tcl word')
    return '{' + word + '}'


def main():
    parser = argparse.ArgumentParser(description='fan-in cones of the new and changed registers of a patched '
                                                 'netlist')
    parser.add_argument('--old', required=True, help='synthesized netlist of the released layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--changed', required=True,
                        help='registers with a changed next state, one flop instance or register a line')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True, help='folder for patch.tcl and cones.rpt')
    args = parser.parse_args()

    try:
        outputs, blocks = read_lefs(args.lef)
        functions = read_functions(args.liberty)
        old = Design(args.old, outputs, blocks, functions)
        new = Design(args.new, outputs, blocks, functions)
        if old.ports != new.ports:
            raise PatchError('the patched netlist has other ports')

        # a changed register is named by its flop instance or by its register, the instance without the
        # suffix that synthesis gives a flop
        registers = {}
        for name in old.flops:
            registers.setdefault(re.sub(r'\$_[A-Z0-9_]+_$', '', name), []).append(name)
        changed = []
        with open(args.changed) as handle:
            for line in handle:
                name = plain(line.split('#', 1)[0].strip())
                if not name:
                    continue
                if name not in old.flops:
                    if len(registers.get(name, [])) != 1:
                        raise PatchError(f'changed register {name} names no single flop of the released netlist')
                    name = registers[name][0]
                if name not in new.flops:
                    raise PatchError(f'changed register {name} is not a flop of the patched netlist')
                changed.append(name)
        if len(set(changed)) != len(changed):
            raise PatchError(f'{args.changed} names a register twice')

        added = sorted(new.flops - old.flops)
        removed = sorted(old.flops - new.flops)
        if removed:
            raise PatchError(f'{len(removed)} registers of the released netlist are gone, first {removed[0]}')

        # DFFHQN and the scan flop SDFH both give QN = !D, so a register output maps to the QN net of the layout
        for name in added + changed:
            if not new.masters[name].startswith('DFFHQN') or set(new.pins[name]) - {'CLK', 'D', 'QN'}:
                raise PatchError(f'{name} is a {new.masters[name]} with pins {sorted(new.pins[name])}; only '
                                 'DFFHQN flops have a scan twin of the same polarity')

        # next states over random register, port and macro values: a difference is certain, sameness likely
        source = random_source()
        old_values = {}
        new_values = {}
        differing = []
        old_enables = {}
        for name in sorted(old.flops):
            before = old.next_state(name, old_values, source)
            after = new.next_state(name, new_values, source)
            if before != after:
                differing.append(name)
            root, enable = old.enable(old.pins[name]['CLK'], old_values, source)
            old_enables.setdefault((root, enable), []).append(name)
        unlisted = [name for name in differing if name not in changed]
        unseen = [name for name in changed if name not in differing]

        # a clock is the port, an existing gate with the same enable (found by a released register behind it,
        # preferably one that shares the patched gate), or a copy of the patched netlist's gate
        new_gates = {}

        def resolve(clock_net):
            root, gates = new.gating(clock_net)
            if not gates:
                return ('root', root)
            sharing = [other for other in new.gate_registers(gates[0]) if other in old.flops]
            key = new.enable(clock_net, new_values, source)
            for other in sharing + [other for other in old_enables.get(key, []) if other not in sharing]:
                if same_enable(old, old.pins[other]['CLK'], new, clock_net):
                    return ('gate', other)
            gate = gates[0]
            if gate not in new_gates:
                new_gates[gate] = None
                new_gates[gate] = resolve(new.pins[gate]['CLK'])
            return ('new', gate)

        clocks = {}
        for name in added + changed:
            if name in changed and same_enable(old, old.pins[name]['CLK'], new, new.pins[name]['CLK']):
                continue
            clocks[name] = resolve(new.pins[name]['CLK'])
        new_gates = list(new_gates.items())

        # fan-in cones back to register outputs, clock gate outputs, ports and macro pins
        targets = [new.pins[name]['D'] for name in added + changed]
        targets += [new.pins[gate]['ENA'] for gate, _ in new_gates]
        cells = []
        cuts = {}
        internal = set()
        seen = set()
        pending = list(targets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            key = new.variable(net)
            if key is None:
                name = new.driver[net][0]
                internal.add(net)
                cells.append(name)
                pending.extend(input_net for _, input_net in new.inputs(name))
                continue
            kind, rest = key.split(':', 1)
            if kind == 'register' and rest.rsplit(':', 1)[0] in added:
                internal.add(net)
            elif kind in ('register', 'macro'):
                cuts[net] = (kind, *rest.rsplit(':', 1))
            elif kind == 'port':
                cuts[net] = (kind, rest)
            else:
                raise PatchError(f'net {net} of a cone comes from {key}')
        for name in added:
            internal.add(new.pins[name]['QN'])
        for gate, _ in new_gates:
            internal.add(new.pins[gate]['GCLK'])

        cut_keys = {net: f'cut{index}' for index, net in enumerate(sorted(cuts))}
        net_names = {net: args.prefix + net for net in internal}

        def signal(net):
            return cut_keys.get(net) or net_names.get(net) or ''

        gates = [gate for gate, _ in new_gates]
        cell_names = {name: args.prefix + name for name in cells + gates}
        clashes = set(cell_names.values()) & set(net_names.values())
        if clashes:
            raise PatchError(f'{len(clashes)} new cells would share a name with a new net, first {min(clashes)}')

        def clock_words(clock):
            if clock is None:
                return ''
            kind, name = clock
            return f'{kind} {tcl(cell_names[name] if kind == "new" else name)}'

        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, 'patch.tcl'), 'w') as handle:
            handle.write(f'# written by scripts/eco_cones.py from {os.path.basename(args.new)}\n')
            handle.write(f'set patch_prefix {tcl(args.prefix)}\n')
            handle.write('set patch_nets {\n')
            for net in sorted(internal):
                handle.write(f'  {tcl(net_names[net])}\n')
            handle.write('}\nset patch_cuts {\n')
            for net in sorted(cuts):
                handle.write(f'  {{{cut_keys[net]} ' + ' '.join(tcl(word) for word in cuts[net]) + '}\n')
            handle.write('}\nset patch_cells {\n')
            for name in cells:
                pins = sorted(new.pins[name].items())
                connections = ' '.join(f'{tcl(pin)} {tcl(signal(net))}' for pin, net in pins
                                       if net and signal(net))
                handle.write(f'  {{{tcl(cell_names[name])} {tcl(new.masters[name])} {{{connections}}}}}\n')
            handle.write('}\nset patch_gates {\n')
            for gate, clock in new_gates:
                enable = tcl(signal(new.pins[gate]['ENA']))
                output = tcl(signal(new.pins[gate]['GCLK']))
                handle.write(f'  {{{tcl(cell_names[gate])} {tcl(new.masters[gate])} '
                             f'{{ENA {enable} GCLK {output}}} {{{clock_words(clock)}}}}}\n')
            handle.write('}\nset patch_registers {\n')
            for name in added:
                handle.write(f'  {{{tcl(name)} {tcl(new.masters[name])} {{D {tcl(signal(new.pins[name]["D"]))} '
                             f'QN {tcl(signal(new.pins[name]["QN"]))}}} {{{clock_words(clocks[name])}}}}}\n')
            handle.write('}\nset patch_changed {\n')
            for name in changed:
                handle.write(f'  {{{tcl(name)} {{D {tcl(signal(new.pins[name]["D"]))}}} '
                             f'{{{clock_words(clocks.get(name))}}}}}\n')
            handle.write('}\n')

        masters = {}
        for name in cells + gates:
            masters[new.masters[name]] = masters.get(new.masters[name], 0) + 1
        kinds = {}
        for cut in cuts.values():
            kinds[cut[0]] = kinds.get(cut[0], 0) + 1
        with open(os.path.join(args.out, 'cones.rpt'), 'w') as handle:
            handle.write(f'released netlist   {len(old.masters):7d} cells  {len(old.flops):6d} registers\n')
            handle.write(f'patched netlist    {len(new.masters):7d} cells  {len(new.flops):6d} registers\n')
            handle.write(f'new registers      {len(added):7d}\n')
            handle.write(f'changed registers  {len(changed):7d}\n')
            handle.write(f'cone cells         {len(cells):7d}\n')
            handle.write(f'new clock gates    {len(new_gates):7d}\n')
            handle.write(f'new nets           {len(internal):7d}\n')
            counts = ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))
            handle.write(f'cut points         {counts}\n\n')
            handle.write('clocks of the new and changed registers\n')
            for name in added + changed:
                clock = clocks.get(name, ('unchanged', ''))
                handle.write(f'  {name}  {" ".join(clock)}{"  (changed)" if name in changed else ""}\n')
            for gate, clock in new_gates:
                handle.write(f'  {args.prefix}{gate} (new gate)  {" ".join(clock)}\n')
            handle.write('\ncone cells by master\n')
            for master, count in sorted(masters.items()):
                handle.write(f'  {master:28s} {count:5d}\n')
            handle.write(f'\nnext states compared over {RANDOM_BITS} random values of registers, ports and macro '
                         'outputs\n')
            handle.write(f'  registers that differ: {len(differing)}, listed as changed: '
                         f'{len(differing) - len(unlisted)}\n')
            handle.write(f'  differ but not listed: {len(unlisted)}\n')
            for name in unlisted:
                handle.write(f'    {name}\n')
            handle.write(f'  listed but no difference seen: {len(unseen)}\n')
            for name in unseen:
                handle.write(f'    {name}\n')
        print(f'eco_cones: {len(added)} new and {len(changed)} changed registers, {len(cells)} cone cells, '
              f'{len(new_gates)} new clock gates, {len(cuts)} cut points')
        if unlisted:
            print(f'eco_cones: {len(unlisted)} registers differ from the released netlist but are not listed as '
                  f'changed, first {unlisted[0]}', file=sys.stderr)
            return 1
    except (PatchError, netlist.NetlistError, OSError) as error:
        print(f'eco_cones: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
