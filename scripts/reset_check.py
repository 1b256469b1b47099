#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


class CheckError(Exception):
    pass


def sources(filelist):
    """the RTL of a file list, from the project's root or the list's folder"""
    found = []
    with open(filelist) as handle:
        for line in handle:
            line = re.sub(r'(//|#).*', '', line).strip()
            if not line:
                continue
            if line.startswith(('-', '+')):
                raise CheckError(f'{filelist} holds the option {line}, which this check does not take')
            if not os.path.exists(line):
                line = os.path.join(os.path.dirname(filelist), line)
            if not os.path.exists(line):
                raise CheckError(f'{filelist} names {line}, which does not exist')
            found.append(line)
    return found


def patched(files, patch, out):
    """a copy of the RTL with the patch applied"""
    copy = os.path.join(out, 'design')
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        target = os.path.join(copy, os.path.relpath(path))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)
    with open(patch) as handle:
        result = subprocess.run(['patch', '-p1', '-d', copy], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f'{patch} does not apply: {result.stdout.strip()[-300:]}')
    return [os.path.join(copy, os.path.relpath(path)) for path in files]


def judge(log):
    expected = None
    registers = {}
    watch = None
    gates = {}
    for line in log.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ('REGISTERS', 'REGISTER', 'WATCH', 'GATE', 'UNKNOWN'):
            continue
        if fields[0] == 'REGISTERS' and len(fields) == 2 and fields[1].isdigit():
            expected = int(fields[1])
        elif fields[0] == 'REGISTER' and len(fields) == 3 and re.fullmatch(r'[0-9a-f]{3}', fields[1]) \
                and re.fullmatch(r'[01xz]{32}|none', fields[2]):
            registers[fields[1]] = fields[2]
        elif fields[0] == 'WATCH' and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            watch = (int(fields[1]), int(fields[2]))
        elif fields[0] == 'GATE' and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
            gates[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == 'UNKNOWN':
            print(line)
        else:
            raise CheckError(f'unparsed line: {line}')
    if expected is None or watch is None or not gates:
        raise CheckError('the bench did not reach its end')

    failures = []
    for checker, (edges, closed) in sorted(gates.items()):
        gate = checker.rsplit('.', 1)[0]
        print(f'clock gate {gate}: {edges} clock edges in reset, {closed} not passed')
        if edges == 0 or closed:
            failures.append(f'{gate} not open in reset')
    for address, value in sorted(registers.items()):
        if value == 'none':
            failures.append(f'no acknowledge for 0x{address}')
        elif re.search('[xz]', value):
            failures.append(f'0x{address} reads {value}')
    known = sum(bool(re.fullmatch('[01]{32}', value)) for value in registers.values())
    print(f'{len(registers)} of {expected} registers read, {known} of them known')
    if len(registers) != expected:
        failures.append(f'{len(registers)} of {expected} registers read')
    cycles, unknown = watch
    print(f'{cycles} core cycles after the reset sequence, {unknown} with an unknown control output')
    if cycles == 0 or unknown:
        failures.append(f'{unknown} cycles with an unknown control output')
    return failures


def main():
    parser = argparse.ArgumentParser(description='four-state simulation of the reset from power-up')
    parser.add_argument('--filelist', required=True)
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--testbench', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--patch', default='')
    parser.add_argument('--simulator', required=True, help='command that takes -f FILE, compiles and runs')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    design = f'{args.filelist} with {args.patch}' if args.patch else args.filelist
    print(f'four-state reset simulation of {design}')
    try:
        os.makedirs(args.out, exist_ok=True)
        files = sources(args.filelist)
        if args.patch:
            files = patched(files, args.patch, args.out)
        filelist = os.path.join(args.out, 'sim.f')
        with open(filelist, 'w') as handle:
            handle.write(f'--top-module {args.top}\n')
            for path in files + args.models + args.testbench:
                handle.write(os.path.abspath(path) + '\n')
        command = shlex.split(args.simulator) + ['-f', filelist]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the simulation passed its time-out of {args.timeout} s')
        with open(os.path.join(args.out, 'sim.log'), 'w') as handle:
            handle.write(' '.join(command) + '\n' + result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f'the simulator ended with {result.returncode}: {result.stderr.strip()[-400:]}')
        failures = judge(result.stdout)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f'error: {error}')
        print('RESET CHECK FAIL')
        return 1

    for failure in failures:
        print(f'fail: {failure}')
    if failures:
        print('RESET CHECK FAIL')
        return 1
    print('RESET CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
