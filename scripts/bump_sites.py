#!/usr/bin/env python3
"""Supply bump sites on M9, from the die size and the bump settings, as sign-off's [power] sources.

A bump feeds its rail at points on each M9 strap of that rail under its pad, in three rows. Each site
must lie on a strap of its own rail in the DEF; the script fails where one does not.
"""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+\{?([^}#]*?)\}?\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


def read_def(path):
    """Die box in um and the M9 stripes of each supply net, as (x low, x high, y low, y high)."""
    units, die, stripes, net = None, None, {}, None
    with open(path) as handle:
        in_special = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
                if shape and net:
                    width, x0, y0 = (float(value) / units for value in shape.group(1, 2, 3))
                    y1 = y0 if shape.group(5) == "*" else float(shape.group(5)) / units
                    if shape.group(4) not in ("*", shape.group(2)):
                        continue
                    stripes.setdefault(net, []).append((x0 - width / 2, x0 + width / 2, min(y0, y1), max(y0, y1)))
    if units is None or die is None:
        sys.exit(f"bump_sites: no UNITS or DIEAREA in {path}")
    return die, stripes


def sites(first, pitch, low, high, margin):
    value = first
    while value - pitch >= low + margin:
        value -= pitch
    found = []
    while value <= high - margin:
        found.append(round(value, 3))
        value += pitch
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    try:
        pitch = float(settings["bump_pitch"][0])
        first_x, first_y = (float(value) for value in settings["bump_first"])
        pad = float(settings["bump_pad"][0])
        width = float(settings["m9_width"][0])
    except (KeyError, ValueError, IndexError) as fault:
        sys.exit(f"bump_sites: setting missing or unreadable in {arguments.settings}: {fault}")

    die, stripes = read_def(arguments.def_file)
    x_low, y_low, x_high, y_high = die
    reach = pad / 2 - width / 2
    origins = {"VDD": (first_x, first_y), "VSS": (first_x + pitch / 2, first_y + pitch / 2)}
    faults = []
    lines = []
    for net, (x0, y0) in origins.items():
        if net not in stripes:
            sys.exit(f"bump_sites: no M9 stripes of {net} in {arguments.def_file}")
        bumps = []
        for x in sites(x0, pitch, x_low, x_high, pad / 2):
            for y in sites(y0, pitch, y_low, y_high, pad / 2):
                if not any(left <= x <= right and bottom <= y <= top for left, right, bottom, top in stripes[net]):
                    faults.append(f"{net} site ({x}, {y}) is on no M9 strap of {net}")
                    continue
                points = []
                for left, right, bottom, top in sorted(stripes[net]):
                    centre = (left + right) / 2
                    if abs(centre - x) <= reach:
                        points += [f'["M9", {centre:.3f}, {y + row:.3f}]' for row in (-reach, 0.0, reach)
                                   if bottom <= y + row <= top]
                bumps.append("  " + ", ".join(points) + ",")
        lines.append(f"sources.{net} = [\n" + "\n".join(bumps) + "\n]")
    if faults:
        sys.exit("bump_sites: " + "; ".join(faults))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
