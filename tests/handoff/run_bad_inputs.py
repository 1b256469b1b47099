#!/usr/bin/env python3
"""Each check of the hand-off package, run on a small edited copy of one of its inputs, must fail as named."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "anglesite_chest"


class CaseError(Exception):
    pass


# edits of text

def replace_once(text, old, new):
    if text.count(old) < 1:
        raise CaseError(f"edit found no {old[:60]!r}")
    return text.replace(old, new, 1)


def group_span(text, header):
    """Start and end of the brace group that opens with this header."""
    start = text.find(header)
    if start < 0:
        raise CaseError(f"no group {header!r}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise CaseError(f"group {header!r} is not closed")


def shift_values(text, delta):
    """Every number inside values(...) moved by delta."""
    def shift(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:.2f}", match.group(1))
        return f"values({numbers})"
    return re.sub(r"values\(([^()]*)\)", shift, text)


def edit_timing(text, pin, kind, delta, condition=None):
    """Shift the tables of the pin's timing groups of one kind; condition picks groups with (True) or
    without (False) an sdf_cond, None takes both."""
    start, end = group_span(text, f'pin("{pin}") {{')
    body = text[start:end]
    pieces = []
    position = 0
    changed = 0
    for match in re.finditer(r"timing\(\) \{", body):
        if match.start() < position:
            continue
        group_start, group_end = group_span(body[match.start():], "timing() {")
        group_start += match.start()
        group_end += match.start()
        group = body[group_start:group_end]
        chosen = f"timing_type : {kind};" in group and (condition is None or ("sdf_cond" in group) == condition)
        pieces.append(body[position:group_start])
        pieces.append(shift_values(group, delta) if chosen else group)
        changed += chosen
        position = group_end
    pieces.append(body[position:])
    if not changed:
        raise CaseError(f"no {kind} group on {pin}")
    return text[:start] + "".join(pieces) + text[end:]


def drop_timing(text, pin):
    start, end = group_span(text, f'pin("{pin}") {{')
    body = text[start:end]
    while "timing() {" in body:
        group_start, group_end = group_span(body, "timing() {")
        body = body[:group_start] + body[group_end:]
    return text[:start] + body + text[end:]


def move_lef_pin(text, pin, dx, dy):
    match = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        raise CaseError(f"no LEF pin {pin}")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
    body = re.sub(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", move, match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def drop_lef_pin(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        raise CaseError(f"no LEF pin {pin}")
    return text[:match.start()] + text[match.end():]


def drop_obstruction_layer(text, layer):
    obstruction = text.index("\n  OBS")
    head, tail = text[:obstruction], text[obstruction:]
    edited = re.sub(rf"^\s*LAYER {layer} ;\n(?:\s*RECT[^\n]*\n)*", "", tail, count=1, flags=re.M)
    if edited == tail:
        raise CaseError(f"no obstruction on {layer}")
    return head + edited


def def_pin_place(lines, pin, x=None, y=None, shift=0):
    """The DEF's lines with one pin placed elsewhere, or moved up by shift (database units)."""
    inside = False
    found = False
    for line in lines:
        if line.startswith(f"    - {pin} + NET "):
            inside = True
        if inside and re.search(r"\+ (PLACED|FIXED) \(", line):
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            new_x = x if x is not None else int(match.group(1))
            new_y = y if y is not None else int(match.group(2)) + shift
            line = line[:match.start()] + f"( {new_x} {new_y} )" + line[match.end():]
            inside = False
            found = True
        yield line
    if not found:
        raise CaseError(f"no DEF pin {pin}")


def def_move_connection(lines, instance, pin, net=None):
    """The DEF's lines with one instance pin taken off its net and put on another net, or on none."""
    token = f"( {instance} {pin} )"
    inside = False
    removed = added = False
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not removed and token in line:
            line = re.sub(re.escape(token) + " ?", "", line, count=1)
            removed = True
        if inside and net and not added and line.startswith(f"    - {net} ("):
            line = line.replace(f"    - {net} ", f"    - {net} {token} ", 1)
            added = True
        yield line
    if not removed or net and not added:
        raise CaseError(f"no {token} or no net {net} in the DEF")


def read_spare_map(path):
    """The rows of a spare-cell map, without its comments and header."""
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if len(rows) < 3 or rows[0][:4] != ["instance", "cell", "group", "x_um"]:
        raise CaseError(f"{path} is not a spare-cell map with two cells or more")
    return rows[1:]


def edit_spare_row(text, instance, edit):
    """The map with the row of one instance edited, or dropped where edit returns None."""
    lines = []
    found = False
    for line in text.splitlines(keepends=True):
        fields = line.rstrip("\n").split("\t")
        if not found and fields[0] == instance:
            found = True
            fields = edit(fields)
            if fields is None:
                continue
            line = "\t".join(fields) + "\n"
        lines.append(line)
    if not found:
        raise CaseError(f"no row of {instance} in the spare-cell map")
    return "".join(lines)


# a case folder: the good package by links, with the edited files written in

class Case:
    def __init__(self, name, tool, edited, expect, make):
        self.name = name
        self.tool = tool
        self.edited = edited
        self.expect = expect
        self.make = make


# the views are linked, never the reports and the manifest, which the checks write and which a link would
# carry back into the package
WRITTEN = re.compile(r"\.rpt$|^manifest\.tsv$")


def link_package(package, folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "steps"))
    for name in os.listdir(package):
        path = os.path.join(package, name)
        if os.path.isfile(path) and not WRITTEN.search(name):
            os.symlink(os.path.abspath(path), os.path.join(folder, name))


def write_edit(package, folder, name, edit):
    with open(os.path.join(package, name)) as handle:
        text = handle.read()
    edited = edit(text)
    if edited == text:
        raise CaseError(f"edit of {name} changed nothing")
    target = os.path.join(folder, name)
    if os.path.lexists(target):
        os.remove(target)
    with open(target, "w") as handle:
        handle.write(edited)


def write_def(source, target, edit):
    with open(source) as handle, open(target, "w") as out:
        for line in edit(handle):
            out.write(line)


def tiny_gds(path, top, box, cells):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    layer = layout.layer(1, 0)
    cell.shapes(layer).insert(kdb.DBox(*box))
    for name in cells:
        child = layout.create_cell(name)
        child.shapes(layer).insert(kdb.DBox(0, 0, 1, 1))
        cell.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(kdb.DVector(10, 10))))
    layout.write(path)


def cases(args):
    package = args.package
    lib = f"{TOP}_slow.lib"
    fast_lib = f"{TOP}_fast.lib"
    lef = f"{TOP}.lef"
    found = []

    def views(name, edited, expect, edit_name=None, edit=None, def_edit=None, doc_edit=None, gds=None):
        def make(folder):
            link_package(package, folder)
            options = {"def": args.def_file, "doc": args.doc, "reference": args.reference_def}
            if edit_name:
                write_edit(package, folder, edit_name, edit)
            if def_edit:
                options["def"] = os.path.join(folder, "edited.def")
                write_def(args.def_file, options["def"], def_edit)
            if doc_edit:
                options["doc"] = os.path.join(folder, "edited_doc.inc")
                with open(args.doc) as handle:
                    text = handle.read()
                with open(options["doc"], "w") as handle:
                    handle.write(doc_edit(text))
            if gds:
                os.remove(os.path.join(folder, f"{TOP}.gds"))
                tiny_gds(os.path.join(folder, f"{TOP}.gds"), *gds)
            return options
        found.append(Case(name, "check_views", edited, expect, make))

    views("lef pin missing", lef, ["ports LEF and DEF"], lef, lambda text: drop_lef_pin(text, "smp_valid"))
    views("lef direction", lef, ["ports LEF and DEF"], lef,
          lambda text: re.sub(r"(PIN wgt_ready\n\s*DIRECTION )INPUT", r"\1OUTPUT", text))
    views("lef pin moved", lef, ["pin shapes LEF and DEF"], lef, lambda text: move_lef_pin(text, "wgt_valid", 0, 0.048))
    views("lef size", lef, ["block size"], lef, lambda text: replace_once(text, "SIZE 225.72 BY", "SIZE 225 BY"))
    views("lef pin on M8", lef, ["signal pin layers"], lef,
          lambda text: re.sub(r"(PIN clk_reg\n(?:.*\n){3}\s*LAYER )M5", r"\1M8", text))
    views("lef obstruction without M3", lef, ["abstract layers"], lef, lambda text: drop_obstruction_layer(text, "M3"))
    views("lef supply use", lef, ["supply VSS"], lef, lambda text: replace_once(text, "USE GROUND", "USE SIGNAL"))
    views("netlist port missing", f"{TOP}.v", ["ports LEF and netlist"], f"{TOP}.v",
          lambda text: replace_once(text, " input smp_preamble;\n", ""))
    views("netlist fill cell", f"{TOP}.v", ["timing netlist cells"], f"{TOP}.v",
          lambda text: replace_once(text, "endmodule", " FILLER_ASAP7_75t_R extra_fill ();\nendmodule"))
    views("lvs netlist without VDD", f"{TOP}_lvs.v", ["supply VDD"], f"{TOP}_lvs.v",
          lambda text: replace_once(text, " inout VDD;\n", ""))
    views("liberty direction", lib, ["ports LEF and Liberty slow"], lib,
          lambda text: replace_once(text, 'pin("wgt_ready") {\n      direction : input;',
                                    'pin("wgt_ready") {\n      direction : output;'))
    views("liberty unbalanced", lib, ["read"], lib, lambda text: text.rstrip().rstrip("}"))
    views("liberty input setup", lib, ["budget samples slow setup"], lib,
          lambda text: edit_timing(text, "smp_data[78]", "setup_rising", 300))
    views("liberty input hold", fast_lib, ["budget samples fast hold"], fast_lib,
          lambda text: edit_timing(text, "smp_data[86]", "hold_rising", 300))
    views("liberty clock-to-output", lib, ["budget weights slow clock-to-output"], lib,
          lambda text: edit_timing(text, "wgt_last", "rising_edge", 300, condition=False))
    views("liberty output hold", fast_lib, ["budget weights fast output hold"], fast_lib,
          lambda text: edit_timing(text, "wgt_data[132]", "rising_edge", -300, condition=True))
    views("liberty arc missing", lib, ["budget samples slow arcs"], lib, lambda text: drop_timing(text, "smp_valid"))
    views("clock arrival late", f"{TOP}_slow_clocks.txt", ["budget samples slow setup"], f"{TOP}_slow_clocks.txt",
          lambda text: re.sub(r"^(clk_core \S+ \S+ )(\S+)",
                              lambda match: f"{match.group(1)}{float(match.group(2)) + 200:.2f}", text, flags=re.M))
    views("constraints at another period", f"{TOP}_func_slow.sdc", ["constraints period"], f"{TOP}_func_slow.sdc",
          lambda text: re.sub(r"^set core_period \S+$", f"set core_period {args.core_period_ps + 64:g}", text,
                              count=1, flags=re.M))
    views("def sample pin on the east edge", "final DEF", ["pin edge smp_*", "pin shapes LEF and DEF"],
          def_edit=lambda lines: def_pin_place(lines, "smp_data[0]", x=225720 - 42))
    views("def clock pin far from the corner", "final DEF", ["clk_core at the south-west corner"],
          def_edit=lambda lines: def_pin_place(lines, "clk_core", x=40012))
    if args.reference_def:
        def reference_case(folder):
            link_package(package, folder)
            edited = os.path.join(folder, "edited_reference.def")
            write_def(args.reference_def, edited, lambda lines: def_pin_place(lines, "wgt_data[7]", shift=48))
            return {"def": args.def_file, "doc": args.doc, "reference": edited}
        found.append(Case("earlier release with a pin moved", "check_views", "earlier release's DEF",
                          ["pin layer and position against the earlier release",
                           "abstract pins against the earlier release"], reference_case))
    views("pin order document edited", "doc/pin_order.inc", ["pin order document"],
          doc_edit=lambda text: replace_once(text, "x 3.180", "x 3.228"))
    views("gds top cell", f"{TOP}.gds", ["GDS top cell"], gds=("other", (0, 0, 225.72, 173.61), []))
    views("gds extent", f"{TOP}.gds", ["GDS extent"],
          gds=(TOP, (0, 0, 200, 173.61), ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"]))
    views("gds without macros", f"{TOP}.gds", ["GDS macros"], gds=(TOP, (0, 0, 225.72, 173.61), []))

    def pin_order_case(folder):
        link_package(package, folder)
        edited = os.path.join(folder, "edited.def")
        write_def(args.def_file, edited, lambda lines: def_pin_place(lines, "smp_data[1]", x=50000))
        return {"def": edited}
    found.append(Case("def pin inside the die", "pin_order", "final DEF", ["lies on no die edge"], pin_order_case))

    def report_case(edit):
        def make(folder):
            link_package(package, folder)
            report = base_report(args.report)
            edit(report)
            path = os.path.join(folder, "report.json")
            with open(path, "w") as handle:
                json.dump(report, handle)
            return {"report": path}
        return make

    found.append(Case("report without the update cycles", "cycles", "report.json", ["lacks bench_update_cycles"],
                      report_case(lambda report: report["figures"].pop("bench_update_cycles"))))
    found.append(Case("report with the workload run failed", "cycles", "report.json", ["no passing run/test=workload"],
                      report_case(lambda report: [item.update(status="fail") for item in report["checks"]["bench"]["items"]
                                                  if item["name"].split(",")[0] == "run/test=workload"])))

    def manifest_case(folder):
        link_package(package, folder)
        os.rmdir(os.path.join(folder, "steps"))
        shutil.copytree(os.path.join(package, "steps"), os.path.join(folder, "steps"),
                        ignore=shutil.ignore_patterns("bad_inputs", "*.log", "top_*.v"))
        os.remove(os.path.join(folder, "steps", f"{TOP}.lef.made"))
        return {}
    found.append(Case("manifest record missing", "manifest", f"steps/{TOP}.lef.made", ["is missing"], manifest_case))

    # the spare-cell map of a release with spare cells
    spare_map = f"{TOP}_spares.tsv"
    if os.path.exists(os.path.join(package, spare_map)):
        if not args.spare_pattern or args.spare_distance_um is None or not args.spare_lef:
            raise CaseError(f"the package has {spare_map}, but no --spare-pattern, --spare-distance-um and --spare-lef "
                            "were given")
        rows = read_spare_map(os.path.join(package, spare_map))

        def spares(name, edited, expect, map_edit=None, def_edit=None):
            def make(folder):
                link_package(package, folder)
                options = {"def": args.def_file, "map": os.path.join(folder, spare_map)}
                if map_edit:
                    write_edit(package, folder, spare_map, map_edit)
                if def_edit:
                    options["def"] = os.path.join(folder, "edited.def")
                    write_def(args.def_file, options["def"], def_edit)
                return options
            found.append(Case(name, "spares", edited, expect, make))

        first, last = rows[0][0], rows[-1][0]
        spares("spare map cell moved by a site", spare_map, ["SPARE CHECK FAIL", f"map: {first} is"],
               map_edit=lambda text: edit_spare_row(
                   text, first, lambda fields: fields[:3] + [f"{float(fields[3]) + 0.054:.3f}"] + fields[4:]))
        spares("spare map line removed", spare_map, ["SPARE CHECK FAIL", f"map: {last} of the layout is not in the map"],
               map_edit=lambda text: edit_spare_row(text, last, lambda fields: None))
        inverters = [row[0] for row in rows if row[1].startswith("INV")]
        gates = [row[0] for row in rows if row[1].startswith("NAND2")]
        if not inverters or not gates:
            raise CaseError(f"{spare_map} has no spare inverter or NAND2")
        spares("spare input on a signal net", "final DEF",
               ["SPARE CHECK FAIL", f"{inverters[0]}: input A on wgt_ready, not on a tie cell"],
               def_edit=lambda lines: def_move_connection(lines, inverters[0], "A", "wgt_ready"))
        spares("spare input left open", "final DEF", ["SPARE CHECK FAIL", f"{gates[0]}: input B not connected"],
               def_edit=lambda lines: def_move_connection(lines, gates[0], "B"))

    def top_case(edit_name, edit):
        def make(folder):
            link_package(package, folder)
            write_edit(package, folder, edit_name, edit)
            return {}
        return make

    found.append(Case("top: pin off its track", "top_read", lef, ["pins on tracks"],
                      top_case(lef, lambda text: move_lef_pin(text, "clk_reg", 0.024, 0))))
    found.append(Case("top: pin inside the edge", "top_read", lef, ["pins on the block edge"],
                      top_case(lef, lambda text: move_lef_pin(text, "wgt_valid", -0.972, 0))))
    found.append(Case("top: input setup over budget", "top_read", lib, ["samples setup"],
                      top_case(lib, lambda text: edit_timing(text, "smp_data[78]", "setup_rising", 300))))
    return found


def base_report(path):
    """The sign-off report given, or one of its shape with the recorded figures where there is none."""
    if path and os.path.exists(path):
        with open(path) as handle:
            return json.load(handle)
    return {"name": TOP, "verdict": "PARTIAL",
            "figures": {"bench_update_cycles": 16046.0, "bench_lanes": 6.0, "bench_output_cycles": 125.0},
            "checks": {"bench": {"items": [{"name": "run/test=workload", "status": "pass", "text": "BENCH PASS"}]}}}


def run(case, args, folder):
    options = case.make(folder)
    if case.tool == "check_views":
        command = [args.python, os.path.join(ROOT, "scripts", "check_views.py"), "--package", folder, "--top", TOP,
                   "--def", options["def"], "--doc", options["doc"]]
        if options.get("reference"):
            command += ["--reference-def", options["reference"]]
        command += ["--core-period-ps", f"{args.core_period_ps:g}"]
    elif case.tool == "pin_order":
        command = [sys.executable, os.path.join(ROOT, "scripts", "pin_order.py"), "--def", options["def"],
                   "--run", "a bad input", "--csv", os.path.join(folder, "pin_order.csv.new"),
                   "--rst", os.path.join(folder, "pin_order.rst.new")]
    elif case.tool == "cycles":
        command = [sys.executable, os.path.join(ROOT, "scripts", "handoff_manifest.py"), "cycles", "--report",
                   options["report"], "--recorded", os.path.join(ROOT, "runs", "signoff.csv"), "--name", TOP,
                   "--out", os.path.join(folder, "update_cycles.tsv.new")]
    elif case.tool == "spares":
        command = [sys.executable, os.path.join(ROOT, "scripts", "spare_map.py"), "check", "--def", options["def"],
                   "--pattern", args.spare_pattern, "--map", options["map"],
                   "--max-distance-um", f"{args.spare_distance_um:g}", "--lef", *args.spare_lef]
    elif case.tool == "manifest":
        names = sorted(name for name in os.listdir(folder) if name.endswith((".lib", ".lef", ".v", ".sdc")))
        command = [sys.executable, os.path.join(ROOT, "scripts", "handoff_manifest.py"), "manifest", "--package", folder,
                   "--top", TOP, "--layout", args.def_file, "--gds-log", os.devnull, "--files", *names]
    else:
        command = shlex.split(args.layout) + [os.path.join(ROOT, "flow", "top_read.tcl")]
    environment = dict(os.environ, CORNER="slow", HANDOFF_OUT=folder, TOP=TOP)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment, timeout=900)
    output = result.stdout + result.stderr
    if case.tool == "check_views":
        failures = re.findall(r"^FAIL  (.+?): (.*)$", result.stdout, re.M)
        missing = [name for name in case.expect if name not in [failure[0] for failure in failures]]
        shown = [f"{name}: {detail}" for name, detail in failures if name in case.expect] or \
            [f"{name}: {detail}" for name, detail in failures]
    elif case.tool == "top_read":
        report = os.path.join(folder, "top_read_slow.rpt")
        text = open(report).read() if os.path.exists(report) else ""
        failures = re.findall(r"^FAIL  (.+?): (.*)$", text, re.M)
        missing = [name for name in case.expect if name not in [failure[0] for failure in failures]]
        shown = [f"{name}: {detail}" for name, detail in failures] or output.strip().splitlines()[-1:]
    else:
        missing = [text for text in case.expect if text not in output]
        shown = [line for line in output.strip().splitlines() if any(text in line for text in case.expect)] or \
            output.strip().splitlines()[-1:]
    caught = result.returncode != 0 and not missing
    return caught, result.returncode, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="a hand-off package whose checks passed")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF it was made from")
    parser.add_argument("--doc", required=True, help="the pin order table of the integration notes")
    parser.add_argument("--report", default="", help="a sign-off report.json to edit")
    parser.add_argument("--layout", required=True, help="the layout tool's command, which runs flow/top_read.tcl")
    parser.add_argument("--python", default=sys.executable, help="a Python that has the klayout module")
    parser.add_argument("--reference-def", default="", help="the final DEF of the release whose pins are kept")
    parser.add_argument("--core-period-ps", type=float, default=833.0, help="the grade's core clock period")
    parser.add_argument("--spare-pattern", default="", help="the spare cells' instance names, for a package with a map")
    parser.add_argument("--spare-distance-um", type=float, help="the spare check's distance limit, with the pattern")
    parser.add_argument("--spare-lef", nargs="+", default=[], help="LEF files with the sizes of the spare cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        all_cases = cases(args)
    except (CaseError, OSError) as error:
        print(f"bad inputs: {error}", file=sys.stderr)
        return 1
    results = {}

    def attempt(index, case):
        folder = os.path.join(args.out, f"{index:02d}_" + re.sub(r"\W+", "_", case.name).strip("_"))
        try:
            caught, code, shown = run(case, args, folder)
        except (CaseError, OSError, subprocess.TimeoutExpired) as error:
            caught, code, shown = False, None, [f"case could not be made or run: {error}"]
        for name in ("edited.def", "edited_reference.def"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        return caught, code, shown

    # the layout tool runs one session at a time, after the scripts
    scripted = [(index, case) for index, case in enumerate(all_cases) if case.tool != "top_read"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(attempt, index, case): index for index, case in scripted}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    for index, case in enumerate(all_cases):
        if case.tool == "top_read":
            results[index] = attempt(index, case)

    lines = ["case\tinput edited\tcheck\texpected\tcaught\texit\tfailure seen"]
    for index, case in enumerate(all_cases):
        caught, code, shown = results[index]
        lines.append("\t".join([case.name, case.edited, case.tool, "; ".join(case.expect), "yes" if caught else "NO",
                                str(code), " | ".join(shown)[:400]]))
    with open(os.path.join(args.out, "bad_inputs.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for index, case in enumerate(all_cases):
        caught, code, shown = results[index]
        print(f"{'caught' if caught else 'MISSED'}  {case.name} ({case.tool}, exit {code}): {(shown or [''])[0][:200]}")
    passed = sum(1 for caught, _, _ in results.values() if caught)
    print(f"{passed} passed, {len(all_cases) - passed} failed")
    return 0 if passed == len(all_cases) else 1


if __name__ == "__main__":
    sys.exit(main())
