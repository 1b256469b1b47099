#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from scan_check import CheckError, cell_models

CORE_OUTPUTS = ['wgt_valid', 'wgt_last', 'wgt_data (valid beat)']
REGISTER_OUTPUTS = ['reg_ack', 'reg_rdata']
STORAGE = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')
CLOCK_GATE = re.compile(r'^ICG')
CHUNK = 64
HISTORY = 48


def register_of(name):
    """the RTL register of a flop instance, without its bit and the suffix that synthesis adds"""
    return re.sub(r'(\[\d+\])?(\$_\w+)?$', '', name)


def escape(name):
    name = plain(name)
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def plain(name):
    return name[1:].strip() if name.startswith('\\') else name


def port_directions(paths):
    """input and output pins of every cell and macro model"""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r'^\s*module\s+(\w+)(.*?)^\s*endmodule', text, flags=re.M | re.S):
            pins = {}
            for direction, names in re.findall(r'\b(input|output)\b(.*?)(?=[;)]|\binput\b|\boutput\b)', body,
                                               flags=re.S):
                for pin in re.findall(r'\w+', re.sub(r'\[[^\]]*\]', '', names)):
                    if pin not in ('wire', 'logic', 'reg', 'signed'):
                        pins[pin] = direction
            directions[name] = pins
    return directions


def bits_of(expression):
    """the nets of one pin connection, most significant first"""
    expression = expression.strip()
    if expression.startswith('{') and expression.endswith('}'):
        return [part.strip() for part in expression[1:-1].split(',')]
    return [expression]


class Graph:
    """the driver of every net of a flat netlist, enough to walk the logic cone in front of a net"""

    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.driver = {}
        self.original = {plain(name): name for name in design.instances}
        for name, (master, pins) in design.instances.items():
            for pin, expression in pins.items():
                if directions.get(master, {}).get(pin) != 'output':
                    continue
                for position, net in enumerate(bits_of(expression)):
                    self.driver[design.net(net)] = (name, pin, position)

    def kind(self, master):
        if STORAGE.match(master):
            return 'flop'
        if CLOCK_GATE.match(master):
            return 'gate'
        if master.startswith('fakeram'):
            return 'macro'
        return 'logic'

    def cone(self, net):
        """flops, clock gates, macros and ports that reach a net through logic alone"""
        found = set()
        pending = [self.design.net(net)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                name, pin, position = self.driver[net]
                master, pins = self.design.instances[name]
                kind = self.kind(master)
                if kind == 'logic':
                    for input_pin, expression in pins.items():
                        if self.directions[master].get(input_pin) == 'input':
                            pending.extend(self.design.net(bit) for bit in bits_of(expression))
                else:
                    found.add((kind, plain(name) if kind != 'macro' else f'{plain(name)}.{pin}'))
            elif self.design.ports.get(net) == 'input':
                found.add(('port', net))
        return found

    def pins(self, name):
        return self.design.instances[self.original[name]][1]

    def data_cone(self, flop):
        pins = self.pins(flop)
        return self.cone(pins['D']) if 'D' in pins else set()

    def clock_cone(self, flop):
        pins = self.pins(flop)
        return {item for item in self.cone(pins['CLK']) if item[0] == 'gate'} if 'CLK' in pins else set()


def pessimistic_flops(cells, path, used):
    """flop models that load on a certain rising edge only: an edge from or to an unknown clock keeps the
    flop where its input equals it and makes it unknown elsewhere"""
    with open(cells) as handle:
        text = handle.read()
    edge = re.compile(r'always @\(posedge CLK\)\n(\s*)(\w+) <= (\w+);')
    changed = 0
    modules = []
    for module in re.split(r'(?m)^(?=module )', text):
        if edge.search(module):
            module = edge.sub(lambda match: f'always @(posedge CLK)\n{match.group(1)}{match.group(2)} <= '
                              f"(clock_before === 1'b0 && CLK === 1'b1) || {match.group(2)} === {match.group(3)} ? "
                              f"{match.group(3)} : 1'bx;", module)
            module = re.sub(r'\);\n', ");\n  reg clock_before;\n  always @(CLK)\n    clock_before <= CLK;\n",
                            module, count=1)
            changed += 1
        elif re.search(r'always @\(posedge', module) and re.match(r'module (\w+)', module).group(1) in used:
            name = re.match(r'module (\w+)', module).group(1)
            print(f'warning: {name} keeps the model from its Liberty')
        modules.append(module)
    with open(path, 'w') as handle:
        handle.write(''.join(modules))
    return changed


def kit_models(platform, path, used):
    """the kit's own Verilog models, with their UDP flops and latches, for every threshold voltage; the kit gives
    them for RVT only and the function does not depend on it. The clock gates keep the project's models"""
    sources = sorted(glob.glob(os.path.join(platform, 'verilog', 'stdcell', 'asap7sc7p5t_*_RVT_TT_*.v')))
    if not sources:
        raise CheckError(f'no Verilog models of the kit in {platform}')
    parts = []
    for source in sources:
        with open(source) as handle:
            for part in re.split(r'(?=`timescale)', handle.read()):
                module = re.search(r'\bmodule\s+(\w+)', part)
                if module and CLOCK_GATE.match(module.group(1)):
                    continue
                parts.append(part)
    text = ''.join(parts)
    copies = [text] + [re.sub(r'\bmodule\s+(\w+)_ASAP7_75t_R\b', lambda match: f'module {match.group(1)}_ASAP7_75t_{vt}',
                              text) for vt in ('L', 'SL')]
    text = '\n'.join(copies)
    defined = set(re.findall(r'\bmodule\s+(\w+)', text))
    missing = sorted(master for master in used if master.endswith(('_L', '_R', '_SL')) and master not in defined
                     and not CLOCK_GATE.match(master))
    if missing:
        raise CheckError(f'the kit has no Verilog model of {missing[0]}')
    with open(path, 'w') as handle:
        handle.write(text)


def write_watch(path, flops, gates, table):
    """a second top that follows every flop and the latch of every clock gate from the end of the core reset"""
    nodes = [(name, 'QN') for name in flops] + [(name, 'latched') for name in gates]
    count = len(nodes)
    with open(path, 'w') as handle:
        handle.write('module xprobe_watch;\n\n')
        handle.write(f'  localparam int NODES = {count};\n')
        handle.write(f'  localparam int CHUNKS = {(count + CHUNK - 1) // CHUNK};\n')
        handle.write(f'  localparam int HISTORY = {HISTORY};\n\n')
        handle.write(f'  wire [{CHUNK * ((count + CHUNK - 1) // CHUNK) - 1}:0] state;\n')
        for index, (name, pin) in enumerate(nodes):
            handle.write(f'  assign state[{index}] = xprobe_tb.dut.{escape(name)}.{pin};\n')
        for index in range(count, CHUNK * ((count + CHUNK - 1) // CHUNK)):
            handle.write(f'  assign state[{index}] = 1\'b0;\n')
        handle.write(f'''
  bit [{CHUNK * ((count + CHUNK - 1) // CHUNK) - 1}:0] known_before;
  bit known_start [NODES];
  int changes [NODES][HISTORY];
  int change_count [NODES];
  int last_change [NODES];
  bit started = 1'b0;

  // cycles in which each node turns known or unknown, the first HISTORY of them and the last
  always @(negedge xprobe_tb.clk_core) begin
    if (xprobe_tb.running) begin
      bit [{CHUNK * ((count + CHUNK - 1) // CHUNK) - 1}:0] known_now;
      known_now = state | ~state;
      if (!started) begin
        started = 1'b1;
        for (int index = 0; index < NODES; index++) begin
          known_start[index] = known_now[index];
          change_count[index] = 0;
          last_change[index] = 0;
        end
      end else if (known_now != known_before) begin
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          if (known_now[chunk * {CHUNK} +: {CHUNK}] != known_before[chunk * {CHUNK} +: {CHUNK}]) begin
            for (int index = chunk * {CHUNK}; index < chunk * {CHUNK} + {CHUNK} && index < NODES; index++) begin
              if (known_now[index] != known_before[index]) begin
                if (change_count[index] < HISTORY) begin
                  changes[index][change_count[index]] = xprobe_tb.cycles;
                end
                change_count[index]++;
                last_change[index] = xprobe_tb.cycles;
              end
            end
          end
        end
      end
      known_before = known_now;
    end
  end

  // unknown cycles of each control output, as ranges
  string ranges [5];
  int    range_start [5] = '{{-1, -1, -1, -1, -1}};
  int    range_end [5];

  function automatic void note(input int index, input logic unknown, input int cycle);
    if (unknown) begin
      if (range_start[index] < 0) begin
        range_start[index] = cycle;
      end
      range_end[index] = cycle;
    end else if (range_start[index] >= 0) begin
      ranges[index] = {{ranges[index], $sformatf(" %0d-%0d", range_start[index], range_end[index])}};
      range_start[index] = -1;
    end
  endfunction

  always @(negedge xprobe_tb.clk_core) begin
    if (xprobe_tb.running) begin
      note(0, $isunknown(xprobe_tb.wgt_valid), xprobe_tb.cycles);
      note(1, $isunknown(xprobe_tb.wgt_last), xprobe_tb.cycles);
      note(2, xprobe_tb.wgt_valid === 1'b1 && $isunknown(xprobe_tb.wgt_data), xprobe_tb.cycles);
    end
  end

  always @(negedge xprobe_tb.clk_reg) begin
    if (xprobe_tb.running) begin
      note(3, $isunknown(xprobe_tb.reg_ack), xprobe_tb.cycles);
      note(4, $isunknown(xprobe_tb.reg_rdata), xprobe_tb.cycles);
    end
  end

  final begin
    int file;
    file = $fopen("{table}", "w");
    for (int index = 0; index < NODES; index++) begin
      string text;
      text = $sformatf("%0d %0d %0d %0d %0d", index, known_start[index], known_before[index], change_count[index],
                       last_change[index]);
      for (int change = 0; change < change_count[index] && change < HISTORY; change++) begin
        text = {{text, $sformatf(" %0d", changes[index][change])}};
      end
      $fdisplay(file, "%s", text);
    end
    for (int index = 0; index < 5; index++) begin
      note(index, 1'b0, 0);
      $fdisplay(file, "RANGES %0d%s", index, ranges[index]);
    end
    $fclose(file);
  end

endmodule
''')
    return nodes


class Node:
    """the known and unknown spans of a flop or clock gate from the end of the core reset"""

    def __init__(self, fields):
        self.known_start, self.known_end, self.count, self.last_change = fields[:4]
        self.changes = fields[4:]

    def spans(self):
        """(first cycle, last cycle or None, known), where a span after the recorded history is unsure"""
        known = bool(self.known_start)
        begin = 0
        for change in self.changes:
            yield begin, change - 1, known
            begin = change
            known = not known
        if self.count > len(self.changes):
            yield begin, self.last_change - 1, None
            begin = self.last_change
        yield begin, None, bool(self.known_end)

    def unknown_since(self, cycle):
        """start of the unknown span that holds a cycle, or None where the node is known or unsure then"""
        for begin, end, known in self.spans():
            if begin <= cycle and (end is None or cycle <= end):
                return begin if known is False else None
        return None

    def first_known(self):
        for begin, _, known in self.spans():
            if known:
                return begin
        return -1

    def relapses(self):
        """cycles in which the node turned unknown after having been known"""
        seen_known = False
        for begin, _, known in self.spans():
            if known:
                seen_known = True
            elif known is False and seen_known:
                yield begin


def trace(graph, nodes, net, cycle, out):
    """from an unknown net back through the flop or gate in its cone that turned unknown last, to flops unknown
    since the reset, macro outputs or ports"""
    cone = graph.cone(net)
    visited = set()
    found = False
    for depth in range(60):
        turned = []
        held = []
        other = []
        for kind, name in sorted(cone):
            if kind in ('flop', 'gate'):
                node = nodes.get(name)
                since = node.unknown_since(cycle) if node else None
                if since is None:
                    continue
                if since > 0:
                    turned.append((since, kind, name))
                else:
                    held.append((kind, name))
            else:
                other.append((kind, name))
        if depth == 0:
            found = bool(turned or held)
            if not found:
                break
        out.append(f'  cycle {cycle}: {len(turned)} turned unknown after the reset, {len(held)} unknown since the '
                   f'reset, {len(other)} macro outputs or ports in the cone')
        for since, kind, name in sorted(turned, reverse=True)[:5]:
            out.append(f'    {kind} {name} unknown from cycle {since}')
        for kind, name in held[:5]:
            out.append(f'    {kind} {name} unknown since the reset')
        for kind, name in other[:5]:
            out.append(f'    {kind} {name}')
        candidates = [item for item in sorted(turned, reverse=True) if item[2] not in visited]
        if not candidates:
            break
        since, kind, name = candidates[0]
        visited.add(name)

        # a gate's latch follows its enable while the clock is low, so its cone is seen in the same cycle
        cycle = since - 1 if kind == 'flop' else since
        cone = graph.data_cone(name) | graph.clock_cone(name) if kind == 'flop' else graph.cone(graph.pins(name)['ENA'])
    return found


def main():
    parser = argparse.ArgumentParser(description='the four-state probe of the control outputs on a netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--testbench', required=True)
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--platform', required=True)
    parser.add_argument('--simulator', required=True, help='command that takes -f FILE, compiles and runs')
    parser.add_argument('--reference', help='log of the RTL run, whose CHECKSUM and WEIGHTS lines must match')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--cells', choices=['liberty', 'pessimistic', 'kit'], default='liberty',
                        help='cell models: from the Liberty (an unknown clock edge loads), the same with flops that an '
                        'unknown clock edge makes unknown, or the kit\'s own Verilog with UDPs')
    args = parser.parse_args()

    print(f'four-state probe of {args.netlist}')
    report = []
    try:
        if args.reference and not os.path.exists(args.reference):
            raise CheckError(f'no reference log {args.reference}')
        design = netlist.read(args.netlist)
        os.makedirs(args.out, exist_ok=True)
        sources = cell_models(design, args.platform, args.models, args.out)
        used = {master for master, _ in design.instances.values()}
        if args.cells == 'pessimistic':
            pessimistic = os.path.join(args.out, 'cells_pessimistic.v')
            print(f'{pessimistic_flops(sources[0], pessimistic, used)} flop models load on a certain rising edge only')
            sources[0] = pessimistic
        elif args.cells == 'kit':
            sources[0] = os.path.join(args.out, 'cells_kit.v')
            kit_models(args.platform, sources[0], used)
            print('cell models from the kit\'s Verilog')
        graph = Graph(design, port_directions(sources))
        flops = sorted(plain(name) for name, (master, _) in design.instances.items() if graph.kind(master) == 'flop')
        gates = sorted(plain(name) for name, (master, _) in design.instances.items() if graph.kind(master) == 'gate')
        print(f'{len(flops)} flops, {len(gates)} clock gates, '
              f'{sum(graph.kind(master) == "macro" for master, _ in design.instances.values())} macros')

        table = os.path.abspath(os.path.join(args.out, 'nodes.txt'))
        if os.path.exists(table):
            os.remove(table)
        watched = write_watch(os.path.join(args.out, 'watch.sv'), flops, gates, table)
        filelist = os.path.join(args.out, 'sim.f')
        with open(filelist, 'w') as handle:
            handle.write('--top-module xprobe_tb\n--top-module xprobe_watch\n+define+NETLIST\n-nospecify\n')
            for source in sources + [args.netlist, args.testbench, os.path.join(args.out, 'watch.sv')]:
                handle.write(os.path.abspath(source) + '\n')
        command = shlex.split(args.simulator) + ['-f', filelist]
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the simulation passed its time-out of {args.timeout} s')
        elapsed = time.monotonic() - start
        log = result.stdout + result.stderr
        with open(os.path.join(args.out, 'sim.log'), 'w') as handle:
            handle.write(' '.join(command) + '\n' + log)
        print(f'simulation: {elapsed:.0f} s, exit {result.returncode}')
        lines = result.stdout.splitlines()
        verdict = [line for line in lines if line.startswith('M7 XPROBE ')]
        if not verdict:
            raise CheckError(f'the simulation ended without a verdict: {log.strip()[-400:]}')
        if verdict[0].startswith('M7 XPROBE PASS') and result.returncode != 0:
            raise CheckError(f'the simulator ended with {result.returncode}: {log.strip()[-400:]}')
        for line in lines:
            if re.match(r'^(CYCLES|WEIGHTS|CHECKSUM|READS|OUTPUT|M7 XPROBE)', line):
                print(line)
        if not os.path.exists(table):
            raise CheckError('the simulation wrote no table of flops')
        with open(table) as handle:
            rows = handle.read().splitlines()
    except (CheckError, netlist.NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f'error: {error}')
        print('XPROBE NETLIST FAIL')
        return 1

    # unknown cycles of each control output
    names = CORE_OUTPUTS + REGISTER_OUTPUTS
    ranges = {}
    nodes = {}
    for row in rows:
        fields = row.split()
        if fields[0] == 'RANGES':
            ranges[names[int(fields[1])]] = fields[2:]
        else:
            index = int(fields[0])
            nodes[watched[index][0]] = Node([int(field) for field in fields[1:]])
    for name in names:
        spans = ranges.get(name, [])
        cycles = sum(int(end) - int(begin) + 1 for begin, end in (span.split('-') for span in spans))
        shown = ' '.join(spans[:8]) + (f' and {len(spans) - 8} more' if len(spans) > 8 else '')
        unit = 'clk_reg samples' if name in REGISTER_OUTPUTS else 'cycles'
        print(f'UNKNOWN {name}: ' + (f'{cycles} {unit} in {len(spans)} spans: {shown}' if spans else 'never'))

    # flops and clock gates after the reset, by RTL register
    relapsed = collections.defaultdict(list)
    for name in flops:
        relapse = next(nodes[name].relapses(), None)
        if relapse is not None:
            relapsed[register_of(name)].append(relapse)
    at_end = collections.Counter(register_of(name) for name in flops if not nodes[name].known_end)
    print(f'REGISTERS unknown again after being known: {sum(map(len, relapsed.values()))} flops in '
          f'{len(relapsed)} registers; unknown at the end: {sum(at_end.values())} flops in {len(at_end)} registers')
    for register, cycles in sorted(relapsed.items(), key=lambda item: min(item[1]))[:12]:
        print(f'  {register}: {len(cycles)} flops, from cycle {min(cycles)}')

    behind = collections.defaultdict(set)
    for name in flops:
        for _, gate in graph.clock_cone(name):
            behind[gate].add(register_of(name))
    gates_unknown = sorted((nodes[name].first_known(), name) for name in gates
                           if nodes[name].first_known() != 0 or any(nodes[name].relapses()))
    print(f'CLOCK GATES with an unknown enable after the reset: {len(gates_unknown)} of {len(gates)}')
    for first, name in gates_unknown[:16]:
        relapse = next(nodes[name].relapses(), None)
        registers = f' ({", ".join(sorted(behind[name]))})' if behind[name] else ''
        print(f'  {name}{registers}: enable ' +
              ('never known' if first < 0 else f'known from cycle {first}') +
              (f', unknown again from cycle {relapse}' if relapse is not None else ''))

    # first unknown of each control output traced back
    failed = False
    for name in names:
        spans = ranges.get(name, [])
        if not spans:
            continue
        failed = True
        cycle = int(spans[0].split('-')[0])
        ports = {'wgt_valid': ['wgt_valid'], 'wgt_last': ['wgt_last'],
                 'wgt_data (valid beat)': [f'wgt_data[{bit}]' for bit in range(144)],
                 'reg_ack': ['reg_ack'], 'reg_rdata': [f'reg_rdata[{bit}]' for bit in range(32)]}[name]
        report.append(f'TRACE {name} from cycle {cycle}')
        traced = 0
        for port in ports:
            steps = []
            if trace(graph, nodes, design.net(port), cycle, steps):
                report.extend(([f' {port}'] if len(ports) > 1 else []) + steps)
                traced += 1
            if traced == 2:
                break
        if not traced:
            report.append('  no flop or clock gate in front of it was unknown then: a macro output or a port')
    with open(os.path.join(args.out, 'trace.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    for line in report[:80]:
        print(line)
    if len(report) > 80:
        print(f'({len(report) - 80} more lines in {os.path.join(args.out, "trace.txt")})')

    if args.reference:
        with open(args.reference) as handle:
            expected = [line for line in handle.read().splitlines() if line.startswith(('CHECKSUM', 'WEIGHTS'))]
        seen = [line for line in lines if line.startswith(('CHECKSUM', 'WEIGHTS'))]
        if not expected:
            print(f'error: no CHECKSUM line in {args.reference}')
            failed = True
        elif seen != expected:
            print(f'the weights differ from the RTL run: {seen} against {expected}')
            failed = True
        else:
            print('the weights equal the RTL run')

    if failed or not verdict[0].startswith('M7 XPROBE PASS'):
        print('XPROBE NETLIST FAIL')
        return 1
    print('XPROBE NETLIST PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
