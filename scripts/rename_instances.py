#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='a copy of a netlist with instances renamed from a map')
    parser.add_argument('--map', required=True, help='lines of: instance new_name')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = {}
    for line in open(args.map):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if len(fields) != 2:
            sys.exit(f'{args.map}: unparsed line {line.strip()}')
        names[fields[0]] = fields[1]
    if not names:
        sys.exit(f'{args.map}: no instance to rename')

    text = open(args.netlist).read()
    for old, new in names.items():
        pattern = re.compile(r'(^\s*\w+\s+)' + re.escape(old) + r'(\s*\()', re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}\\{new} {match.group(2)}', text)
        if count != 1:
            sys.exit(f'{args.netlist}: instance {old} found {count} times')
        print(f'{old} renamed {new}')
    open(args.out, 'w').write(text)


if __name__ == '__main__':
    main()
