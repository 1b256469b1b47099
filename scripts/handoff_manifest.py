#!/usr/bin/env python3
"""Measured update cycles for a hand-off package, and the package's manifest."""

import argparse
import collections
import csv
import datetime
import hashlib
import json
import os
import re
import sys

CYCLE_FIGURES = ("bench_update_cycles", "bench_lanes", "bench_output_cycles")
MEASURING_RUN = "run/test=workload"
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ManifestError(Exception):
    pass


# update cycles

def cycles_from_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ManifestError(f"{path} has no figures")
    missing = [name for name in CYCLE_FIGURES if name not in figures]
    if missing:
        raise ManifestError(f"{path} lacks {', '.join(missing)}")
    items = report.get("checks", {}).get("bench", {}).get("items", [])
    # the run may carry further plusargs after the test's name, such as the case folder
    runs = [item for item in items if item.get("name", "").split(",")[0] == MEASURING_RUN]
    if len(runs) != 1 or runs[0].get("status") != "pass":
        raise ManifestError(f"{path}: the bench check has no passing {MEASURING_RUN}")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    source = (f"{path}, sign-off of {report.get('name')} (verdict {report.get('verdict')}, written "
              f"{written:%Y-%m-%d %H:%M} UTC), bench check, {runs[0]['name']}")
    return {name: figures[name] for name in CYCLE_FIGURES}, source


def cycles_from_record(path, name):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") in CYCLE_FIGURES:
                figures[row["figure"]] = float(row["value"])
    missing = [figure for figure in CYCLE_FIGURES if figure not in figures]
    if missing:
        raise ManifestError(f"{path} has no row for {', '.join(missing)} of {name}")
    return figures, f"{path}, figures that sign-off recorded from its bench check, {MEASURING_RUN}"


def write_cycles(args):
    if os.path.exists(args.report):
        figures, source = cycles_from_report(args.report)
    else:
        figures, source = cycles_from_record(args.recorded, args.name)
        source += f" ({args.report} does not exist)"
    lanes = figures["bench_lanes"]
    if lanes <= 0:
        raise ManifestError(f"bench_lanes is {lanes}")
    rows = [(name, f"{figures[name]:.0f}", source) for name in CYCLE_FIGURES]
    limit = 3000 + 84000 / lanes
    rows.append(("update_cycles_limit", f"{limit:.0f}", f"3,000 + 84,000 / {lanes:.0f} lanes"))
    if args.period_ps:
        period = f"clk_core at {args.period_ps:g} ps"
        rows.append(("update_time_us", f"{figures['bench_update_cycles'] * args.period_ps / 1e6:.2f}",
                     f"bench_update_cycles, {period}"))
        rows.append(("update_time_limit_us", f"{limit * args.period_ps / 1e6:.2f}", f"update_cycles_limit, {period}"))
    with open(args.out, "w") as handle:
        handle.write("figure\tvalue\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"update cycles: {figures['bench_update_cycles']:.0f} at {lanes:.0f} lanes, from {source}")


# manifest

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def netlist_contents(path):
    with open(path) as handle:
        text = handle.read()
    masters = collections.Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    for keyword in ("module", "input", "output", "inout", "wire", "assign"):
        masters.pop(keyword, None)
    taps = sum(count for master, count in masters.items() if master.startswith("TAPCELL"))
    fills = sum(count for master, count in masters.items() if master.startswith("FILLER"))
    macros = sum(count for master, count in masters.items() if master.startswith("fakeram"))
    supplies = bool(re.search(r"^\s*inout\s+VDD\s*;", text, re.M))
    return sum(masters.values()), taps, fills, macros, supplies


def lef_contents(path, top):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ManifestError(f"{path}: no SIZE")
    pin_layers = collections.Counter()
    supply_layers = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            supply_layers |= layers
        else:
            pin_layers.update(layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER\s+(M\d)\s*;", obstruction.group(1))) if obstruction else set()
    return size.groups(), pin_layers, sorted(supply_layers), sorted(obstructed, key=lambda layer: int(layer[1:]))


def liberty_contents(path):
    with open(path) as handle:
        head = handle.read(4000)
    found = {key: re.search(rf"{key}\s*:\s*([\d.]+)", head) for key in ("nom_process", "nom_voltage", "nom_temperature")}
    if not all(found.values()):
        raise ManifestError(f"{path}: no nominal conditions")
    return {key: match.group(1) for key, match in found.items()}


def spare_contents(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["instance", "cell", "group"] or any(len(row) != len(rows[0]) for row in rows):
        raise ManifestError(f"{path}: not a spare-cell map")
    return len(rows) - 1, len({row[2] for row in rows[1:]})


def read_clocks(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()][1:]
    return {words[0]: words[1:] for words in lines}


def contents(package, top, name, gds_log):
    path = os.path.join(package, name)
    corner = re.fullmatch(rf"{re.escape(top)}(?:_(?:func|shift))?_(slow|typical|fast)(?:_clocks)?\.(?:lib|txt|sdc)", name)
    corner = corner.group(1) if corner else None
    if name == f"{top}.gds":
        with open(gds_log) as handle:
            line = next((line.strip() for line in handle if line.startswith("gds:")), None)
        if line is None:
            raise ManifestError(f"{gds_log} has no summary line")
        return (f"layout streamed from the final DEF by flow/gds.py with the kit's cell layouts merged; the kit ships "
                f"no layout for the SRAMs, so they stay abstracts (pins and obstructions of their LEF); stream step: {line}")
    if name == f"{top}.spef":
        return ("parasitics of the final layout, extracted once by the last layout stage (extract_parasitics) with the "
                "platform's rcx_patterns.rules, a single set of rules without process corners; the block's timing "
                "and its Liberty views read this one SPEF at the slow, typical and fast corners")
    if name == f"{top}.v":
        total, taps, fills, macros, supplies = netlist_contents(path)
        return (f"netlist for timing, written from the ECO database without supplies and without fill and tap "
                f"cells: {total} instances ({macros} SRAMs), {taps} tap, {fills} fill, "
                f"supply ports {'yes' if supplies else 'no'}")
    if name == f"{top}_lvs.v":
        total, taps, fills, macros, supplies = netlist_contents(path)
        return (f"netlist for layout versus schematic, written with -include_pwr_gnd: {total} instances including "
                f"{taps} tap and {fills} fill cells ({macros} SRAMs), VDD and VSS as ports {'yes' if supplies else 'no'}")
    if name == f"{top}.lef":
        (width, height), pin_layers, supply_layers, obstructed = lef_contents(path, top)
        pins = ", ".join(f"{count} on {layer}" for layer, count in sorted(pin_layers.items()))
        return (f"abstract (write_abstract_lef): {width} x {height} um; signal pins {pins}; VDD and VSS as pins on "
                f"{', '.join(supply_layers)}; obstructions on {', '.join(obstructed)}"
                + ("; the M8 mesh is given by its obstruction only" if "M8" in obstructed and "M8" not in supply_layers
                   else ""))
    if name.endswith(".lib"):
        conditions = liberty_contents(path)
        return (f"timing model (write_timing_model) at the {corner} corner ({CORNER_NAMES[corner]}, "
                f"{conditions['nom_voltage']} V, {conditions['nom_temperature']} C), written in a session with this "
                f"corner alone, from the functional constraints without set_driving_cell, with the SPEF above; the "
                f"arcs hold the block's own clock insertion (see the clocks file of the corner)")
    if name.endswith("_clocks.txt"):
        clocks = read_clocks(path)
        return (f"clock arrival inside the block at the {corner} corner: the mean over its registers, and the early "
                f"and late arrival of the reference register from which the constraints count the port budgets: "
                + ", ".join(f"{clock} {mean} ps ({early} to {late} ps at {pin})"
                            for clock, (mean, early, late, pin) in clocks.items()))
    if corner and name.endswith(".sdc"):
        mode = "func" if "_func_" in name else "shift"
        return (f"constraints of the {mode} mode that need no sign-off helper: the reference registers that it "
                f"picked in this flow's {corner} session are written in (sign-off picks them again from its own "
                f"extraction, so its choice may differ by a register near the same arrival)")
    if name in (f"{top}_func.sdc", f"{top}_shift.sdc"):
        mode = name[len(top) + 1:-4]
        return (f"constraints of the {mode} mode as committed (sdc/{mode}.sdc); they source /opt/signoff/sdc.tcl, the "
                f"sign-off command's helper, which measures the clock tree and gives the port delays a reference "
                f"register near its mean arrival; the {top}_{mode}_CORNER.sdc copies need no helper")
    if name == "pin_order.csv":
        return "every port bit with direction, bus and width, die edge, layer and pin centre (um), from the final DEF"
    if name == "pin_order.rst":
        return "the pin order as a table, one row per port, from the final DEF (doc/pin_order.inc is a copy)"
    if name == "update_cycles.tsv":
        with open(path) as handle:
            rows = {row["figure"]: row for row in csv.DictReader(handle, delimiter="\t")}
        cycles = rows["bench_update_cycles"]
        return (f"measured update cycles {cycles['value']} at {rows['bench_lanes']['value']} lanes (limit "
                f"{rows['update_cycles_limit']['value']}), from {cycles['source']}")
    if name == "check_views.rpt":
        return "checks of the views against the final DEF, the pin edges and the port budgets (scripts/check_views.py)"
    if name.startswith("top_read_"):
        return "a top that instantiates the block alone, read from this package: pin access and port timing"
    if name == f"{top}_spares.tsv":
        cells, groups = spare_contents(path)
        return (f"spare cells for metal-only changes, from the final DEF: {cells} cells in {groups} groups, each with "
                f"its cell, group, lower left corner (um) and orientation")
    if name == "check_spares.rpt":
        with open(path) as handle:
            verdict = [line.strip() for line in handle if line.startswith("SPARE CHECK ")]
        if verdict != ["SPARE CHECK PASS"]:
            raise ManifestError(f"{path} has no single SPARE CHECK PASS line")
        return ("check of the spare-cell map against the final DEF, with the ties, the flops and the distance from "
                "every site to the farthest cell of its nearest group (scripts/spare_map.py)")
    raise ManifestError(f"no description of {name}")


def write_manifest(args):
    made_folder = os.path.join(args.package, "steps")
    layout_digest = digest(args.layout)
    print(f"# hand-off package of {args.top}")
    print(f"# layout: {args.layout} sha256 {layout_digest}")
    print("file\tsha256\tcommit\tcommand\tcontents")
    for name in args.files:
        path = os.path.join(args.package, name)
        made = os.path.join(made_folder, f"{name}.made")
        if not os.path.exists(path) or not os.path.exists(made):
            raise ManifestError(f"{name} or its record {made} is missing")
        with open(made) as handle:
            fields = handle.read().rstrip("\n").split("\t")
        if len(fields) != 2:
            raise ManifestError(f"{made}: unparsed record")
        commit, command = fields
        print("\t".join([name, digest(path), commit, command, contents(args.package, args.top, name, args.gds_log)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cycles = commands.add_parser("cycles")
    cycles.add_argument("--report", required=True, help="report.json of a sign-off run")
    cycles.add_argument("--recorded", required=True, help="runs/signoff.csv, read where the report does not exist")
    cycles.add_argument("--name", required=True)
    cycles.add_argument("--out", required=True)
    cycles.add_argument("--period-ps", type=float, default=0.0, help="the core clock period, for the update time")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--package", required=True)
    manifest.add_argument("--top", required=True)
    manifest.add_argument("--layout", required=True, help="the database that the package was made from")
    manifest.add_argument("--gds-log", required=True, help="log of the stream step that wrote the GDS")
    manifest.add_argument("--files", nargs="+", required=True)
    args = parser.parse_args()
    try:
        if args.command == "cycles":
            write_cycles(args)
        else:
            write_manifest(args)
    except (OSError, ValueError, KeyError, ManifestError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
