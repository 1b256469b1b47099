#!/usr/bin/env python3
import argparse
import json
import filecmp
import os
import re
import shutil
import subprocess
import sys

LIBERTY_GROUPS = ['AO_{vt}_SS_nldm_211120.lib.gz', 'INVBUF_{vt}_SS_nldm_220122.lib.gz', 'OA_{vt}_SS_nldm_211120.lib.gz',
                  'SIMPLE_{vt}_SS_nldm_211120.lib.gz', 'SEQ_{vt}_SS_nldm_220123.lib']
SYNTHESIZE = 'synthesize {*}$synth_options'


class CheckError(Exception):
    pass


def run(command, log, timeout, **options):
    try:
        with open(log, 'w') as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise CheckError(f'{command[0]} passed its time-out of {timeout} s (log {log})')
    return result.returncode


def rtl_sources(filelist):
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
            found.append(line)
    return found


def hints(args, work):
    """gatesyn's hints for the netlist: those that synthesis wrote, or a second run of its script that writes them"""
    given = os.path.join(args.synth_out, 'hints')
    target = os.path.join(work, 'in', 'hints')
    shutil.rmtree(target, ignore_errors=True)
    if os.path.exists(os.path.join(given, 'hints.lec')):
        shutil.copytree(given, target)
        print(f'hints from {given}')
        return

    # the stages and hints do not change the netlist, which is compared with the one that was placed
    with open(args.synth_script) as handle:
        script = handle.read()
    if script.count(SYNTHESIZE + '\n') != 1:
        raise CheckError(f'{args.synth_script} has no single line "{SYNTHESIZE}" to add the stages to')
    synth = os.path.join(work, 'synth')
    shutil.rmtree(synth, ignore_errors=True)
    os.makedirs(synth)
    script = script.replace(SYNTHESIZE + '\n', f'{SYNTHESIZE} -stages $results/stages\nwrite_hints {target}\n')
    copy = os.path.join(synth, 'synth_hints.tcl')
    with open(copy, 'w') as handle:
        handle.write(script)
    environment = dict(os.environ, RESULTS=synth, REPORTS=synth, THREADS=str(args.threads))
    code = run(['gatesyn', copy], os.path.join(synth, 'synth.log'), 3600, env=environment)
    if code != 0 or not os.path.exists(os.path.join(target, 'hints.lec')):
        raise CheckError(f'synthesis for the hints failed ({code}), see {synth}/synth.log')
    shutil.rmtree(os.path.join(synth, 'stages'), ignore_errors=True)
    netlist = os.path.join(synth, f'{args.top}.v')
    same = os.path.exists(args.synth_netlist) and filecmp.cmp(netlist, args.synth_netlist, shallow=False)
    print(f'hints from a second synthesis run, whose netlist {"matches" if same else "differs from"} '
          f'{args.synth_netlist}')


def reference(args, work):
    libraries = liberty(args)
    command = ['gatesyn', 'ref', '--top', args.top]
    for library in libraries:
        command += ['--lib', library]
    for port in args.remove_port:
        command += ['--remove-port', port]
    findings = os.path.join(work, 'in', 'findings.txt')
    command += ['--findings', findings, '-o', os.path.join(work, 'in', 'ref.v')] + rtl_sources(args.filelist)
    code = run(command, os.path.join(work, 'ref.log'), 1800)
    if code != 0 or not os.path.exists(os.path.join(work, 'in', 'ref.v')):
        raise CheckError(f'the reference was not written ({code}), see {work}/ref.log')
    kinds = {}
    with open(findings) as handle:
        for line in handle:
            kind = line.split(maxsplit=1)[0] if line.strip() else ''
            kinds[kind] = kinds.get(kind, 0) + 1
    if 'stop' in kinds:
        raise CheckError(f'the reference stops: see {findings}')
    loose = {kind: kinds[kind] for kind in ('x', 'z', 'undriven', 'full_case', 'parallel_case') if kind in kinds}
    print(f'reference of the RTL, findings that need golden_x dont_care: {loose or "none"}')
    return libraries, bool(loose)


def liberty(args):
    libraries = [os.path.join(args.platform, 'lib', 'NLDM', 'asap7sc7p5t_' + group.format(vt=vt))
                 for vt in ('LVT', 'RVT', 'SLVT') for group in LIBERTY_GROUPS]
    libraries += [os.path.join(args.platform, 'lib', 'NLDM', f'{macro}.lib') for macro in args.macros]
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        raise CheckError(f'missing Liberty {missing[0]}')
    return libraries


def candidate(args, work):
    """a copy of the netlist without the ports that the reference leaves out"""
    with open(args.netlist) as handle:
        text = handle.read()
    header, separator, body = text.partition(');')
    for port in args.remove_port:
        header, count = re.subn(rf'\s*\b{re.escape(port)}\s*,', '', header, count=1)
        if count == 0:
            header, count = re.subn(rf',\s*\b{re.escape(port)}\s*(?=$)', '', header, count=1)
        body, declared = re.subn(rf'\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;', rf'wire\1 {port};', body,
                                 count=1)
        if count != 1 or declared != 1:
            raise CheckError(f'{args.netlist} has no output {port} to take off')
    with open(os.path.join(work, 'in', 'netlist.v'), 'w') as handle:
        handle.write(header + separator + body)


def main():
    parser = argparse.ArgumentParser(description='equivalence of the latest netlist with the RTL')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--filelist', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--constants', nargs='*', default=[], help='PORT=VALUE held in the comparison')
    parser.add_argument('--remove-port', nargs='*', default=[])
    parser.add_argument('--synth-out', required=True)
    parser.add_argument('--synth-script', required=True)
    parser.add_argument('--synth-netlist', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--budget-s', type=int, default=1800)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f'equivalence of {args.netlist} with the RTL of {args.filelist}')
    # the checker refuses paths through symbolic links and inputs in its working folder
    work = os.path.realpath(args.out)
    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f'{args.netlist} does not exist')
        shutil.rmtree(os.path.join(work, 'in'), ignore_errors=True)
        os.makedirs(os.path.join(work, 'in'))
        hints(args, work)
        libraries, loose = reference(args, work)
        candidate(args, work)

        constants = ', '.join(f'{port}: {value}' for port, value in (item.split('=') for item in args.constants))
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/netlist.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            'liberty_files: [' + ', '.join(f"'{library}'" for library in libraries) + ']',
            'mode: replace',
            f"golden_x: {'dont_care' if loose else 'free'}",
            'coarse_cells: true',
            'clock: [' + ', '.join(f"'{clock}'" for clock in args.clocks) + ']',
            f'constants: {{{constants}}}',
            'control_rule: off',
            'clock_gates: as_enables',
            "hints: ['in/hints']",
            f'budget_wall_s: {args.budget_s}',
            f'threads: {args.threads}',
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
        with open(os.path.join(work, 'job.yaml'), 'w') as handle:
            handle.write('\n'.join(job) + '\n')
        code = run(['eqcheck', '--config', 'job.yaml'], os.path.join(work, 'eqcheck.out'), args.budget_s + 600,
                   cwd=work)
        verdict = ''
        with open(os.path.join(work, 'eqcheck.out')) as handle:
            for line in handle:
                if 'Verdict:' in line:
                    verdict = line.split('Verdict:', 1)[1].strip()
        print(f'verdict: {verdict or "none"}')
        # a refutation names its first differing point and the length of its witness
        try:
            with open(os.path.join(work, 'report.json')) as handle:
                comparison = json.load(handle).get('comparison') or {}
        except (OSError, ValueError):
            comparison = {}
        if comparison.get('difference_kind') == 'refuted':
            for difference in comparison.get('differences', [])[:4]:
                print(f"counterexample: {difference.get('golden')} differs after {difference.get('frames')} "
                      f"clock frames (witness in {os.path.join(args.out, 'report.json')})")
    except (CheckError, OSError) as error:
        print(f'error: {error}')
        print('EQUIV CHECK FAIL')
        return 1

    if code != 0:
        print(f'the checker ended with {code}: only 0, equivalent, passes')
        print('EQUIV CHECK FAIL')
        return 1
    print('EQUIV CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
