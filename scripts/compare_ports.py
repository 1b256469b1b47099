#!/usr/bin/env python3
"""Compares the RTL of one source tree with that of a reference tree at every output port of the block, in every
core and register clock cycle of every test of the bench."""
import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "compare" / "port_record.sv"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]
MODES = {"four": "four-state", "two": "two-state"}
CLOCKS = {"c": "core", "r": "register"}


class CompareError(Exception):
    pass


def tree_of(design):
    """the folder that a design description's RTL lies in, from its first file"""
    first = design["files"][0]
    if first.startswith("rtl/"):
        return ""
    if "/rtl/" not in first:
        raise CompareError(f"cannot tell the source tree of {first}")
    return first.split("/rtl/")[0]


def relative(path, tree):
    if tree and not path.startswith(tree + "/"):
        raise CompareError(f"{path} is not in {tree}")
    return path[len(tree) + 1:] if tree else path


def tests_of(design):
    """the bench's runs as plusargs lists, with the description's tree as {tree}"""
    tree = tree_of(design)
    tests = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if tree:
            words = [word.replace(tree + "/", "{tree}/") for word in words]
        tests.append(words)
    return tests


def test_name(words):
    return ",".join(word.lstrip("+") for word in words if not word.startswith("+cases="))


def output_ports(tree):
    """the block's output ports and widths, from its top file"""
    text = (tree / "rtl" / "anglesite_chest.sv").read_text()
    ports = []
    for found in re.finditer(r"^\s*output\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        width = int(found.group(1)) - int(found.group(2)) + 1 if found.group(1) else 1
        ports.append((found.group(3), width))
    if not ports:
        raise CompareError(f"no output port found in {tree}/rtl/anglesite_chest.sv")
    return ports


def sources(tree, bench_files):
    filelist = tree / "rtl" / "files.f"
    if not filelist.is_file():
        raise CompareError(f"{filelist} does not exist; build the tree first")
    files = []
    for line in filelist.read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line:
            continue
        if line.startswith(("-", "+")):
            raise CompareError(f"{filelist} holds the option {line}, which this comparison does not take")
        files.append(tree / line)
    files += [tree / name for name in bench_files]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CompareError(f"missing sources: {', '.join(missing)}")
    return files + [HARNESS]


def same_files(first, second):
    """names of files that differ or that only one folder holds"""
    found = []
    compared = filecmp.dircmp(first, second)
    found += [str(Path(first) / name) for name in compared.left_only]
    found += [str(Path(second) / name) for name in compared.right_only]
    for name in compared.common_files:
        if not filecmp.cmp(Path(first) / name, Path(second) / name, shallow=False):
            found.append(str(Path(second) / name))
    for name in compared.common_dirs:
        found += same_files(Path(first) / name, Path(second) / name)
    return found


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(str(word)) for word in command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code


def read_dump(path, ports):
    """change lines of each clock as (cycle, outputs, inputs), and the cycle count of each clock; a dump without
    its end line, from a run that stopped early, holds the cycles up to its last whole line"""
    if not path.is_file():
        raise CompareError(f"no dump {path.relative_to(ROOT)}")
    changes = {"c": [], "r": []}
    ends = None
    header = {}
    text = path.read_text()
    lines = text.split("\n")
    if lines[-1]:
        lines = lines[:-1]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] in ("outputs", "inputs") and number <= 2:
            header[fields[0]] = [(name, int(width)) for name, width in (f.split(":") for f in fields[1:])]
        elif len(fields) == 4 and fields[0] in changes and fields[1].isdigit():
            changes[fields[0]].append((int(fields[1]), fields[2], fields[3]))
        elif len(fields) == 3 and fields[0] == "end" and fields[1].isdigit() and fields[2].isdigit():
            ends = {"c": int(fields[1]), "r": int(fields[2])}
        elif fields:
            raise CompareError(f"{path.relative_to(ROOT)} line {number} not read: {line.strip()[:80]}")
    if header.get("outputs") != ports:
        raise CompareError(f"{path.relative_to(ROOT)} records {header.get('outputs')}, not the block's outputs {ports}")
    widths = (sum(w for _, w in header["outputs"]), sum(w for _, w in header["inputs"]))
    for clock, found in changes.items():
        for cycle, outputs, inputs in found:
            if (len(outputs), len(inputs)) != widths or re.search(r"[^01xz]", outputs + inputs):
                raise CompareError(f"{path.relative_to(ROOT)}: bad sample at {CLOCKS[clock]} cycle {cycle}")
    finished = ends is not None
    if not finished:
        ends = {clock: found[-1][0] if found else 0 for clock, found in changes.items()}
    return changes, ends, finished


def four_state_hex(bits):
    """hex digits, x or z where a whole digit is, X or Z where part of one is"""
    digits = []
    padded = bits.rjust((len(bits) + 3) // 4 * 4, "0")
    for i in range(0, len(padded), 4):
        nibble = padded[i:i + 4]
        if re.fullmatch("[01]{4}", nibble):
            digits.append(f"{int(nibble, 2):x}")
        elif nibble in ("xxxx", "zzzz"):
            digits.append(nibble[0])
        else:
            digits.append("X" if "x" in nibble else "Z")
    return "".join(digits)


def split_ports(bits, ports):
    values = {}
    position = 0
    for name, width in ports:
        values[name] = bits[position:position + width]
        position += width
    return values


def port_difference(first, second, ports):
    """the ports that differ, each with both values and its first differing bit"""
    found = []
    a = split_ports(first, ports)
    b = split_ports(second, ports)
    for name, width in ports:
        if a[name] != b[name]:
            bits = [width - 1 - i for i in range(width) if a[name][i] != b[name][i]]
            found.append((name, width, a[name], b[name], bits))
    return found


def compare_clock(reference, other, end_reference, end_other, lengths_known):
    """the first cycle whose outputs differ, the first whose inputs differ, the cycles compared up to the first
    difference, and the cycles with an unknown output bit before it"""
    limit = min(end_reference, end_other)
    points = sorted({c for c, _, _ in reference if c <= limit} | {c for c, _, _ in other if c <= limit})
    index = {"a": 0, "b": 0}
    value = {"a": None, "b": None}
    first_output = None
    first_input = None
    unknown = 0
    last_unknown = None
    for n, cycle in enumerate(points):
        for key, lines in (("a", reference), ("b", other)):
            while index[key] < len(lines) and lines[index[key]][0] <= cycle:
                value[key] = lines[index[key]]
                index[key] += 1
        if value["a"] is None or value["b"] is None:
            continue
        if first_output is None and value["a"][1] != value["b"][1]:
            first_output = (cycle, value["a"][1], value["b"][1])
        if first_input is None and value["a"][2] != value["b"][2]:
            first_input = cycle
        if first_output is None and re.search("[xz]", value["a"][1]):
            following = points[n + 1] if n + 1 < len(points) else limit + 1
            unknown += following - cycle
            last_unknown = following - 1
        if first_output is not None and first_input is not None:
            break
    if first_output is None and lengths_known and end_reference != end_other:
        first_output = (limit + 1, None, None)
    compared = limit if first_output is None else min(limit, first_output[0])
    return first_output, first_input, compared, unknown, last_unknown


def judge_run(log, code):
    text = log.read_text() if log.is_file() else ""
    if code is None:
        return "time-out"
    if code == 0 and "BENCH PASS" in text.splitlines() and "BENCH FAIL" not in text:
        return "pass"
    return "fail"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="description whose bench runs and first clock are used")
    parser.add_argument("--reference-design", help="description of the reference, which must list the same runs")
    parser.add_argument("--reference", required=True, type=Path, help="source tree of the reference RTL")
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--tree", required=True, type=Path, help="source tree of the RTL under comparison")
    parser.add_argument("--label", default="tree")
    parser.add_argument("--mode", action="append", choices=sorted(MODES), help="four, two or both (default both)")
    parser.add_argument("--simulator", help="four-state simulator that compiles and runs from -f FILE")
    parser.add_argument("--builder", help="command that takes Verilator's options and builds the bench")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--build-jobs", type=int, default=2, help="threads of each two-state build")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one build or run")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    modes = args.mode or ["four", "two"]
    out = args.out if args.out.is_absolute() else ROOT / args.out
    lines = []
    failures = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        if "four" in modes and not args.simulator:
            raise CompareError("the four-state mode needs --simulator")
        if "two" in modes and not args.builder:
            raise CompareError("the two-state mode needs --builder")
        design = json.loads((ROOT / args.design).read_text())
        design_tree = tree_of(design)
        tests = tests_of(design)
        period = design["clocks"][0]["period_ns"]
        bench_files = [relative(f, design_tree) for f in design["bench"]["files"]]
        bench_top = design["bench"]["top"]
        if args.reference_design:
            other = json.loads((ROOT / args.reference_design).read_text())
            if tests_of(other) != tests:
                raise CompareError(f"{args.reference_design} lists other runs than {args.design}")
            if other["clocks"][0]["period_ns"] != period:
                raise CompareError(f"{args.reference_design} has another first clock than {args.design}")
            if [relative(f, tree_of(other)) for f in other["bench"]["files"]] != bench_files:
                raise CompareError(f"{args.reference_design} names other bench files than {args.design}")
        trees = {"reference": (args.reference, args.reference_label), "tree": (args.tree, args.label)}
        for key, (tree, label) in trees.items():
            if not (ROOT / tree).is_dir():
                raise CompareError(f"{label}: no source tree {tree}")
        testbench = [name for name in bench_files if name.startswith("tb/")]
        for name in testbench:
            if not filecmp.cmp(ROOT / args.reference / name, ROOT / args.tree / name, shallow=False):
                raise CompareError(f"{args.tree}/{name} differs from the reference's: the comparison needs one bench")
        for folder in [word.split("=", 1)[1] for words in tests for word in words if word.startswith("+cases=")]:
            if folder.startswith("{tree}/"):
                name = folder[len("{tree}/"):]
                differ = same_files(ROOT / args.reference / name, ROOT / args.tree / name)
                if differ:
                    raise CompareError(f"the case files of the two trees differ: {', '.join(differ[:4])}")
        ports = output_ports(ROOT / args.reference)
        if output_ports(ROOT / args.tree) != ports:
            raise CompareError(f"{args.label} has other output ports than {args.reference_label}")
        files = {key: sources(ROOT / tree, bench_files) for key, (tree, _) in trees.items()}
    except (CompareError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("PORT COMPARE FAIL")
        return 1

    bits = sum(width for _, width in ports)
    say(f"port comparison of {args.label} ({args.tree}) against {args.reference_label} ({args.reference})")
    say(f"bench {bench_top} ({', '.join(testbench)}, the same file in both trees), the {len(tests)} runs of "
        f"{args.design} with +period_ns={period} last, as sign-off runs them")
    say(f"outputs: {', '.join(f'{n}[{w - 1}:0]' if w > 1 else n for n, w in ports)} ({len(ports)} ports, "
        f"{bits} bits), sampled at every rising edge of clk_core and of clk_reg before the edge takes effect, "
        "so a value that the bench reports at a core cycle is compared at the next")
    say("the dumps of runs that compare the same are deleted; those of runs that differ are kept")
    say("values are compared as four-state: a bit matches only the same one of 0, 1, x and z, so x against 0 or 1 "
        "is a difference and x against x is a match; cycles with an unknown output bit in both runs are counted")
    say("the inputs that the bench drove are recorded too, and must be the same in both runs up to the first "
        "output difference")
    if "four" in modes:
        say("four-state: the simulator compiles and runs each test from a file list")
    if "two" in modes:
        say("two-state: the bench is built once for each tree with Verilator's options (--binary --timing), as "
            "sign-off builds it, and run for each test; what four states leave unknown takes the build's two-state "
            "value")

    results = {}
    elapsed = {}
    for mode in modes:
        started = time.monotonic()
        mode_out = out / mode
        shutil.rmtree(mode_out, ignore_errors=True)
        binaries = {}
        if mode == "two":
            def build(key):
                folder = mode_out / key
                folder.mkdir(parents=True, exist_ok=True)
                command = [*shlex.split(args.builder), "--binary", "--timing", "--timescale",
                           design["bench"].get("timescale", "1ns/1ps"), *WARNINGS, "-j", str(args.build_jobs),
                           "--top-module", bench_top, "--Mdir", str(folder / "obj"), "-o", "bench",
                           *[str(f) for f in files[key]]]
                code = run(command, folder / "build.log", args.timeout)
                return key, code, folder / "obj" / "bench"
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                for key, code, binary in pool.map(build, trees):
                    if code != 0 or not binary.is_file():
                        failures.append(f"{MODES[mode]}: the bench of {trees[key][1]} did not build; see "
                                        f"{(mode_out / key / 'build.log').relative_to(ROOT)}")
                    binaries[key] = binary
            if any(f.startswith(MODES[mode]) for f in failures):
                continue
        else:
            for key in trees:
                folder = mode_out / key
                folder.mkdir(parents=True, exist_ok=True)
                (folder / "sim.f").write_text(f"--top-module {bench_top}\n" +
                                              "".join(f"{f}\n" for f in files[key]))

        def simulate(job):
            key, number, words = job
            tree = str(trees[key][0])
            plusargs = [word.replace("{tree}", tree) for word in words]
            folder = mode_out / key
            dump = folder / f"{number:02d}.ports"
            log = folder / f"{number:02d}.log"
            extra = [f"+compare_dump={dump}", f"+period_ns={period}"]
            if mode == "two":
                # the bench's $error would end the build's run at once, without the dump's end line; the run
                # goes on to the bench's own $finish instead, and its verdict is read from the log
                command = [str(binaries[key]), *plusargs, "+verilator+error+limit+1000", *extra]
            else:
                command = [*shlex.split(args.simulator), "-f", str(folder / "sim.f"), *plusargs, *extra]
            code = run(command, log, args.timeout)
            return job, code, dump, log

        jobs = [(key, number, words) for number, words in enumerate(tests) for key in trees]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for (key, number, words), code, dump, log in pool.map(simulate, jobs):
                results[(mode, number, key)] = (code, dump, log)
        elapsed[mode] = time.monotonic() - started

    totals = {}
    for mode in modes:
        if (mode, 0, "reference") not in results:
            continue
        say()
        say(f"{MODES[mode]} runs:")
        say(f"{'run':<44} {'core cycles':>11} {'reg cycles':>10} {'x core':>6} {'x reg':>5} {'bench':>9}  result")
        for number, words in enumerate(tests):
            name = test_name(words)
            verdicts = [judge_run(results[(mode, number, key)][2], results[(mode, number, key)][0]) for key in trees]
            problem = None
            unfinished = []
            compared = {}
            differences = {}
            unknown = {}
            try:
                dumps = {}
                for key in trees:
                    code, dump, log = results[(mode, number, key)]
                    if code is None:
                        raise CompareError(f"{trees[key][1]} passed its time-out of {args.timeout} s")
                    dumps[key] = read_dump(dump, ports)
                unfinished = [trees[key][1] for key in trees if not dumps[key][2]]
                inputs_differ = {}
                for clock in CLOCKS:
                    first_output, first_input, limit, count, last = compare_clock(
                        dumps["reference"][0][clock], dumps["tree"][0][clock], dumps["reference"][1][clock],
                        dumps["tree"][1][clock], not unfinished)
                    compared[clock] = limit
                    unknown[clock] = (count, last)
                    if first_output is not None:
                        differences[clock] = first_output
                    if first_input is not None:
                        inputs_differ[clock] = first_input
                # the bench answers what it sees, so its inputs may part once an output has, in either clock
                if inputs_differ and not differences:
                    clock, cycle = next(iter(inputs_differ.items()))
                    raise CompareError(f"the inputs differ from {CLOCKS[clock]} cycle {cycle} while no output does: "
                                       "the runs were not driven alike")
                if not compared["c"] or not compared["r"]:
                    raise CompareError("no cycle compared")
            except CompareError as error:
                problem = str(error)
                compared = {}
                differences = {}
            if problem:
                result = f"not compared: {problem}"
            else:
                result = "DIFFERENT from " + " and ".join(f"{CLOCKS[c]} cycle {d[0]}" for c, d in differences.items()) \
                    if differences else "same"
                if unfinished:
                    result += f"; {' and '.join(unfinished)} stopped early, compared up to there"
            if not (problem or unfinished or differences):
                for key in trees:
                    results[(mode, number, key)][1].unlink()
            if problem or unfinished or differences or verdicts != ["pass", "pass"]:
                failures.append(f"{MODES[mode]}, {name}: {result}, bench {verdicts[0]} on "
                                f"{args.reference_label} and {verdicts[1]} on {args.label}")
            x_core = unknown.get("c", (0, None))
            x_reg = unknown.get("r", (0, None))
            say(f"{name:<44} {compared.get('c', 0):>11} {compared.get('r', 0):>10} {x_core[0]:>6} {x_reg[0]:>5} "
                f"{'/'.join(verdicts):>9}  {result}")
            if x_core[1] is not None or x_reg[1] is not None:
                say(f"  an output bit unknown in both runs up to core cycle {x_core[1] or '-'} and register cycle "
                    f"{x_reg[1] or '-'}")
            for clock, (cycle, first, second) in differences.items():
                where = f"first difference, {MODES[mode]}, {name}, {CLOCKS[clock]} cycle {cycle}"
                if first is None:
                    say(f"  {where}: the runs end after different counts of cycles")
                    continue
                for port, width, a, b, differing in port_difference(first, second, ports):
                    bit = min(differing)
                    say(f"  {where}, port {port}: {args.reference_label} {four_state_hex(a)}, {args.label} "
                        f"{four_state_hex(b)} ({len(differing)} of {width} bits differ; bit {bit}: "
                        f"{a[width - 1 - bit]} against {b[width - 1 - bit]})")
            for clock in CLOCKS:
                totals.setdefault(mode, {}).setdefault(clock, 0)
                totals[mode][clock] += compared.get(clock, 0)

    say()
    for mode, counts in totals.items():
        say(f"{MODES[mode]}: {len(tests)} runs, {counts['c']} core cycles and {counts['r']} register cycles "
            f"compared at {len(ports)} ports ({bits} bits) in each, {2 * len(tests)} simulations in "
            f"{elapsed[mode]:.0f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    say("PORT COMPARE " + ("FAIL" if failures else "PASS"))
    if args.report:
        report = args.report if args.report.is_absolute() else ROOT / args.report
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
