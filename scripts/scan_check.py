#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import netlist

LIBERTY_GROUPS = ['AO_{vt}_SS_nldm_211120.lib.gz', 'INVBUF_{vt}_SS_nldm_220122.lib.gz', 'OA_{vt}_SS_nldm_211120.lib.gz',
                  'SIMPLE_{vt}_SS_nldm_211120.lib.gz', 'SEQ_{vt}_SS_nldm_220123.lib']
PASS_THROUGH = re.compile(r'^(BUF|HB|INV|CKINV)')
INVERTING = re.compile(r'^(INV|CKINV)')


class CheckError(Exception):
    pass


def trace_chains(design, chains):
    """each chain from scan_in to scan_out, through scan flops and buffers or inverters"""
    flops = {name for name, (master, _) in design.instances.items() if master.startswith('SDF')}
    storage = sorted(name for name, (master, _) in design.instances.items()
                     if re.match(r'^(DFF|DHL|DLL)', master))
    if storage:
        raise CheckError(f'{len(storage)} flops or latches without scan, such as {storage[0]}')

    loads = collections.defaultdict(list)
    for name, (master, pins) in design.instances.items():
        if name in flops and 'SI' in pins:
            loads[design.net(pins['SI'])].append(('flop', name))
        elif PASS_THROUGH.match(master) and 'A' in pins:
            loads[design.net(pins['A'])].append(('cell', name))
    port_of_net = {design.net(port): port for port, direction in design.ports.items() if direction == 'output'}

    # scan elements that a net reaches through buffers and inverters, with the inversions on the way
    def reached(net):
        found = []
        pending = [(design.net(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_of_net and port_of_net[net].startswith('scan_out['):
                found.append(('port', port_of_net[net], inversions))
            for kind, name in loads[net]:
                if kind == 'flop':
                    found.append(('flop', name, inversions))
                    continue
                master, pins = design.instances[name]
                if 'Y' in pins:
                    pending.append((design.net(pins['Y']), inversions + bool(INVERTING.match(master))))
        return found

    traced = []
    chained = set()
    for chain in range(chains):
        source = f'scan_in[{chain}]'
        if design.ports.get(source) != 'input':
            raise CheckError(f'the netlist has no input {source}')
        net = source
        members = []
        inversions = 0
        while True:
            found = reached(net)
            if len(found) != 1:
                where = members[-1] if members else source
                raise CheckError(f'chain {chain}: {where} reaches {len(found)} scan inputs or outputs, one expected')
            kind, name, step = found[0]
            inversions += step
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    raise CheckError(f'chain {chain} ends at {name}')
                break
            if name in chained or name in members:
                raise CheckError(f'chain {chain}: {name} is reached twice')
            members.append(name)
            inversions += 1
            pins = design.instances[name][1]
            if 'QN' not in pins:
                raise CheckError(f'chain {chain}: {name} has no QN connection')
            net = pins['QN']
        if not members:
            raise CheckError(f'chain {chain} holds no flop')
        chained.update(members)
        traced.append((len(members), inversions % 2))
    loose = sorted(flops - chained)
    if loose:
        raise CheckError(f'{len(loose)} of {len(flops)} scan flops are on no chain, such as {loose[0]}')
    return traced, len(flops)


def cell_models(design, platform, models, out):
    """models of the kit's cells from their Liberty, of the clock gate and macros from the project, empty
    modules for cells without pins"""
    libraries = [os.path.join(platform, 'lib', 'NLDM', 'asap7sc7p5t_' + group.format(vt=vt))
                 for vt in ('LVT', 'RVT', 'SLVT') for group in LIBERTY_GROUPS]
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        raise CheckError(f'missing Liberty {missing[0]}')
    cells = os.path.join(out, 'cells.v')
    script = ''.join(f'read_liberty -ignore_miss_func {library}; ' for library in libraries)
    result = subprocess.run(['yosys', '-q', '-p', script + f'write_verilog -noattr {cells}'],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(cells):
        raise CheckError(f'cell models from Liberty failed: {result.stderr.strip()[-400:]}')

    defined = set()
    for path in [cells] + models:
        with open(path) as handle:
            defined.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), flags=re.M))
    empty = set()
    for master, pins in design.instances.values():
        if master in defined:
            continue
        if pins:
            raise CheckError(f'no simulation model of {master}')
        empty.add(master)
    physical = os.path.join(out, 'physical.v')
    with open(physical, 'w') as handle:
        for master in sorted(empty):
            handle.write(f'module {master};\nendmodule\n')
    return [cells, physical] + models


def judge(log, traced, cycles):
    """each chain gives back its input after exactly its length, inverted or not, and nothing before"""
    samples = {}
    for line in log.splitlines():
        if not line.startswith('SHIFT ') or line.strip() == 'SHIFT END':
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or not re.fullmatch(r'[01]{16}', fields[2]) \
                or not re.fullmatch(r'[01xzXZ]{16}', fields[3]):
            raise CheckError(f'unparsed line: {line}')
        samples[int(fields[1])] = (fields[2][::-1], fields[3][::-1].lower())
    if sorted(samples) != list(range(cycles)):
        raise CheckError(f'{len(samples)} of {cycles} cycles were printed')
    if 'SHIFT END' not in log.splitlines():
        raise CheckError('the simulation did not reach its end')

    failures = 0
    for chain, (length, inverting) in enumerate(traced):
        inputs = [samples[cycle][0][chain] for cycle in range(cycles)]
        outputs = [samples[cycle][1][chain] for cycle in range(cycles)]
        known = [cycle for cycle, value in enumerate(outputs) if value in '01']
        problems = []
        if not known:
            problems.append('scan_out never known')
        else:
            measured = known[0]
            parity = int(outputs[measured]) ^ int(inputs[0])
            wrong = [cycle for cycle in range(measured, cycles)
                     if outputs[cycle] != str(int(inputs[cycle - measured]) ^ parity)]
            ones = inputs[:cycles - measured].count('1')
            if measured != length:
                problems.append(f'pattern back after {measured} cycles')
            if parity != inverting:
                problems.append('inverted' if parity else 'not inverted')
            if wrong:
                problems.append(f'{len(wrong)} wrong bits from cycle {wrong[0]}')
            if ones == 0 or ones == cycles - measured:
                problems.append('the pattern did not toggle')
        state = 'ok' if not problems else 'FAIL ' + ', '.join(problems)
        print(f'chain {chain:2d}  {length:5d} flops  {"inverting    " if inverting else "non-inverting"}  {state}')
        failures += bool(problems)
    return failures


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain of a netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--testbench', required=True)
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--platform', required=True)
    parser.add_argument('--simulator', required=True, help='command that takes -f FILE, compiles and runs')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=900)
    args = parser.parse_args()

    print(f'scan shift simulation of {args.netlist}')
    try:
        design = netlist.read(args.netlist)
        traced, flops = trace_chains(design, args.chains)
        print(f'{args.chains} chains traced through {flops} scan flops in the netlist')
        os.makedirs(args.out, exist_ok=True)
        sources = cell_models(design, args.platform, args.models, args.out)

        # a walking one, then an alternating pattern, each longer than the longest chain, then a flush
        span = max(length for length, _ in traced) + 2 * args.chains
        cycles = 3 * span
        filelist = os.path.join(args.out, 'sim.f')
        with open(filelist, 'w') as handle:
            handle.write(f'--top-module {os.path.splitext(os.path.basename(args.testbench))[0]}\n')
            for source in sources + [args.netlist, args.testbench]:
                handle.write(os.path.abspath(source) + '\n')
            handle.write(f'+span={span}\n+cycles={cycles}\n')
        command = shlex.split(args.simulator) + ['-f', filelist]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the simulation passed its time-out of {args.timeout} s')
        log = result.stdout + result.stderr
        with open(os.path.join(args.out, 'sim.log'), 'w') as handle:
            handle.write(' '.join(command) + '\n' + log)
        if result.returncode != 0:
            raise CheckError(f'the simulator ended with {result.returncode}: {log.strip()[-400:]}')
        failures = judge(result.stdout, traced, cycles)
    except (CheckError, netlist.NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f'error: {error}')
        print('SCAN CHECK FAIL')
        return 1

    lengths = [length for length, _ in traced]
    print(f'{len(traced)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, '
          f'{cycles} shift cycles with every other input unknown')
    if failures:
        print(f'SCAN CHECK FAIL ({failures} of {len(traced)} chains)')
        return 1
    print('SCAN CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
