#!/usr/bin/env python3
"""A generic gate-level netlist of the RTL from the open synthesis, with the macros and the clock gate cell
kept as black boxes, for four-state simulation with the synthesis tool's own cell models."""

import argparse
import os
import re
import subprocess
import sys


def sources(filelist):
    found = []
    with open(filelist) as handle:
        for line in handle:
            line = re.sub(r'(//|#).*', '', line).strip()
            if not line:
                continue
            if not os.path.exists(line):
                sys.exit(f'error: {filelist} names {line}, which does not exist')
            found.append(os.path.abspath(line))
    return found


def stubs(models, path):
    """empty modules with the ports of each model"""
    text = []
    for model in models:
        with open(model) as handle:
            body = handle.read()
        for match in re.finditer(r'^module\s+(\w+)\b.*?\);', body, re.S | re.M):
            text.append('(* blackbox *)\n' + match.group(0) + '\nendmodule\n')
    if not text:
        sys.exit('error: no module in the black-box models')
    with open(path, 'w') as handle:
        handle.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--filelist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--blackbox', nargs='+', required=True, help='models whose modules stay black boxes')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    stub_path = os.path.join(args.out, 'stubs.sv')
    stubs(args.blackbox, stub_path)
    netlist = os.path.join(args.out, 'generic.v')
    if os.path.exists(netlist):
        os.remove(netlist)
    files = ' '.join([os.path.abspath(stub_path)] + sources(args.filelist))
    script = (f'read_slang --top {args.top} {files}; hierarchy -top {args.top}; synth -flatten -top {args.top}; '
              f'write_verilog -noattr {os.path.abspath(netlist)}')
    log = os.path.join(args.out, 'synth.log')
    try:
        with open(log, 'w') as handle:
            result = subprocess.run(['yosys', '-q', '-p', script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f'error: the open synthesis passed its time-out of {args.timeout} s')
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit(f'error: the open synthesis failed, see {log}')
    print(f'generic netlist {netlist}')


if __name__ == '__main__':
    main()
