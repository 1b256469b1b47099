#!/usr/bin/env python3
"""Hold a hand-off package to the final layout, to the pin edges of the specification and to the port budgets."""

import argparse
import bisect
import collections
import os
import re
import sys

import pin_order

CORNERS = ("slow", "typical", "fast")
JUDGED_CORNERS = ("slow", "fast")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")
SHAPE_TOLERANCE_UM = 0.0005

# pins by interface: name patterns and the die edge that the specification gives them
PORT_EDGES = [
    (("smp_*",), ("west",)),
    (("wgt_*",), ("east",)),
    (("reg_*", "clk_reg", "rst_reg_n", "scan_*"), ("south",)),
    (("clk_core", "rst_core_n"), ("south", "west")),
]
# distance from the south-west corner along the edge (um)
CORNER_PINS = {"clk_core": 5.0, "rst_core_n": 10.0}

# port budgets (ps): the external delay of each port against its clock's period (None: the grade's core
# period); uncertainty as in the constraints; ports are timed at this slew and at the loads of the
# functional constraints
BUDGETS = [
    ("samples", ("smp_*",), "clk_core", None, 375.0, "input"),
    ("weight ready", ("wgt_ready",), "clk_core", None, 330.0, "input"),
    ("weights", ("wgt_valid", "wgt_data*", "wgt_last"), "clk_core", None, 330.0, "output"),
    ("register requests", ("reg_req", "reg_write", "reg_addr*", "reg_wdata*"), "clk_reg", 4000.0, 2000.0, "input"),
    ("register replies", ("reg_ack", "reg_rdata*"), "clk_reg", 4000.0, 2000.0, "output"),
]
SETUP_UNCERTAINTY_PS = 25.0
HOLD_UNCERTAINTY_PS = 8.0
PORT_SLEW_PS = 20.0
LOADS_FF = [(("reg_ack", "reg_rdata*"), 10.0), (("*",), 4.0)]


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}")


class ViewError(Exception):
    pass


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def sample(names, count=3):
    names = sorted(names)
    if not names:
        return ""
    return " (" + " ".join(names[:count]) + (" ..." if len(names) > count else "") + ")"


# LEF abstract

def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: {top} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstruction_layers": collections.Counter(layer for layer, _ in obstructions),
    }


def layer_rects(text):
    shapes = []
    layer = None
    pattern = r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;"
    for match in re.finditer(pattern, text):
        if match.group(1):
            layer = match.group(1)
        else:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


# Verilog netlists written from the layout

def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb == "":
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    masters = collections.Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    for keyword in ("input", "output", "inout", "wire", "assign", "module"):
        masters.pop(keyword, None)
    connected = {net.strip() for net in re.findall(r"\.\w+\s*\(([^()]*)\)", body)}
    connected |= {net.strip() for net in re.findall(r"^\s*assign\s+\S+\s*=\s*([^;]+);", body, re.M)}
    unread = {name for name, direction in ports.items() if direction == "input" and name not in connected}
    return ports, masters, unread


def def_masters(path):
    masters = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return masters
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    raise ViewError(f"{path}: no complete COMPONENTS section")


# Liberty

LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>[^()]*)\)\s*;"
    r"|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}]*?)\s*;)", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def split_args(text):
    """Arguments of a group or a complex attribute; a quoted argument keeps its commas."""
    return [quoted if quoted or not bare else bare.strip()
            for quoted, bare in re.findall(r'\s*(?:"([^"]*)"|([^,"]+))\s*(?:,|$)', text)]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ViewError(f"{path}: unparsed text near line {line}: {text[position:position + 60].strip()!r}")
            break
        position = match.end()
        if match.group("open"):
            group = Group(match.group("open"), split_args(match.group("args")))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
        elif match.group("complex"):
            stack[-1].attributes.setdefault(match.group("complex"), []).append(split_args(match.group("values")))
        else:
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, top, path):
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    pins = {pin.name(): pin for pin in cell.children("pin")}
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
    supplies = {pin.name(): pin.get("pg_type", "") for pin in cell.children("pg_pin")}
    return cell, pins, supplies


def table_value(library, table, point):
    """A table at a point {variable: value}, interpolated linearly in each index."""
    occurrences = table.attributes.get("values", [])
    if len(occurrences) != 1:
        raise ViewError(f"table {table.kind} has {len(occurrences)} values attributes")
    values = [[float(value) for value in row.split(",")] for row in occurrences[0]]
    if not values or not values[0]:
        raise ViewError(f"table {table.kind} has no values")
    if table.name() == "scalar":
        return values[0][0]
    if not hasattr(library, "templates"):
        library.templates = {template.name(): template for template in library.children("lu_table_template")}
    template = library.templates.get(table.name())
    if template is None:
        raise ViewError(f"table template {table.name()} is not defined")
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index or variable not in point:
            raise ViewError(f"table {table.kind} ({table.name()}): no index or no value for {variable}")
        axes.append(([float(value) for value in index[0][0].split(",")], point[variable]))
    if len(axes) == 1:
        flat = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0][0], flat, axes[0][1])
    rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
    return interpolate(axes[0][0], rows, axes[0][1])


def interpolate(index, values, point):
    if len(index) != len(values):
        raise ViewError(f"table of {len(values)} values on an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    fraction = (point - low) / (high - low)
    return values[position] + fraction * (values[position + 1] - values[position])


def arcs(pin, clock, kinds):
    return [timing for timing in pin.children("timing")
            if timing.get("related_pin") == clock and timing.get("timing_type") in kinds]


def constraint(library, pin, clock, kind, port_load):
    groups = arcs(pin, clock, (kind,))
    if not groups:
        return None
    point = {"related_pin_transition": PORT_SLEW_PS, "constrained_pin_transition": PORT_SLEW_PS,
             "input_net_transition": PORT_SLEW_PS, "total_output_net_capacitance": port_load}
    values = [table_value(library, table, point) for timing in groups for table in timing.groups
              if table.kind in ("rise_constraint", "fall_constraint")]
    return max(values) if values else None


def clock_to_output(library, pin, clock, load):
    """Latest and earliest clock-to-output; the model gives its early times in the groups with an sdf_cond."""
    groups = arcs(pin, clock, ("rising_edge",))
    if not groups:
        return None, None
    point = {"input_net_transition": PORT_SLEW_PS, "related_pin_transition": PORT_SLEW_PS,
             "total_output_net_capacitance": load}

    def delays(chosen):
        return [table_value(library, table, point) for timing in chosen for table in timing.groups
                if table.kind in ("cell_rise", "cell_fall")]

    early = [timing for timing in groups if timing.get("sdf_cond") is not None]
    late = [timing for timing in groups if timing.get("sdf_cond") is None]
    latest = delays(late or groups)
    earliest = delays(early or groups)
    return (max(latest) if latest else None), (min(earliest) if earliest else None)


def clock_tree_path(library, pin):
    """Earliest and latest clock insertion that the model gives its clock pin, at the port slew."""
    point = {"input_net_transition": PORT_SLEW_PS, "related_pin_transition": PORT_SLEW_PS}
    found = {}
    for timing in pin.children("timing"):
        kind = timing.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [table_value(library, table, point) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall")]
            if values:
                found[kind] = f"{(min if kind.startswith('min') else max)(values):.1f}"
    return found


def read_clocks(path):
    """Per clock: the tree's mean arrival and the reference register's early and late arrival (ps), and its name."""
    clocks = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["clock", "mean_arrival_ps", "early_ps", "late_ps", "reference_pin"]:
        raise ViewError(f"{path}: no header line")
    for words in lines[1:]:
        if len(words) != 5:
            raise ViewError(f"{path}: unparsed line {' '.join(words)}")
        clocks[words[0]] = {"mean": float(words[1]), "early": float(words[2]), "late": float(words[3]),
                            "reference": words[4]}
    return clocks


# checks

def check_port_sets(results, lef, def_pins, netlist_ports, lvs_ports, liberty):
    lef_signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()}
    def_signals = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] not in SUPPLIES.values()}
    views = [("DEF", def_signals), ("netlist", netlist_ports),
             ("LVS netlist", {name: direction for name, direction in lvs_ports.items() if name not in SUPPLIES})]
    views += [(f"Liberty {corner}", {name: pin.get("direction", "") for name, pin in pins.items()})
              for corner, (_, pins, _) in liberty.items()]
    for view, ports in views:
        missing = set(lef_signals) - set(ports)
        extra = set(ports) - set(lef_signals)
        turned = [name for name in set(lef_signals) & set(ports) if lef_signals[name] != ports[name]]
        results.report(not missing and not extra and not turned, f"ports LEF and {view}",
                       f"{len(lef_signals)} in the LEF, {len(ports)} in the {view}; missing {len(missing)}"
                       f"{sample(missing)}, extra {len(extra)}{sample(extra)}, other direction {len(turned)}"
                       f"{sample(turned)}")

    for name, use in SUPPLIES.items():
        in_lef = lef["pins"].get(name, {}).get("use")
        in_def = def_pins.get(name, {}).get("use")
        in_lvs = lvs_ports.get(name)
        in_liberty = {corner: supplies.get(name) for corner, (_, _, supplies) in liberty.items()}
        ok = (in_lef == use and in_def == use and in_lvs == "inout" and name not in netlist_ports
              and all(in_liberty.values()))
        results.report(ok, f"supply {name}", f"LEF {in_lef}, DEF {in_def}, LVS netlist {in_lvs}, timing netlist "
                       f"{'has it' if name in netlist_ports else 'without'}, Liberty pg_pin "
                       f"{', '.join(f'{corner} {kind}' for corner, kind in in_liberty.items())}")


def check_shapes(results, lef, die, def_pins):
    size = (die[2] - die[0], die[3] - die[1])
    same_size = all(abs(a - b) < SHAPE_TOLERANCE_UM for a, b in zip(lef["size"], size))
    results.report(same_size and lef["origin"] == (0.0, 0.0), "block size",
                   f"LEF {lef['size'][0]} x {lef['size'][1]} um at origin {lef['origin']}, "
                   f"DEF die {size[0]:.3f} x {size[1]:.3f} um")

    def shifted(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    moved = []
    compared = 0
    for name, pin in lef["pins"].items():
        if name not in def_pins:
            continue
        lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["shapes"])
        def_shapes = sorted((layer, tuple(round(value, 3) for value in shifted(box)))
                            for layer, box in def_pins[name]["shapes"])
        compared += 1
        same = len(lef_shapes) == len(def_shapes) and all(
            first[0] == second[0] and all(abs(a - b) < SHAPE_TOLERANCE_UM for a, b in zip(first[1], second[1]))
            for first, second in zip(lef_shapes, def_shapes))
        if not same:
            moved.append(name)
    results.report(compared and not moved, "pin shapes LEF and DEF",
                   f"{compared} pins compared by layer and rectangle, {len(moved)} differ{sample(moved)}")

    high = [name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()
            and any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"])]
    results.report(not high, "signal pin layers", f"{len(high)} signal pins off {SIGNAL_LAYERS[0]} to "
                   f"{SIGNAL_LAYERS[-1]}{sample(high)}")
    supply_layers = sorted({layer for name in SUPPLIES for layer, _ in lef["pins"].get(name, {}).get("shapes", [])})
    obstructed = lef["obstruction_layers"]
    open_layers = [layer for layer in SIGNAL_LAYERS if not obstructed.get(layer)]
    results.report(not open_layers and supply_layers and set(supply_layers) <= set(SUPPLY_LAYERS),
                   "abstract layers", f"obstructions on {', '.join(sorted(obstructed))}; "
                   f"{len(open_layers)} signal layers without one{sample(open_layers)}; supply pins on "
                   f"{', '.join(supply_layers) or 'no layer'}")
    straps = {layer: sum(1 for name in SUPPLIES for shape_layer, _ in lef["pins"].get(name, {}).get("shapes", [])
                         if shape_layer == layer) for layer in SUPPLY_LAYERS}
    results.note("supply mesh", f"the LEF gives VDD and VSS as pins on {', '.join(supply_layers)} "
                 f"({', '.join(f'{layer} {count} shapes' for layer, count in straps.items())}); M8 appears "
                 f"{'only in the obstructions' if not straps['M8'] else 'in the pins'}")


def check_edges(results, die, def_pins):
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in SUPPLIES.values()}
    ruled = set()
    for patterns, edges in PORT_EDGES:
        names = [name for name in signals if matches(name, patterns)]
        ruled.update(names)
        wrong = [name for name in names if not signals[name]["shapes"]
                 or pin_order.edge_of(signals[name]["shapes"][0][1], die) not in edges]
        results.report(names and not wrong, f"pin edge {'/'.join(patterns)}",
                       f"{len(names)} pins, {len(wrong)} off the {' or '.join(edges)} edge{sample(wrong)}")
    unruled = set(signals) - ruled
    results.report(not unruled, "pin edge rules", f"{len(unruled)} pins with no edge given{sample(unruled)}")
    for name, limit in CORNER_PINS.items():
        if name not in signals or not signals[name]["shapes"]:
            results.report(False, f"{name} at the south-west corner", "no placed pin")
            continue
        box = signals[name]["shapes"][0][1]
        edge = pin_order.edge_of(box, die)
        along = (box[0] + box[2]) / 2 - die[0] if edge == "south" else (box[1] + box[3]) / 2 - die[1]
        results.report(edge in ("south", "west") and along <= limit, f"{name} at the south-west corner",
                       f"on the {edge} edge, {along:.3f} um from the corner, at most {limit}")


def check_budgets(results, liberty, clocks, unread, core_period):
    """The budgets count from the reference register's clock arrival, as the constraints set them: data
    launched by the top at its late arrival and held from its early one, outputs captured at its early
    arrival for setup and its late one for hold."""
    for corner in CORNERS:
        library, pins, _ = liberty[corner]
        for clock in ("clk_core", "clk_reg"):
            tree = clock_tree_path(library, pins[clock]) if clock in pins else {}
            arrival = clocks[corner][clock]
            results.note(f"{clock} latency {corner}",
                         f"the model's clock tree path {tree.get('min_clock_tree_path', 'none')} to "
                         f"{tree.get('max_clock_tree_path', 'none')} ps; mean register arrival {arrival['mean']:.1f} "
                         f"ps, reference register {arrival['reference']} at {arrival['early']:.1f} early and "
                         f"{arrival['late']:.1f} late")
    for corner in JUDGED_CORNERS:
        library, pins, _ = liberty[corner]
        for name, patterns, clock, period, delay, kind in BUDGETS:
            period = core_period if period is None else period
            early, late = clocks[corner][clock]["early"], clocks[corner][clock]["late"]
            ports = sorted(port for port in pins if matches(port, patterns))
            if not ports:
                results.report(False, f"budget {name} {corner}", f"no port matches {patterns}")
                continue
            limit = period - delay - SETUP_UNCERTAINTY_PS
            if kind == "input":
                setups = {port: constraint(library, pins[port], clock, "setup_rising", 0.0) for port in ports}
                holds = {port: constraint(library, pins[port], clock, "hold_rising", 0.0) for port in ports}
                bare = [port for port in ports if setups[port] is None or holds[port] is None]
                wrong = [port for port in bare if port not in unread]
                results.report(not wrong, f"budget {name} {corner} arcs",
                               f"{len(ports)} ports, {len(bare)} without setup or hold to {clock}{sample(bare)}, "
                               f"{len(wrong)} of them read by the netlist{sample(wrong)}")
                ports = [port for port in ports if port not in bare]
                if wrong or not ports:
                    continue
                worst = max(ports, key=setups.get)
                margin = limit - setups[worst] - late
                results.report(margin >= 0, f"budget {name} {corner} setup",
                               f"{worst} needs {setups[worst]:.1f} ps before the {clock} pin; launched {delay:.0f} ps "
                               f"after the reference register's late arrival ({late:.1f} ps) it leaves {margin:.1f} ps of "
                               f"the {period:.0f} ps period after {SETUP_UNCERTAINTY_PS:.0f} ps of uncertainty (against "
                               f"the pin alone {period - delay - setups[worst]:.1f})")
                worst = max(ports, key=holds.get)
                margin = early - holds[worst] - HOLD_UNCERTAINTY_PS
                results.report(margin >= 0, f"budget {name} {corner} hold",
                               f"{worst} needs {holds[worst]:.1f} ps of hold after the {clock} pin; launched with no delay "
                               f"at the reference register's early arrival ({early:.1f} ps) it leaves {margin:.1f} ps "
                               f"after {HOLD_UNCERTAINTY_PS:.0f} ps of uncertainty")
            else:
                delays = {}
                for port in ports:
                    load = next(value for load_patterns, value in LOADS_FF if matches(port, load_patterns))
                    delays[port] = clock_to_output(library, pins[port], clock, load)
                bare = [port for port in ports if None in delays[port]]
                results.report(not bare, f"budget {name} {corner} arcs",
                               f"{len(ports)} ports, {len(bare)} without clock-to-output from {clock}{sample(bare)}")
                if bare:
                    continue
                worst = max(ports, key=lambda port: delays[port][0])
                latest = delays[worst][0]
                margin = limit - (latest - early)
                results.report(margin >= 0, f"budget {name} {corner} clock-to-output",
                               f"{worst} {latest:.1f} ps after the {clock} pin, {latest - early:.1f} after the reference "
                               f"register's early arrival ({early:.1f} ps); {period:.0f} - {delay:.0f} out - "
                               f"{SETUP_UNCERTAINTY_PS:.0f} leaves {limit:.1f}, margin {margin:.1f} ps (against the pin "
                               f"alone {period - delay - latest:.1f})")
                worst = min(ports, key=lambda port: delays[port][1])
                earliest = delays[worst][1]
                margin = earliest - late - HOLD_UNCERTAINTY_PS
                results.report(margin >= 0, f"budget {name} {corner} output hold",
                               f"{worst} changes {earliest:.1f} ps after the {clock} pin, {earliest - late:.1f} after the "
                               f"reference register's late arrival ({late:.1f} ps); margin {margin:.1f} ps over "
                               f"{HOLD_UNCERTAINTY_PS:.0f} ps of uncertainty and no external hold")


def check_netlists(results, masters, timing_masters, lvs_masters):
    physical = {master: count for master, count in masters.items() if PHYSICAL.match(master)}
    logic = {master: count for master, count in masters.items() if not PHYSICAL.match(master)}
    in_timing = {master: count for master, count in timing_masters.items() if PHYSICAL.match(master)}
    results.report(dict(timing_masters) == logic, "timing netlist cells",
                   f"{sum(timing_masters.values())} instances against {sum(logic.values())} logic components of the "
                   f"DEF; fill and tap instances {sum(in_timing.values())}")
    taps = sum(count for master, count in lvs_masters.items() if master.startswith("TAPCELL"))
    fills = sum(count for master, count in lvs_masters.items() if master.startswith("FILLER"))
    results.report(dict(lvs_masters) == dict(masters) and taps and fills, "LVS netlist cells",
                   f"{sum(lvs_masters.values())} instances against {sum(masters.values())} components of the DEF, "
                   f"{taps} tap and {fills} fill cells ({sum(physical.values())} in the DEF)")


def check_gds(results, path, top, die, srams):
    try:
        import klayout.db as kdb
    except ImportError as error:
        results.report(False, "GDS", f"cannot read it: {error}")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        results.report(False, "GDS", f"cannot read it: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    results.report(tops == [top], "GDS top cell", f"{', '.join(tops)}")
    if tops != [top]:
        return
    box = layout.top_cell().dbbox()
    corners = (box.left, box.bottom, box.right, box.top)
    same = all(abs(a - b) < SHAPE_TOLERANCE_UM for a, b in zip(corners, die))
    results.report(same, "GDS extent", f"bounding box {', '.join(f'{value:.3f}' for value in corners)} um, DEF die "
                   f"{', '.join(f'{value:.3f}' for value in die)}")
    present = sorted(name for name in srams if layout.cell(name) is not None)
    results.report(present == sorted(srams), "GDS macros", f"{', '.join(present) or 'none'} present as abstracts "
                   f"of {', '.join(sorted(srams))}")


def check_doc(results, doc, table):
    def rows(path):
        with open(path) as handle:
            return [line.rstrip() for line in handle if line.strip() and not line.startswith("..")]
    documented, generated = rows(doc), rows(table)
    changed = [line for line in generated if line not in documented] + [line for line in documented
                                                                          if line not in generated]
    results.report(documented == generated, "pin order document", f"{len(generated)} table lines, {len(changed)} "
                   f"differ from {doc}{sample(changed, 2)}")


def check_reference_pins(results, die, def_pins, lef, reference):
    """Every pin of the layout and of the abstract against the same pin of an earlier release's layout."""
    reference_die, reference_pins = reference

    def placed(pins, origin):
        return {name: sorted((layer, tuple(round(value - origin[index % 2], 3) for index, value in enumerate(box)))
                             for layer, box in pin["shapes"]) for name, pin in pins.items()}

    layout = placed(def_pins, die[:2])
    earlier = placed(reference_pins, reference_die[:2])
    abstract = {name: sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["shapes"])
                for name, pin in lef["pins"].items() if name in reference_pins}
    results.report(die == reference_die, "outline against the earlier release",
                   f"die {die} against {reference_die}")
    missing = sorted(set(earlier) ^ set(layout))
    results.report(not missing, "pin set against the earlier release",
                   f"{len(layout)} pins against {len(earlier)}, {len(missing)} only in one{sample(missing)}")

    def differing(shapes):
        return [name for name in earlier if name in shapes and (len(shapes[name]) != len(earlier[name]) or any(
            first[0] != second[0] or any(abs(a - b) >= SHAPE_TOLERANCE_UM for a, b in zip(first[1], second[1]))
            for first, second in zip(shapes[name], earlier[name])))]

    moved = differing(layout)
    results.report(layout and not moved, "pin layer and position against the earlier release",
                   f"{len(layout)} DEF pins compared by layer and rectangle, {len(moved)} differ{sample(moved)}")
    moved_abstract = differing(abstract)
    results.report(abstract and not moved_abstract, "abstract pins against the earlier release",
                   f"{len(abstract)} LEF pins compared by layer and rectangle, {len(moved_abstract)} "
                   f"differ{sample(moved_abstract)}")
    turned = [name for name in earlier if name in def_pins and reference_pins[name]["shapes"] and def_pins[name]["shapes"]
              and pin_order.edge_of(def_pins[name]["shapes"][0][1], die)
              != pin_order.edge_of(reference_pins[name]["shapes"][0][1], reference_die)]
    results.report(not turned, "pin edges against the earlier release",
                   f"{len(earlier)} pins, {len(turned)} on another edge{sample(turned)}")


def check_periods(results, package, top, core_period):
    """the constraints of the package give the grade's core period, each as its own value"""
    names = sorted(name for name in os.listdir(package)
                   if name.startswith(f"{top}_") and name.endswith(".sdc"))
    wrong = []
    for name in names:
        with open(os.path.join(package, name)) as handle:
            values = re.findall(r"^set core_period (\S+)$", handle.read(), re.M)
        if len(values) != 1 or values[0] != f"{core_period:g}":
            wrong.append(f"{name} ({', '.join(values) or 'none'})")
    results.report(bool(names) and not wrong, "constraints period",
                   f"{len(names)} constraint files, core period {core_period:g} ps expected"
                   + (f"; other in {', '.join(wrong)}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True, help="the pin order table of the integration notes")
    parser.add_argument("--reference-def", help="the final DEF of an earlier release, whose pins must be kept")
    parser.add_argument("--core-period-ps", type=float, default=833.0, help="the grade's core clock period")
    args = parser.parse_args()
    results = Results()

    def path(name):
        return os.path.join(args.package, name)

    try:
        _, die, def_pins = pin_order.read_def(args.def_file)
        masters = def_masters(args.def_file)
        lef = read_lef(path(f"{args.top}.lef"), args.top)
        reference = pin_order.read_def(args.reference_def)[1:] if args.reference_def else None
        netlist_ports, timing_masters, unread = read_netlist(path(f"{args.top}.v"), args.top)
        lvs_ports, lvs_masters, _ = read_netlist(path(f"{args.top}_lvs.v"), args.top)
        liberty = {}
        clocks = {}
        for corner in CORNERS:
            library = read_liberty(path(f"{args.top}_{corner}.lib"))
            liberty[corner] = (library, *liberty_cell(library, args.top, path(f"{args.top}_{corner}.lib"))[1:])
            clocks[corner] = read_clocks(path(f"{args.top}_{corner}_clocks.txt"))
    except (OSError, ViewError, pin_order.DefError) as error:
        results.report(False, "read", str(error))
        print(f"FAILED: {results.failed} checks missed")
        return 1

    check_port_sets(results, lef, def_pins, netlist_ports, lvs_ports, liberty)
    check_shapes(results, lef, die, def_pins)
    check_edges(results, die, def_pins)
    if reference:
        check_reference_pins(results, die, def_pins, lef, reference)
    try:
        check_budgets(results, liberty, clocks, unread, args.core_period_ps)
    except (KeyError, ViewError) as error:
        results.report(False, "budgets", f"cannot be judged: {error!r}")
    check_periods(results, args.package, args.top, args.core_period_ps)
    check_netlists(results, masters, timing_masters, lvs_masters)
    srams = {master for master in masters if master.startswith("fakeram")}
    check_gds(results, path(f"{args.top}.gds"), args.top, die, srams)
    try:
        check_doc(results, args.doc, path("pin_order.rst"))
    except OSError as error:
        results.report(False, "pin order document", str(error))

    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} checks missed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
