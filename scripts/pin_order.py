#!/usr/bin/env python3
"""Pin order of a block from its DEF: every port bit as CSV, and one row per port as an RST table."""

import argparse
import csv
import hashlib
import re
import sys

# walk along the die edge, counter-clockwise from the south-west corner
EDGES = ("south", "east", "north", "west")
EDGE_TOLERANCE_UM = 0.05
SUPPLY_USES = ("POWER", "GROUND")

# a point of a pin shape in the pin's own frame, turned as the DEF orientation says
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no complete {name} section")
    return text[start.end():end.start()]


def read_def(path):
    """Die box and pins (name: direction, use, layer, box) of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise DefError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    body = section(text, "PINS", path)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", body, re.M | re.S):
        name, rest = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        shapes = []
        # a pin has one or more ports, each with its shapes and one placement
        for port in re.split(r"\+\s+PORT\b", rest)[1:] or [rest]:
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not placed or not layers:
                continue
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient not in ORIENTATIONS:
                raise DefError(f"{path}: pin {name} has orientation {orient}")
            turn = ORIENTATIONS[orient]
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [px + x for x, _ in points]
                ys = [py + y for _, y in points]
                shapes.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise DefError(f"{path}: no pins")
    return design.group(1), die, pins


def edge_of(box, die):
    """The die edge that a shape touches, or None."""
    gaps = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
            "south": abs(box[1] - die[1]), "north": abs(box[3] - die[3])}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE_UM else None


def walk_position(edge, x, y, die):
    """Distance from the south-west corner, counter-clockwise along the die edge."""
    width, height = die[2] - die[0], die[3] - die[1]
    if edge == "south":
        return x - die[0]
    if edge == "east":
        return width + y - die[1]
    if edge == "north":
        return width + height + die[2] - x
    return 2 * width + height + die[3] - y


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(die, pins):
    """One row per signal port bit, in walk order; a pin without a shape on the die edge is an error."""
    rows = []
    widths = {}
    for name in pins:
        base, bit = split_bit(name)
        if bit is not None:
            widths[base] = widths.get(base, 0) + 1
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"pin {name} has {len(pin['shapes'])} placed shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise DefError(f"pin {name} at {box} lies on no die edge")
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        base, bit = split_bit(name)
        rows.append({
            "port": name, "bus": base if bit is not None else "", "bit": "" if bit is None else bit,
            "width": widths.get(base, 1) if bit is not None else 1,
            "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
            "x_um": round(x, 3), "y_um": round(y, 3), "walk_um": walk_position(edge, x, y, die),
        })
    rows.sort(key=lambda row: row["walk_um"])
    for index, row in enumerate(rows):
        row["order"] = index
    return rows


def port_groups(rows):
    """One entry per port (a bus or a scalar), in the walk order of its first bit."""
    groups = {}
    for row in rows:
        groups.setdefault(row["bus"] or row["port"], []).append(row)
    entries = []
    for name, bits in groups.items():
        edges = sorted({row["edge"] for row in bits}, key=EDGES.index)
        layers = sorted({row["layer"] for row in bits})
        along = [row["x_um"] if row["edge"] in ("south", "north") else row["y_um"] for row in bits]
        if bits[0]["bus"]:
            numbers = [row["bit"] for row in bits]
            width = bits[0]["width"]
            if numbers == sorted(numbers):
                order = "LSB first"
            elif numbers == sorted(numbers, reverse=True):
                order = "MSB first"
            else:
                order = "mixed"
            consecutive = bits[-1]["order"] - bits[0]["order"] + 1 == len(bits)
            if not consecutive:
                order += ", interleaved"
        else:
            width, order = 1, ""
        entries.append({
            "port": name, "direction": bits[0]["direction"], "width": width,
            "edge": "/".join(edges), "layer": "/".join(layers),
            "span": (min(along), max(along)), "order": order, "walk": bits[0]["walk_um"],
        })
    entries.sort(key=lambda entry: entry["walk"])
    return entries


def write_csv(path, rows):
    fields = ["order", "port", "bus", "bit", "width", "direction", "edge", "layer", "x_um", "y_um"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, entries, source, run, digest):
    def span(entry):
        axis = "x" if entry["edge"] in ("south", "north") else "y"
        low, high = entry["span"]
        return f"{axis} {low:.3f}" if low == high else f"{axis} {low:.3f} to {high:.3f}"

    header = ["Port", "Dir", "Width", "Edge", "Layer", "Place along the edge (um)", "Bit order"]
    body = [[f"``{entry['port']}``", entry["direction"], str(entry["width"]), entry["edge"], entry["layer"],
             span(entry), entry["order"]] for entry in entries]
    lines = [f".. Generated by scripts/pin_order.py from the final DEF of {run} ({source}, sha256 {digest[:16]}).",
             ".. Rows run counter-clockwise from the south-west corner. Edit the layout, not this file.", ""]
    lines += rst_table(header, body)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="the run whose final DEF this is, for the table's header")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        _, die, pins = read_def(args.def_file)
        rows = pin_rows(die, pins)
    except (OSError, DefError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    write_csv(args.csv, rows)
    entries = port_groups(rows)
    write_rst(args.rst, entries, args.def_file.rsplit("/", 1)[-1], args.run, digest)
    print(f"pin order: {len(rows)} port bits in {len(entries)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
