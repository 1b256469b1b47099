#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

FLAVOURS = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT', 'SRAM': 'SRAM'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def masters_of_def(path):
    """master of every component of a DEF"""
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'COMPONENTS':
                inside = True
            elif words[:2] == ['END', 'COMPONENTS']:
                return masters
            elif inside and words[0] == '-':
                if len(words) < 3:
                    raise netlist.NetlistError(f'unparsed component: {line.strip()}')
                masters.append(words[2])
    raise netlist.NetlistError(f'{path} has no complete COMPONENTS section')


def main():
    parser = argparse.ArgumentParser(description='share of SLVT cells among the standard cells')
    parser.add_argument('design', help='netlist (.v) or DEF')
    parser.add_argument('--limit-pct', type=float, required=True)
    args = parser.parse_args()

    print(f'threshold voltage mix of {args.design}')
    try:
        if args.design.endswith('.def'):
            masters = masters_of_def(args.design)
        else:
            masters = [master for master, _ in netlist.read(args.design).instances.values()]
    except (netlist.NetlistError, OSError) as error:
        print(f'error: {error}')
        print('VT CHECK FAIL')
        return 1

    counts = collections.Counter()
    physical = 0
    macros = 0
    unknown = set()
    for master in masters:
        match = re.fullmatch(r'\w+_ASAP7_75t_(SL|L|R|SRAM)', master)
        if not match:
            if master.startswith('fakeram'):
                macros += 1
            else:
                unknown.add(master)
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    if unknown:
        print(f'error: masters of no known flavour: {", ".join(sorted(unknown)[:5])}')
        print('VT CHECK FAIL')
        return 1

    total = sum(counts.values())
    if total == 0:
        print('error: no standard cells')
        print('VT CHECK FAIL')
        return 1
    print(f'{"flavour":8s} {"cells":>8s} {"share":>7s}')
    for flavour in ('SLVT', 'LVT', 'RVT', 'SRAM'):
        print(f'{flavour:8s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%')
    print(f'{"total":8s} {total:8d}')
    print(f'not counted: {physical} tap, filler and decap cells, {macros} macros')

    share = 100.0 * counts['SLVT'] / total
    verdict = 'PASS' if share <= args.limit_pct else 'FAIL'
    print(f'SLVT share {share:.2f}% against at most {args.limit_pct:g}%')
    print(f'VT CHECK {verdict}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
