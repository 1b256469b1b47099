#!/usr/bin/env python3
import argparse
import re
import sys


def section(path):
    text = open(path).read()
    start = text.find('\nSPECIALNETS ')
    end = text.find('\nEND SPECIALNETS', start)
    if start < 0 or end < 0:
        raise SystemExit(f'{path}: no SPECIALNETS section')
    return text[start + 1:end]


def shapes_by_layer(text):
    counts = {}
    for layer in re.findall(r'(?:\+ ROUTED|NEW) (\w+) ', text):
        counts[layer] = counts.get(layer, 0) + 1
    return counts


def compare(args):
    start = section(args.start)
    final = section(args.final)
    counts = shapes_by_layer(start)
    if not counts:
        raise SystemExit(f'{args.start}: no routed special wire')
    print('special wires of the start by layer: ' + ', '.join(f'{layer} {count}' for layer, count in sorted(counts.items())))
    if start != final:
        start_lines = start.splitlines()
        final_lines = final.splitlines()
        for number, (old, new) in enumerate(zip(start_lines, final_lines)):
            if old != new:
                print(f'first difference at line {number + 1} of the section:\n  start {old.strip()}\n  final {new.strip()}')
                break
        else:
            print(f'the sections differ in length: {len(start_lines)} and {len(final_lines)} lines')
        print('SPECIAL NETS DIFFER')
        sys.exit(1)
    print(f'{sum(counts.values())} special wires and vias unchanged')
    print('SPECIAL NETS UNCHANGED')


def move_strap(args):
    text = open(args.start).read()
    start = text.index('\nSPECIALNETS ')
    pattern = re.compile(r'^(\s*(?:\+ ROUTED|NEW) M5 .*?)\( (\d+) (\d+) \) \( (\d+) (\d+) \)', re.M)
    match = pattern.search(text, start)
    if not match:
        raise SystemExit(f'{args.start}: no M5 special wire')
    head, x0, y0, x1, y1 = match.groups()
    moved = f'{head}( {int(x0) + 36} {y0} ) ( {int(x1) + 36} {y1} )'
    open(args.out, 'w').write(text[:match.start()] + moved + text[match.end():])
    print(f'one M5 strap moved by 36 database units in {args.out}')


def main():
    parser = argparse.ArgumentParser(description='the special nets of a DEF against those of its start')
    commands = parser.add_subparsers(dest='command', required=True)
    comparer = commands.add_parser('compare')
    comparer.add_argument('--start', required=True)
    comparer.add_argument('--final', required=True)
    mover = commands.add_parser('move-strap')
    mover.add_argument('--start', required=True)
    mover.add_argument('--out', required=True)
    args = parser.parse_args()
    compare(args) if args.command == 'compare' else move_strap(args)


if __name__ == '__main__':
    main()
