#!/usr/bin/env python3
"""Compares an engine testbench run with the schedule model: the trace of bank accesses,
lane operations and rsqrt starts cycle by cycle, and the factor and weights in the banks."""

import argparse
import os
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "model"))
import chest_model as model
import schedule


def read_trace(path):
    cycles = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            cycle, rest = line.split(" ", 1)
            cycles[int(cycle)].append(rest.strip())
    return {cycle: sorted(lines) for cycle, lines in cycles.items()}


def compare_traces(model_trace, rtl_trace, limit=12):
    differences = []
    for cycle in sorted(set(model_trace) | set(rtl_trace)):
        want = model_trace.get(cycle, [])
        got = rtl_trace.get(cycle, [])
        if want != got:
            missing = [line for line in want if line not in got]
            extra = [line for line in got if line not in want]
            differences.append((cycle, missing, extra))
    for cycle, missing, extra in differences[:limit]:
        print("cycle %d: model only %s, RTL only %s" % (cycle, missing, extra))
    return len(differences)


def pack18(value):
    return (value[0] & 0x3FFFF) | ((value[1] & 0x3FFFF) << 18)


def compare_banks(path, executor, half):
    words = {}
    ready = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ready":
                ready = int(fields[1])
                continue
            words[(fields[0], int(fields[1]))] = fields[2]
    u = executor.update
    wrong = 0
    for j in range(schedule.SIZE):
        for i in range(j, schedule.SIZE):
            bank, word = schedule.cov_word(i, j)
            value = (u.recip[j], 0) if i == j else u.factor_l[i][j]
            want = "%016x" % pack18(value)
            if words.get((bank, word)) != want:
                wrong += 1
                if wrong <= 8:
                    print("factor (%d, %d) in %s word %d: RTL %s, model %s" % (i, j, bank, word,
                                                                                words.get((bank, word)), want))
    for t in range(4):
        for i in range(schedule.SIZE):
            address = model.sub_address(half, t, i)
            want = "%016x" % pack18(u.weights[t][i])
            if words.get(("sub", address)) != want:
                wrong += 1
                if wrong <= 16:
                    print("weight t %d i %d: RTL %s, model %s" % (t, i, words.get(("sub", address)), want))
    return wrong, ready


def self_test():
    """The checks must reject a trace with one access moved and banks with one word changed."""
    lanes = 4
    out = os.path.join(REPO, "build", "engine", "self_test")
    os.makedirs(out, exist_ok=True)
    s = schedule.build_update(lanes)
    good = os.path.join(out, "trace_model.txt")
    schedule.write_trace(s, good)
    lines = open(good).read().splitlines(True)
    moved = [line for line in lines if " cov3 W " in line][0]
    cycle, rest = moved.split(" ", 1)
    bad = os.path.join(out, "trace_bad.txt")
    with open(bad, "w") as handle:
        handle.writelines(line if line is not moved else "%d %s" % (int(cycle) + 1, rest) for line in lines)
    missed = 0
    if compare_traces(read_trace(good), read_trace(bad), limit=1) == 0:
        print("FAIL a moved write was accepted")
        missed += 1
    else:
        print("a moved write is rejected")

    samples, seeds, load, delay = schedule.load_case(os.path.join(REPO, "tests", "cases", "small"), 0)
    executor = schedule.Executor(s, samples, seeds, load, delay)
    executor.run()
    banks = os.path.join(out, "banks_bad.txt")
    with open(banks, "w") as handle:
        handle.write("ready %d\n" % s.marks["upd_ready"])
        for j in range(schedule.SIZE):
            for i in range(j, schedule.SIZE):
                bank, word = schedule.cov_word(i, j)
                value = (executor.update.recip[j], 0) if i == j else executor.update.factor_l[i][j]
                handle.write("%s %d %016x\n" % (bank, word, pack18(value) ^ (1 if (i, j) == (17, 5) else 0)))
        for t in range(4):
            for i in range(schedule.SIZE):
                handle.write("sub %d %016x\n" % (model.sub_address(0, t, i), pack18(executor.update.weights[t][i])))
    wrong, _ = compare_banks(banks, executor, 0)
    if wrong != 1:
        print("FAIL a changed factor word gave %d differences" % wrong)
        missed += 1
    else:
        print("a changed factor word is rejected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--case", default=os.path.join(REPO, "tests", "cases", "small"))
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    s = schedule.build_update(args.lanes)
    model_trace_path = os.path.join(args.out, "trace_model.txt")
    schedule.write_trace(s, model_trace_path)
    samples, seeds, load, delay = schedule.load_case(args.case, args.index)
    executor = schedule.Executor(s, samples, seeds, load, delay)
    executor.run()

    failed = False
    differences = compare_traces(read_trace(model_trace_path), read_trace(os.path.join(args.out, "trace_rtl.txt")))
    print("trace: %d cycles differ from the schedule model" % differences)
    failed |= differences != 0

    wrong, ready = compare_banks(os.path.join(args.out, "banks_rtl.txt"), executor, 0)
    print("banks: %d factor and weight words differ from the reference model" % wrong)
    failed |= wrong != 0

    print("upd_ready in cycle %s after the prime, schedule model %d" % (ready, s.marks["upd_ready"]))
    failed |= ready != s.marks["upd_ready"]

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
