#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys

EDGE_TOLERANCE = 0.1
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
DIE = (225.72, 173.61)
SCAN_CHAINS = 16
CORE_CHAINS = 15
TOP_SIGNAL_LAYER = "M7"
CORE_CLOCK = "clk_core"
REGISTER_CLOCK = "clk_reg"

# macro groups: master, instance pattern, count
GROUPS = {
    "pilot": ("fakeram7_256x32", "u_pilot", 8),
    "cov": ("fakeram7_128x64", "u_cov", 8),
    "taps": ("fakeram7_128x64", "u_taps", 1),
    "sub": ("fakeram_256x64", "u_sub", 1),
}

# ports by interface: patterns, edge
PORT_SIDES = [
    (("smp_*",), "W"),
    (("wgt_*",), "E"),
    (("reg_*", "clk_reg", "rst_reg_n", "scan_*"), "S"),
]

PASSTHROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def read_settings(path, seen=()):
    """the settings of a file in order, with those of the files it sources (paths from the project's top)
    read where the source line stands"""
    if path in seen:
        raise SystemExit(f"error: {path} sources itself")
    settings = {}
    with open(path) as handle:
        for line in handle:
            source = re.match(r"\s*source\s+(\S+)\s*$", line)
            if source:
                settings.update(read_settings(source.group(1), seen + (path,)))
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef(paths):
    layers = []
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else ""
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = rects
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins": pins, "directions": directions,
            }
    return layers, masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = [tuple(float(value) / units for value in match.groups()) for match in
            re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
        body = match.group(3)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not layer or not placed:
            pins[match.group(1)] = None
            continue
        x0, y0, x1, y1 = (float(value) for value in layer.groups()[1:])
        px, py = float(placed.group(2)), float(placed.group(3))
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1),
            "box": ((px + min(x0, x1)) / units, (py + min(y0, y1)) / units,
                    (px + max(x0, x1)) / units, (py + max(y0, y1)) / units),
        }

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        nets[match.group(1)] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]),
            "layers": routed,
        }

    special = {}
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            use = re.search(r"\+\s+USE\s+(\S+)", match.group(2))
            special[match.group(1)] = {
                "use": use.group(1) if use else "",
                "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2))),
            }
    return die, rows, components, pins, nets, special


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """The edge that a macro's signal pins face once placed."""
    xs = [(rect[0] + rect[2]) / 2 for rects in master["pins"].values() for rect in rects]
    ys = [(rect[1] + rect[3]) / 2 for rects in master["pins"].values() for rect in rects]
    if not xs:
        return None
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"W": mean_x, "E": master["width"] - mean_x, "S": mean_y, "N": master["height"] - mean_y}
    side = min(gaps, key=gaps.get)
    turns = {
        "N": {}, "FN": {"W": "E", "E": "W"}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
        "FS": {"N": "S", "S": "N"},
        "W": {"W": "S", "S": "E", "E": "N", "N": "W"}, "E": {"W": "N", "N": "E", "E": "S", "S": "W"},
        "FW": {"W": "N", "N": "W", "E": "S", "S": "E"}, "FE": {"W": "S", "S": "W", "E": "N", "N": "E"},
    }
    return turns[orient].get(side, side)


MIRROR_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append",
                        help="settings files, later ones over earlier ones (default flow/settings.tcl)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    results = Results()

    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{master}.lef") for master, _, _ in GROUPS.values()]
    layers, masters = read_lef(sorted(set(lefs)))
    die, rows, components, pins, nets, special = read_def(args.def_file)

    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    results.report(not unknown, "masters", f"{len(unknown)} without a LEF view {unknown[:3]}")
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    results.report(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    if unknown or unplaced:
        return 1

    # outline and utilization, counted as the floorplan counts them
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    row_box = (min(row[0] for row in rows), min(row[1] for row in rows))
    results.report(abs(row_box[0] - core[0]) < 1e-3 and abs(row_box[1] - core[1]) < 1e-3, "core",
                   f"rows start at {row_box}, the core at {core[:2]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if NOT_COUNTED.match(component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    frozen = (settings["die_width"], settings["die_height"])
    size = (die[2] - die[0], die[3] - die[1])
    results.report(frozen == DIE, "outline setting", f"die {frozen[0]} x {frozen[1]} um against {DIE[0]} x {DIE[1]}")
    results.report(all(abs(value - target) < 1e-3 for value, target in zip(size, DIE)), "outline",
                   f"die {size[0]:.3f} x {size[1]:.3f} um against {DIE[0]} x {DIE[1]}")
    target = settings.get("utilization_target", UTILIZATION)
    results.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{100 * utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                   f"core {core_area:.0f} um2), target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    results.report(abs(die_aspect - ASPECT) <= ASPECT_TOLERANCE and abs(core_aspect - ASPECT) <= ASPECT_TOLERANCE,
                   "aspect ratio", f"die {die_aspect:.3f}, core {core_aspect:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")

    # macros by group
    halo = settings["macro_halo"]
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    groups = {}
    for group, (master_name, pattern, count) in GROUPS.items():
        found = sorted((name for name, component in macros.items()
                        if component["master"] == master_name and pattern in name),
                       key=lambda name: macros[name]["x"])
        groups[group] = found
        results.report(len(found) == count, f"macros {group}", f"{len(found)} of {count}")
    for name, component in macros.items():
        box = placed_box(component, masters[component["master"]])
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        results.report(component["status"] in ("FIXED", "FIRM") and inside, f"macro {name}",
                       f"{component['status']}, inside the core {inside}")

    def macro_box(name):
        return placed_box(macros[name], masters[macros[name]["master"]])

    def macro_side(name):
        return pin_side(masters[macros[name]["master"]], macros[name]["orient"])

    def check_pairs(group, edge, channel):
        names = groups[group]
        for west, east in zip(names[0::2], names[1::2]):
            west_box, east_box = macro_box(west), macro_box(east)
            ok = (macro_side(west) == "E" and macro_side(east) == "W"
                  and MIRROR_Y.get(macros[west]["orient"]) == macros[east]["orient"])
            results.report(ok, f"mirrored pair {group}",
                           f"{west} {macros[west]['orient']} pins {macro_side(west)}, "
                           f"{east} {macros[east]['orient']} pins {macro_side(east)}")
            gap = east_box[0] - west_box[2]
            results.report(gap >= channel - 1e-3, f"channel {group}",
                           f"{gap:.2f} um between {west} and {east}, at least {channel}")
            for name, box in ((west, west_box), (east, east_box)):
                upright = box[3] - box[1] > box[2] - box[0]
                flush = core[1] <= box[1] < core[1] + EDGE_TOLERANCE if edge == "S" else \
                    core[3] - EDGE_TOLERANCE < box[3] <= core[3]
                opening = "north" if edge == "S" else "south"
                results.report(upright and flush, f"channel opens {opening} {group}",
                               f"{name} long edge upright {upright}, on the {edge} core edge {flush}")

    check_pairs("pilot", "S", settings["pilot_channel"])
    check_pairs("cov", "N", settings["cov_channel"])
    pilots_left = min(macro_box(name)[0] for name in groups["pilot"])
    results.report(pilots_left - core[0] >= settings["clock_trunk_space"] - 1e-3, "clock trunk space",
                   f"pilot row starts {pilots_left - core[0]:.2f} um from the south-west corner")
    for group in ("taps", "sub"):
        for name in groups[group]:
            box = macro_box(name)
            results.report(macro_side(name) == "W" and core[2] - EDGE_TOLERANCE < box[2] <= core[2], f"east stack {name}",
                           f"{macros[name]['orient']}, pins face {macro_side(name)}, east edge {box[2]:.2f}")

    # keep-outs: no cell inside a macro's halo
    cells = [(name, placed_box(component, masters[component["master"]]))
             for name, component in components.items() if name not in macros]
    for name in macros:
        box = macro_box(name)
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell, cell_box in cells if overlaps(zone, cell_box)]
        results.report(not intruders, f"halo {name}", f"{len(intruders)} cells within {halo} um {intruders[:3]}")
    for first in macros:
        for second in macros:
            if first < second and overlaps(macro_box(first), macro_box(second)):
                results.report(False, "macro overlap", f"{first} and {second}")

    # pins by interface
    def edge_of(box):
        touching = {"W": abs(box[0] - die[0]), "E": abs(box[2] - die[2]),
                    "S": abs(box[1] - die[1]), "N": abs(box[3] - die[3])}
        side = min(touching, key=touching.get)
        return side if touching[side] < 0.05 else None

    missing = [name for name, pin in pins.items() if pin is None]
    results.report(not missing, "pins placed", f"{len(missing)} without a place {missing[:3]}")
    pilot_top = max(macro_box(name)[3] for name in groups["pilot"])
    width = die[2] - die[0]
    for patterns, side in PORT_SIDES:
        names = [name for name, pin in pins.items() if pin and any(re.fullmatch(pattern.replace("*", ".*"), name)
                                                                for pattern in patterns)]
        wrong = [name for name in names if edge_of(pins[name]["box"]) != side]
        results.report(names and not wrong, f"pin side {'/'.join(patterns)}",
                       f"{len(names)} pins, {len(wrong)} off the {side} edge {wrong[:3]}")
        if side == "S":
            west = [name for name in names if pins[name]["box"][0] < die[0] + width / 2]
            results.report(not west, f"pin half {'/'.join(patterns)}", f"{len(west)} in the west half {west[:3]}")
        if side == "W":
            window = (pilot_top, pilot_top + halo + settings["sample_pin_span"])
            outside = [name for name in names
                       if not window[0] <= (pins[name]["box"][1] + pins[name]["box"][3]) / 2 <= window[1]]
            results.report(not outside, "sample pins north of the pilot row",
                           f"{len(outside)} outside y {window[0]:.1f} to {window[1]:.1f} {outside[:3]}")
    for name, limit in ((CORE_CLOCK, settings["clock_pin_corner_limit"]),
                        ("rst_core_n", settings["core_reset_pin_corner_limit"])):
        box = pins.get(name)["box"]
        distance = ((box[0] - die[0]) ** 2 + (box[1] - die[1]) ** 2) ** 0.5
        results.report(distance <= limit, f"{name} at the south-west corner", f"{distance:.2f} um, at most {limit}")

    # routing layers: signals on M1 to M7 only, M8 and M9 for supplies
    low, high = settings["signal_layers"].split("-")
    top = layers.index(TOP_SIGNAL_LAYER)
    results.report(layers.index(low) >= layers.index("M1") and high == TOP_SIGNAL_LAYER
                   and settings["top_signal_layer"] == TOP_SIGNAL_LAYER, "routing layer setting",
                   f"signals on {low} to {high}, top {settings['top_signal_layer']}")
    high_pins = [name for name, pin in pins.items()
                 if pin and pin["use"] not in ("POWER", "GROUND") and layers.index(pin["layer"]) > top]
    results.report(not high_pins, "pin layers", f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER} {high_pins[:3]}")
    high_nets = [name for name, net in nets.items() if any(layers.index(layer) > top for layer in net["layers"]
                                                           if layer in layers)]
    results.report(not high_nets, "signal wires", f"{len(high_nets)} nets above {TOP_SIGNAL_LAYER} {high_nets[:3]}")
    above = [name for name, net in special.items()
             if net["use"] not in ("POWER", "GROUND") and any(layer in layers and layers.index(layer) > top
                                                             for layer in net["layers"])]
    results.report(not above, "supply layers", f"{len(above)} special nets other than supplies above "
                   f"{TOP_SIGNAL_LAYER} {above[:3]}")

    # scan chains
    pin_nets = {}
    net_pins = collections.defaultdict(list)
    for net, info in nets.items():
        for instance, pin in info["pins"]:
            pin_nets[(instance, pin)] = net
            net_pins[net].append((instance, pin))

    def driver(net):
        for instance, pin in net_pins[net]:
            if instance == "PIN":
                if pins.get(pin) and pins[pin]["direction"] == "INPUT":
                    return instance, pin
            elif masters[components[instance]["master"]]["directions"].get(pin) == "OUTPUT":
                return instance, pin
        return None

    def upstream(instance, pin):
        """The port or the flop output behind a pin, through buffers and inverters, with the inversions."""
        inversions = 0
        while True:
            net = pin_nets.get((instance, pin))
            source = driver(net) if net else None
            if source is None:
                return None, inversions
            if source[0] == "PIN":
                return source, inversions
            master = components[source[0]]["master"]
            if PASSTHROUGH.match(master):
                inversions += master.startswith(("INV", "CKINV"))
                instance, pin = source[0], "A"
            elif master.startswith("ICG") and source[1] == "GCLK":
                instance, pin = source[0], "CLK"
            else:
                return source, inversions

    def clock_of(instance):
        source, _ = upstream(instance, "CLK")
        return source[1] if source and source[0] == "PIN" else None

    flops = {name for name, component in components.items() if component["master"].startswith(("SDF", "DFF"))}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDFH"))
    results.report(not plain, "scan flops", f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    enables = [name for name, component in components.items() if component["master"].startswith(("SDFH", "ICG"))]
    off = []
    for name in enables:
        source, inversions = upstream(name, "SE")
        if source != ("PIN", settings["scan_enable_port"]) or inversions % 2:
            off.append(name)
    results.report(not off, "scan enable", f"{len(enables)} SE pins, {len(off)} not on "
                   f"{settings['scan_enable_port']} {off[:3]}")

    asynchronous = settings["asynchronous_inputs"].split()

    def inputs_of(instance):
        directions = masters[components[instance]["master"]]["directions"]
        return [pin for pin, direction in directions.items() if direction == "INPUT"]

    def takes_crossing(name, domain):
        """The flop's data cone, a few gates deep, starts at a flop of the other clock or an asynchronous input."""
        pending = [((name, "D"), 0)]
        while pending:
            (instance, pin), depth = pending.pop()
            net = pin_nets.get((instance, pin))
            source = driver(net) if net else None
            if source is None:
                continue
            if source[0] == "PIN":
                if source[1] in asynchronous:
                    return True
                continue
            master = components[source[0]]["master"]
            if master.startswith("SDF"):
                if clock_of(source[0]) != domain:
                    return True
                continue
            if masters[master]["class"].startswith("BLOCK") or depth >= 4:
                continue
            pending += [((source[0], input_pin), depth + 1) for input_pin in inputs_of(source[0])]
        return False

    def follow(net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in net_pins[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and PASSTHROUGH.match(components[instance]["master"]):
                    output = pin_nets.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    chained = set()
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        port_net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        steps = follow(port_net) if port_net else []
        members, end, problem = [], None, None
        while True:
            if len(steps) != 1:
                problem = f"{len(steps)} scan loads after {members[-1] if members else 'scan_in'}"
                break
            instance, pin = steps[0]
            if instance == "PIN":
                end = pin
                break
            if instance in chained or instance in members:
                problem = f"{instance} reached twice"
                break
            members.append(instance)
            output = pin_nets.get((instance, "QN"))
            steps = follow(output) if output else []
        chained.update(members)
        lengths.append(len(members))
        domain = CORE_CLOCK if chain < CORE_CHAINS else REGISTER_CLOCK
        results.report(problem is None and end == f"scan_out[{chain}]", f"chain {chain} path",
                       f"{len(members)} flops, ends at {end} {problem or ''}".rstrip())
        foreign = [name for name in members if clock_of(name) != domain]
        results.report(members and not foreign, f"chain {chain} clock", f"{len(foreign)} flops not on {domain} "
                       f"{foreign[:3]}")
        if members:
            crossing = takes_crossing(members[-1], domain) or "sync" in members[-1].lower()
            results.report(not crossing, f"chain {chain} end",
                           f"{members[-1]} {'may be' if crossing else 'is not'} a synchronizer's first stage")
    core_lengths = lengths[:CORE_CHAINS]
    results.report(len(lengths) == SCAN_CHAINS and settings["scan_chains"] == SCAN_CHAINS
                   and settings["core_chains"] == CORE_CHAINS, "chain count",
                   f"{len(lengths)} chains, settings {settings['scan_chains']:.0f} and {settings['core_chains']:.0f}")
    results.report(max(core_lengths) - min(core_lengths) <= 1, "chain balance",
                   f"clk_core chains hold {min(core_lengths)} to {max(core_lengths)} flops")
    loose = sorted(flops - chained)
    results.report(not loose, "chain coverage", f"{len(chained)} of {len(flops)} flops chained {loose[:3]}")
    core_flops = {name for name in flops if clock_of(name) == CORE_CLOCK}
    register_flops = {name for name in flops if clock_of(name) == REGISTER_CLOCK}
    results.report(len(register_flops) == lengths[CORE_CHAINS] and len(core_flops) == sum(core_lengths),
                   "chains by clock", f"{len(core_flops)} clk_core and {len(register_flops)} clk_reg flops")

    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} checks missed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
