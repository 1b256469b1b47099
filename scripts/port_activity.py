#!/usr/bin/env python3
"""The block's port activity on the bench's workload, as a VCD for synthesis to weigh power by.

Builds the bench of a design description with a simulator that takes Verilator's options and a dump of the
block's own signals, runs test=workload at the given core period, and checks that the run passed and that
the VCD holds the block's ports. Exits 1 on a failed build or run, a missing dump or a port missing from it.
"""
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]
PORTS = ["clk_core", "clk_reg", "smp_valid", "smp_preamble", "wgt_ready", "wgt_valid", "reg_req", "scan_en"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--builder", required=True)
    parser.add_argument("--period-ns", default="0.769")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = json.loads((ROOT / args.design).read_text())
    files = [ROOT / f for f in spec["files"]] + [ROOT / f for f in spec["bench"]["files"]]
    files.append(ROOT / "scripts" / "port_activity_dump.sv")
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        sys.exit(f"port_activity: missing {', '.join(missing)}")
    cases = [c for c in spec["bench"]["data"] if c.endswith("cases")]
    if len(cases) != 1:
        sys.exit(f"port_activity: {args.design} names no single cases folder")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    command = [*shlex.split(args.builder), "--binary", "--timing", "--trace", "--timescale",
               spec["bench"].get("timescale", "1ns/1ps"), *WARNINGS, "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--top-module", spec["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               *[str(f) for f in files]]
    with open(out / "build.log", "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"port_activity: the bench did not build; see {out / 'build.log'}")
    vcd = out / "ports.vcd"
    run = [str(out / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+cases={cases[0]}",
           f"+period_ns={args.period_ns}", f"+vcd={vcd}"]
    with open(out / "run.log", "w") as handle:
        result = subprocess.run(run, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    if result.returncode != 0 or "BENCH PASS" not in text:
        sys.exit(f"port_activity: the workload did not pass; see {out / 'run.log'}")
    if not vcd.is_file():
        sys.exit(f"port_activity: no dump {vcd}")
    names = set()
    with open(vcd) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            found = re.match(r"\s*\$var\s+\S+\s+\d+\s+\S+\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    absent = [port for port in PORTS if port not in names]
    if absent:
        sys.exit(f"port_activity: the dump has no {', '.join(absent)}")
    print(f"port_activity: {vcd.relative_to(ROOT)}, {vcd.stat().st_size} bytes, {len(names)} signals")


if __name__ == "__main__":
    main()
