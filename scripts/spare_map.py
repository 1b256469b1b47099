#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x, y, count, step))
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    components = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        else:
            status, x, y, orient = 'UNPLACED', 0, 0, ''
        components[name] = (master, status, x, y, orient)
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    pins = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);', text[start:end], re.M | re.S):
        net, body = match.groups()
        connections = body.split('+', 1)[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections):
            pins.setdefault(instance, {})[pin] = net
    members = {}
    for instance, by_pin in pins.items():
        for pin, net in by_pin.items():
            members.setdefault(net, []).append((instance, pin))
    return units, rows, components, pins, members


def unescape(name):
    return name.replace('\\', '')


def spares_of(components, pattern):
    return {name: value for name, value in components.items() if fnmatch.fnmatchcase(unescape(name), pattern)}


def group_of(name):
    match = re.match(r'spare_(\d+)_', unescape(name))
    if not match:
        raise SystemExit(f'spare instance {name} has no group number in its name')
    return int(match.group(1))


def write(args):
    units, _, components, _, _ = parse_def(args.def_file)
    spares = spares_of(components, args.pattern)
    if not spares:
        raise SystemExit(f'no instance matches {args.pattern} in {args.def_file}')
    with open(args.out, 'w') as out:
        out.write(f'# spare cells of {args.def_file}, written by scripts/spare_map.py from {args.run}\n')
        out.write('# location: lower left corner in um; a metal-only change may rewire these cells\n')
        out.write('instance\tcell\tgroup\tx_um\ty_um\torientation\n')
        for name in sorted(spares, key=lambda name: (group_of(name), name)):
            master, status, x, y, orient = spares[name]
            out.write(f'{unescape(name)}\t{master}\t{group_of(name)}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\n')
    print(f'{len(spares)} spare cells in {len({group_of(name) for name in spares})} groups written to {args.out}')


def read_map(path):
    entries = {}
    header = None
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if header is None:
            header = fields
            if header != ['instance', 'cell', 'group', 'x_um', 'y_um', 'orientation']:
                raise SystemExit(f'{path}: unexpected header {header}')
            continue
        if len(fields) != 6:
            raise SystemExit(f'{path}: unparsed line {line.strip()}')
        name, cell, group, x, y, orient = fields
        if name in entries:
            raise SystemExit(f'{path}: {name} listed twice')
        entries[name] = (cell, int(group), float(x), float(y), orient)
    if header is None:
        raise SystemExit(f'{path}: no header')
    return entries


TIE_OUTPUT = {'TIEHI': 'H', 'TIELO': 'L'}


def check(args):
    units, rows, components, pins, members = parse_def(args.def_file)
    spares = spares_of(components, args.pattern)
    failures = []
    if not spares:
        failures.append(f'no instance matches {args.pattern}')

    # the map against the layout
    if args.map:
        entries = read_map(args.map)
        names = {unescape(name): name for name in spares}
        for name, (cell, group, x, y, orient) in entries.items():
            if name not in names:
                failures.append(f'map: {name} is not in the layout')
                continue
            master, status, def_x, def_y, def_orient = spares[names[name]]
            if (cell, group, orient) != (master, group_of(name), def_orient) or \
                    abs(x * units - def_x) > 0.5 or abs(y * units - def_y) > 0.5:
                failures.append(f'map: {name} is {cell} at ({x}, {y}) {orient} in the map, {master} at '
                                f'({def_x / units}, {def_y / units}) {def_orient} in the layout')
        for name in names:
            if name not in entries:
                failures.append(f'map: {name} of the layout is not in the map')
        print(f'map: {len(entries)} entries against {len(spares)} spare cells of the layout')

    # every spare fixed; inputs on the group's own tie cells, and no other pin on a tie net
    groups = {}
    for name, (master, status, x, y, orient) in spares.items():
        groups.setdefault(group_of(name), []).append(name)
        if status != 'FIXED':
            failures.append(f'{name} is {status}, not FIXED')
    tie_nets = {}
    for name, (master, *_) in spares.items():
        kind = master.split('x')[0]
        if kind in TIE_OUTPUT:
            net = pins.get(name, {}).get(TIE_OUTPUT[kind])
            if net is None:
                failures.append(f'{name}: tie output not connected')
                continue
            tie_nets[net] = (group_of(name), kind)
            for instance, pin in members[net]:
                if instance == name:
                    continue
                if instance not in spares or group_of(instance) != group_of(name):
                    failures.append(f'{name}: tie net {net} reaches {instance}/{pin} outside its group')
    # an input that no net reaches is missing from the DEF's nets, so each cell is held to the inputs that the
    # other cells of its master have connected
    connected = {}
    for name, (master, *_) in spares.items():
        connected.setdefault(master, set()).update(pin for pin in pins.get(name, {}) if pin not in ('Y', 'CON', 'SN'))
    flops = 0
    for name, (master, *_) in spares.items():
        kind = master.split('_')[0]
        if kind.startswith(('TIEHI', 'TIELO')):
            continue
        by_pin = pins.get(name, {})
        if kind.startswith('SDFH'):
            flops += 1
            for pin in ('CLK', 'SE', 'SI', 'QN'):
                net = by_pin.get(pin)
                if net is None or net in tie_nets:
                    failures.append(f'{name}: {pin} is {"on a tie net" if net else "not connected"}')
            if by_pin.get('D') not in tie_nets:
                failures.append(f'{name}: D is not on a tie cell')
            continue
        inputs = [pin for pin in by_pin if pin not in ('Y', 'CON', 'SN')]
        expected = {'A', 'B', 'C', 'A1', 'A2', 'B1', 'B2'}
        for pin in sorted(connected[master] - set(inputs)):
            failures.append(f'{name}: input {pin} not connected')
        for pin, net in by_pin.items():
            if pin == 'Y':
                if len(members.get(net, [])) > 1:
                    failures.append(f'{name}: output drives {net}')
                continue
            if net not in tie_nets:
                failures.append(f'{name}: input {pin} on {net}, not on a tie cell')
            elif tie_nets[net][0] != group_of(name):
                failures.append(f'{name}: input {pin} on the tie cell of group {tie_nets[net][0]}')
        if not inputs or not set(inputs) <= expected:
            failures.append(f'{name}: input pins {sorted(inputs)} not as expected')
    print(f'ties: {len(spares)} spare cells, {flops} flops, {len(tie_nets)} tie nets, {len(groups)} groups')

    # every site of every row against the groups: the farthest cell of the nearest group, centre to site
    sizes = {}
    for path in args.lef:
        master = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ['MACRO']:
                master = fields[1]
            elif master and fields[:1] == ['SIZE']:
                sizes[master] = (float(fields[1]) * units, float(fields[3]) * units)
    centres = []
    for group, names in sorted(groups.items()):
        cells = []
        for name in names:
            master, _, x, y, _ = components[name]
            if master not in sizes:
                raise SystemExit(f'no size of {master} in the LEF files given')
            width, height = sizes[master]
            cells.append((x + width / 2, y + height / 2))
        centres.append(cells)
    sites_x = []
    sites_y = []
    row_height = 270 * units // 1000
    for x, y, count, step in rows:
        xs = x + step * (numpy.arange(0, count, args.sample) + 0.5)
        sites_x.append(xs)
        sites_y.append(numpy.full(xs.shape, y + row_height / 2))
    sites_x = numpy.concatenate(sites_x)
    sites_y = numpy.concatenate(sites_y)
    worst = numpy.full(sites_x.shape, numpy.inf)
    for cells in centres:
        cells = numpy.array(cells, dtype=float)
        farthest = numpy.zeros(sites_x.shape)
        for cell_x, cell_y in cells:
            farthest = numpy.maximum(farthest, numpy.abs(sites_x - cell_x) + numpy.abs(sites_y - cell_y))
        worst = numpy.minimum(worst, farthest)
    worst_um = worst.max() / units if len(worst) else float('inf')
    where = int(worst.argmax()) if len(worst) else 0
    print(f'distance: {len(sites_x)} sites sampled every {args.sample} sites; the farthest spare cell of the nearest '
          f'group is at most {worst_um:.2f} um away along the wires (limit {args.max_distance_um} um), '
          f'worst at ({sites_x[where] / units:.2f}, {sites_y[where] / units:.2f})')
    if worst_um > args.max_distance_um:
        failures.append(f'distance: {worst_um:.2f} um over {args.max_distance_um} um')

    for failure in failures[:40]:
        print('  ' + failure)
    if failures:
        print(f'SPARE CHECK FAIL ({len(failures)} findings)')
        sys.exit(1)
    print('SPARE CHECK PASS')


def rename(args):
    text = open(args.def_file).read()
    start = text.index('\nCOMPONENTS ')
    match = None
    for match in re.finditer(r'^\s*- (\S+) ', text[start:], re.M):
        if fnmatch.fnmatchcase(unescape(match.group(1)), args.pattern) and \
                not unescape(match.group(1)).split('_')[3].startswith(('tie', 'sdfh')):
            break
    else:
        raise SystemExit(f'no combinational spare cell in {args.def_file}')
    name = match.group(1)
    renamed = 'kept' + name[len('spare'):]
    text = re.sub(r'(?<=[\s(])' + re.escape(name) + r'(?=\s)', renamed, text)
    open(args.out, 'w').write(text)
    print(f'{name} renamed {renamed} in {args.out}')


def lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ['MACRO']:
                master = fields[1]
            elif master and fields[:1] == ['SIZE']:
                sizes[master] = (float(fields[1]) * units, float(fields[3]) * units)
    return sizes


OUTPUTS = {'Y', 'QN', 'Q', 'H', 'L', 'GCLK', 'CON', 'SN'}


def distances(args):
    units, _, components, pins, members = parse_def(args.def_file)
    sizes = lef_sizes(args.lef, units)

    def centre(name):
        master, _, x, y, _ = components[name]
        width, height = sizes.get(master, (0, 0))
        return x + width / 2, y + height / 2

    print('spare cell                 cell                  pin  net                        to             um')
    for name in args.instances:
        if name not in components:
            raise SystemExit(f'{name} is not in {args.def_file}')
        x, y = centre(name)
        for pin, net in sorted(pins.get(name, {}).items()):
            if pin in ('CLK', 'SE', 'SI'):
                continue
            others = [(other, other_pin) for other, other_pin in members[net] if other != name and other in components]
            if pin in OUTPUTS:
                targets = [entry for entry in others if entry[1] not in OUTPUTS]
                label = 'farthest load'
            else:
                targets = [entry for entry in others if entry[1] in OUTPUTS]
                label = 'driver'
            if not targets:
                print(f'{name:26} {components[name][0]:21} {pin:4} {net:26} {"no " + label:14}')
                continue
            far = max(targets, key=lambda entry: abs(centre(entry[0])[0] - x) + abs(centre(entry[0])[1] - y))
            other_x, other_y = centre(far[0])
            distance = (abs(other_x - x) + abs(other_y - y)) / units
            print(f'{name:26} {components[name][0]:21} {pin:4} {net:26} {label:14} {distance:7.2f}  {far[0]}/{far[1]}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    writer = commands.add_parser('write')
    writer.add_argument('--def', dest='def_file', required=True)
    writer.add_argument('--pattern', required=True)
    writer.add_argument('--run', required=True)
    writer.add_argument('--out', required=True)
    checker = commands.add_parser('check')
    checker.add_argument('--def', dest='def_file', required=True)
    checker.add_argument('--pattern', required=True)
    checker.add_argument('--map')
    checker.add_argument('--max-distance-um', type=float, required=True)
    checker.add_argument('--sample', type=int, default=5)
    checker.add_argument('--lef', nargs='+', required=True, help='LEF files with the sizes of the spare cells')
    renamer = commands.add_parser('rename')
    renamer.add_argument('--def', dest='def_file', required=True)
    renamer.add_argument('--pattern', required=True)
    renamer.add_argument('--out', required=True)
    measurer = commands.add_parser('distances')
    measurer.add_argument('--def', dest='def_file', required=True)
    measurer.add_argument('--lef', nargs='+', required=True)
    measurer.add_argument('--instances', nargs='+', required=True)
    args = parser.parse_args()
    {'write': write, 'check': check, 'rename': rename, 'distances': distances}[args.command](args)


if __name__ == '__main__':
    main()
