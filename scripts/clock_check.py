#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

CORNERS = {'SS': 'slow', 'TT': 'typical', 'FF': 'fast'}


class CheckError(Exception):
    pass


def parse(corner, log, clocks):
    """figures of one corner's session"""
    networks = {}
    sinks = {}
    unclocked = {}
    parasitics = None
    ended = False
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == 'PARASITICS':
                parasitics = fields[1]
            elif fields[0] == 'NETWORK':
                networks[fields[1]] = [int(value) for value in fields[2:7]] + [' '.join(fields[7:])]
            elif fields[0] == 'UNCLOCKED':
                unclocked[fields[1]] = (int(fields[2]), ' '.join(fields[3:]))
            elif fields[0] == 'SINKS':
                sinks[fields[1]] = [float(value) for value in fields[2:7]] + fields[7:9]
            elif fields[0] == 'EXCLUDED':
                networks['excluded'] = int(fields[2])
            elif line.strip() == 'CLOCK CHECK END':
                ended = True
        except (IndexError, ValueError):
            raise CheckError(f'{corner}: unparsed line: {line}')
    if not ended or parasitics is None or any(clock not in sinks or clock not in networks or clock not in unclocked
                                              for clock in clocks):
        raise CheckError(f'{corner}: the session did not reach its end')
    return parasitics, networks, sinks, unclocked


def main():
    parser = argparse.ArgumentParser(description='clock insertion delay and skew at every corner')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--spef', default='', help='parasitics, {corner} standing for SS, TT or FF')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', default=list(CORNERS))
    parser.add_argument('--timer', required=True, help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--insertion-ps', type=float, required=True)
    parser.add_argument('--skew-ps', type=float, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1200)
    parser.add_argument('--exclude', default='', help='sinks left out by instance name, a glob pattern')
    args = parser.parse_args()

    print(f'clock insertion delay and skew of {args.layout}')
    failures = []
    try:
        if not os.path.exists(args.layout):
            raise CheckError(f'no clock tree: {args.layout} does not exist')
        os.makedirs(args.out, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_check.tcl')

        # one session for each corner, side by side
        sessions = {}
        for corner in args.corners:
            spef = args.spef.replace('{corner}', corner)
            if spef and not os.path.exists(spef):
                raise CheckError(f'{spef} does not exist')
            environment = dict(os.environ, CORNER=corner, CLOCK_DEF=args.layout, SDC=args.sdc, SPEF=spef,
                               PLATFORM_DIR=args.platform, MACROS=' '.join(args.macros), CLOCKS=' '.join(args.clocks),
                               CLOCK_EXCLUDE=args.exclude)
            log = open(os.path.join(args.out, f'{CORNERS[corner]}.log'), 'w+')
            process = subprocess.Popen(shlex.split(args.timer) + [script], env=environment, stdout=log,
                                       stderr=subprocess.STDOUT, text=True)
            sessions[corner] = (process, log)

        results = {}
        for corner, (process, log) in sessions.items():
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CheckError(f'{corner}: the session passed its time-out of {args.timeout} s')
            log.seek(0)
            text = log.read()
            log.close()
            if code != 0:
                raise CheckError(f'{corner}: the session ended with {code}, see {log.name}')
            results[corner] = parse(corner, text, args.clocks)
    except (CheckError, OSError) as error:
        print(f'error: {error}')
        print('CLOCK CHECK FAIL')
        return 1

    if args.exclude:
        for corner, (parasitics, networks, sinks, unclocked) in results.items():
            count = networks.pop('excluded', 0)
            print(f'{corner}: {count} sinks left out by their names ({args.exclude})')
            if not count:
                failures.append(f'{corner}: no sink matches {args.exclude}')
    print(f'{"corner":8s} {"clock":9s} {"buffers":>7s} {"gates":>6s} {"sinks":>6s} {"insertion":>10s} {"skew":>7s} '
          f'{"flop skew":>9s}   latest sink')
    for corner in args.corners:
        parasitics, networks, sinks, unclocked = results[corner]
        for clock in args.clocks:
            tree, gates, registers, macros, others, other = networks[clock]
            earliest, latest, register_earliest, register_latest, gate_latest, _, latest_pin = sinks[clock]
            insertion = max(latest, gate_latest)
            skew = latest - earliest
            print(f'{CORNERS[corner]:8s} {clock:9s} {tree:7d} {gates:6d} {registers + macros:6d} {insertion:8.1f} ps '
                  f'{skew:4.1f} ps {register_latest - register_earliest:6.1f} ps   {latest_pin}')
            where = f'{clock} at the {CORNERS[corner]} corner'
            if tree == 0:
                failures.append(f'no clock tree: {clock} reaches its sinks through no buffer')
            if others:
                failures.append(f'{where} reaches {others} pins of other cells, such as {other}')
            if unclocked[clock][0]:
                failures.append(f'{where}: {unclocked[clock][0]} sinks without a clock arrival, such as '
                                f'{unclocked[clock][1]}')
            if registers + macros == 0:
                failures.append(f'{where} reaches no register')
            if insertion > args.insertion_ps:
                failures.append(f'{where}: insertion delay {insertion:.1f} ps over {args.insertion_ps:g} ps')
            if skew > args.skew_ps:
                failures.append(f'{where}: skew {skew:.1f} ps over {args.skew_ps:g} ps')
    print(f'parasitics: {", ".join(sorted(set(result[0] for result in results.values())))}; '
          'arrivals of the rising clock without derates')
    for failure in sorted(set(failures)):
        print(f'fail: {failure}')
    if failures:
        print('CLOCK CHECK FAIL')
        return 1
    print('CLOCK CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
