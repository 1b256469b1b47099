#!/usr/bin/env python3
"""Margin of the bench's test=backpressure over core periods and register clock phases.

Builds the bench that a design description names (design.json or grade1300/design.json) with a
simulator that takes Verilator's options, runs test=backpressure at each core period, register clock phase and seed given, and
prints a table of its margin: the core cycles from the STATUS read that reported update 2 solved
to the acceptance of update 1's last beat at the low rate, or to its held beat where the run's hold
engaged. Every run must print BENCH PASS and its margin line, and the margin must be positive, so
that the low rate alone reaches the scenario and the hold only guards it.

With --bad it also runs the set-up that lets update 1 leave early (a ready rate of 100% from its
first beat and no held beat) at the first period and phase, which must fail on the run's own
check 'update 1 left the port before update 2 was solved'.

The script exits 1 on any run that fails, on a margin line that is missing or can't be read, on a
missing file, and on a bad input that passes.
"""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MARGIN = re.compile(r"backpressure margin (-?\d+) cycles (to update 1's held beat at cycle \d+|to update 1's last beat at "
                    r"the low rate): update 2 reported solved at cycle (\d+), update 1's last beat accepted at cycle "
                    r"(\d+), update 2's first beat valid (-?\d+) cycles after it")
SOLVED = re.compile(r"update 2 reported solved at cycle (\d+), (-?\d+) cycles after update 0's last beat, "
                    r"(\d+) beats of update 1 accepted, (held since cycle \d+|not held)")
SCENARIO_MISS = "update 1 left the port before update 2 was solved"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]


def build(builder, design, out, jobs):
    spec = json.loads((ROOT / design).read_text())
    files = [ROOT / f for f in spec["files"]] + [ROOT / f for f in spec["bench"]["files"]]
    for f in files:
        if not f.is_file():
            sys.exit(f"missing source {f}")
    cases = [c for c in spec["bench"]["data"] if c.endswith("cases")]
    if len(cases) != 1 or not (ROOT / cases[0]).is_dir():
        sys.exit(f"{design}: no single cases folder among the bench's data")
    out.mkdir(parents=True, exist_ok=True)
    command = [*builder, "--binary", "--timing", "--timescale", spec["bench"].get("timescale", "1ns/1ps"),
               *WARNINGS, "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", spec["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               *[str(f) for f in files]]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"the bench did not build; see {log}")
    return out / "obj" / "bench", cases[0]


def run(binary, cases, out, period, phase, seed, extra=()):
    name = f"p{period}_r{phase}_s{seed}" + "".join("_" + e.lstrip("+").replace("=", "") for e in extra)
    log = out / f"{name}.log"
    command = [str(binary), f"+verilator+seed+{seed}", "+test=backpressure", f"+cases={cases}",
               f"+period_ns={period}", f"+reg_phase_ns={phase}", f"+seed={seed}", *extra]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    row = {"period": period, "phase": phase, "seed": seed, "log": str(log.relative_to(ROOT)),
           "exit": result.returncode, "passed": "BENCH PASS" in text and result.returncode == 0,
           "scenario_missed": SCENARIO_MISS in text}
    found = MARGIN.search(text)
    solved = SOLVED.search(text)
    if found:
        row.update(margin=int(found.group(1)), held="held" in found.group(2), solved=int(found.group(3)),
                   last=int(found.group(4)), gap=int(found.group(5)))
    if solved:
        row.update(after_update0=int(solved.group(2)), beats_at_solve=int(solved.group(3)))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design description whose bench is run")
    parser.add_argument("--out", required=True, type=Path, help="build and log folder")
    parser.add_argument("--builder", required=True, help="simulator command that takes Verilator's options")
    parser.add_argument("--label", default="the simulator", help="name of the builder in the report")
    parser.add_argument("--periods", default="0.700,0.769,0.833,0.900")
    parser.add_argument("--phases", default="0.611,1.733,3.217")
    parser.add_argument("--seeds", default="1,2")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="also run the early-leaving set-up, which must fail")
    parser.add_argument("--report", type=Path, help="write the table here as well")
    args = parser.parse_args()

    out = args.out if args.out.is_absolute() else ROOT / args.out
    binary, cases = build(shlex.split(args.builder), args.design, out, args.jobs)
    periods = args.periods.split(",")
    phases = args.phases.split(",")
    seeds = args.seeds.split(",")
    jobs = [(p, r, s, ()) for p in periods for r in phases for s in seeds]
    if args.bad:
        jobs.append((periods[0], phases[0], seeds[0], ("+backpressure_permille=1000", "+backpressure_hold_beat=0")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda job: (job[3], run(binary, cases, out, *job)), jobs))

    failures = []
    lines = [f"written by scripts/backpressure_margin.py, bench built by {args.label}",
             f"test=backpressure of {args.design}: margin = cycle of update 1's last beat - cycle of the STATUS "
             "read that reported update 2 solved",
             "at the low rate, or to update 1's held beat where the hold engaged",
             f"{'period ns':>9} {'phase ns':>8} {'seed':>4} {'solved after u0':>15} {'u1 beats':>8} {'held':>4} "
             f"{'margin':>6} {'u2 gap':>6}  result"]
    for extra, row in rows:
        cells = [f"{row['period']:>9}", f"{row['phase']:>8}", f"{row['seed']:>4}",
                 f"{row.get('after_update0', '-'):>15}", f"{row.get('beats_at_solve', '-'):>8}",
                 f"{('yes' if row['held'] else 'no') if 'held' in row else '-':>4}",
                 f"{row.get('margin', '-'):>6}", f"{row.get('gap', '-'):>6}"]
        if extra:
            good = not row["passed"] and row["scenario_missed"]
            result = ("bad input " + " ".join(extra) + ": " +
                      ("fails on its own check, as it must" if good else "NOT caught"))
            if not good:
                failures.append(f"bad input {' '.join(extra)} was not caught ({row['log']})")
        else:
            good = row["passed"] and row.get("margin", 0) > 0
            result = "pass" if good else "FAIL"
            if not row["passed"]:
                failures.append(f"run failed: {row['log']}")
            elif "margin" not in row:
                failures.append(f"no margin line in {row['log']}")
            elif row["margin"] <= 0:
                failures.append(f"margin {row['margin']} in {row['log']}")
        lines.append(" ".join(cells) + "  " + result)
    margins = [row["margin"] for extra, row in rows if not extra and "margin" in row]
    if margins:
        lines.append(f"margin {min(margins)} to {max(margins)} cycles over {len(margins)} runs")
    lines += [f"FAIL {f}" for f in failures]
    lines.append("backpressure margin: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        report = args.report if args.report.is_absolute() else ROOT / args.report
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
