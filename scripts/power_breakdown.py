#!/usr/bin/env python3
"""Power of a signed-off layout by kind and by unit, from the sign-off power check's own files."""

import argparse
import collections
import gzip
import json
import re
import sys

# units by instance name, first match wins
UNITS = [
    ("capture", r"u_capture\."),
    ("snapshot", r"(u_snapshot\.|snap_rd_)"),
    ("correlator", r"(u_correlator\.|corr_rd_)"),
    ("covariance and lanes", r"u_engine\.g_lane\["),
    ("crossbar", r"u_engine\.u_xbar\."),
    ("solver control", r"u_engine\."),
    ("SRAM macros", r"(g_stream\[\d\]\.g_set\[\d\]\.u_pilot|g_cov\[\d\]\.u_cov|u_sub|u_taps)\.u_macro$"),
    ("bank wrappers", r"(g_stream\[|g_cov\[|u_sub\.|u_taps\.)"),
    ("register port", r"(u_reg_if\.|u_regs\.|u_reset_reg\.)"),
    ("weight port", r"u_wgt_out\."),
    ("core reset", r"u_reset_core\."),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_branch_|sram_clock_|clockgate\$|u_\w+_gate\.)")
PORT_UNITS = [("register port", "reg_"), ("weight port", "wgt_"), ("capture", "smp_"), ("core reset", "rst_core"),
              ("register port", "rst_reg")]
ORDER = [name for name, _ in UNITS] + ["clock tree"]


def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def kind_of_cell(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    if re.match(r"(FILLER|TAPCELL|DECAP|TIE)", cell):
        return "physical"
    return "combinational"


def read_directions(lefs):
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def read_netlist(path):
    """instances as name -> (cell, {pin: net}); ports as name -> direction"""
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
        body = re.sub(r"\[\d+:\d+\]", "", body)
        for name in body.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", body):
            pins[pin] = net.strip().replace("\\", "")
        # a bus as a concatenation, most significant bit first
        for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", body, re.S):
            nets = [bit.strip().replace("\\", "") for bit in bits.split(",")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        instances[name.replace("\\", "")] = (cell, pins)
    return instances, ports


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity line read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="the limits' fixed figure for each macro")
    parser.add_argument("--clock", default="clk_core", help="the clock whose cycles the shares count")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "clk_reg"])
    parser.add_argument("--registers", type=int, default=0, help="list this many register groups by power")
    parser.add_argument("--json")
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns", "workload_energy_nj"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: the report has no {', '.join(missing)}")

    directions = read_directions(args.lef)
    instances, ports = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    clock_rate = activity[args.clock][0] / 2.0
    cycles = figures["workload_ns"] * 1e-9 * clock_rate

    power = {}
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            sys.exit(f"power_breakdown: unparsed line in {args.instances}: {line!r}")
        power[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
    unmatched = [name for name in power if name not in instances and kind_of_cell(power[name][0]) != "physical"]
    if unmatched:
        sys.exit(f"power_breakdown: {len(unmatched)} instances of the power table are not in the netlist, "
                 f"first {unmatched[0]}")

    # net drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                sys.exit(f"power_breakdown: no direction for {cell}/{pin} in the LEFs")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock network: everything driven from the clock port through buffers and gates
    clock_cells = set()
    frontier = list(args.clock_ports)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            kind = kind_of_cell(cell)
            if kind == "clock gate" and pin == "CLK" or kind == "combinational" and CLOCK_NAMES.match(name):
                clock_cells.add(name)
                for out_pin, out_net in instances[name][1].items():
                    if directions[(cell, out_pin)] == "OUTPUT":
                        frontier.append(out_net)
            elif kind == "combinational" and cell.startswith(("BUF", "INV", "CKINV")):
                clock_cells.add(name)
                for out_pin, out_net in instances[name][1].items():
                    if directions[(cell, out_pin)] == "OUTPUT":
                        frontier.append(out_net)

    # unit of each instance: by name, else the units that its fan-out cone reaches
    named_unit = {}
    for name, (cell, _) in instances.items():
        if name in clock_cells:
            named_unit[name] = "clock tree"
        elif kind_of_cell(cell) in ("sequential", "macro", "clock gate"):
            named_unit[name] = unit_of_name(name) or "other"
        else:
            named_unit[name] = unit_of_name(name)
    cone = {}

    def reach(name):
        if name in cone:
            return cone[name]
        cone[name] = {}
        share = collections.Counter()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[(cell, pin)] != "OUTPUT":
                continue
            for sink, _ in loads.get(net, []):
                unit = named_unit.get(sink)
                if unit is not None and kind_of_cell(instances[sink][0]) != "combinational":
                    share[unit] += 1
                elif unit is not None:
                    share[unit] += 1
                else:
                    for key, value in reach(sink).items():
                        share[key] += value
            if net in ports:
                for unit, prefix in PORT_UNITS:
                    if net.startswith(prefix):
                        share[unit] += 1
                        break
        total = sum(share.values())
        cone[name] = {key: value / total for key, value in share.items()} if total else {}
        return cone[name]

    sys.setrecursionlimit(200000)
    table = collections.defaultdict(lambda: collections.Counter())
    unattributed = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kind_of_cell(cell)
        if kind == "physical":
            continue
        if name in clock_cells:
            kind = "clock"
        shares = {named_unit[name]: 1.0} if named_unit.get(name) else reach(name)
        if not shares:
            unattributed += total
            shares = {"other": 1.0}
        for unit, fraction in shares.items():
            table[unit][kind] += total * fraction
            table[unit]["dynamic"] += (internal + switching) * fraction
            table[unit]["leakage"] += leakage * fraction
            table[unit]["total"] += total * fraction

    # the clock tree's power, shared among the units whose flops and macros each of its cells clocks
    sinks_memo = {}

    def sinks(name):
        if name in sinks_memo:
            return sinks_memo[name]
        count = collections.Counter()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[(cell, pin)] != "OUTPUT":
                continue
            for sink, _ in loads.get(net, []):
                if sink in clock_cells:
                    count.update(sinks(sink))
                else:
                    count[named_unit.get(sink) or "other"] += 1
        sinks_memo[name] = count
        return count

    tree = collections.Counter()
    tree_kind = collections.Counter()
    tree_count = collections.Counter()
    for name in clock_cells:
        if name not in power:
            continue
        total = power[name][4]
        kind = "gates" if kind_of_cell(instances[name][0]) == "clock gate" else "buffers"
        tree_kind[kind] += total
        tree_count[kind] += 1
        count = sinks(name)
        whole = sum(count.values())
        for unit, value in count.items():
            tree[unit] += total * value / whole if whole else 0.0

    # clock activity and new values per unit, from the flops' own pins
    clocked = collections.defaultdict(list)
    changed = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if kind_of_cell(cell) != "sequential":
            continue
        unit = named_unit[name]
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock is None or output is None:
            sys.exit(f"power_breakdown: no activity for the pins of {name}")
        clocked[unit].append(clock[0] / 2.0 / clock_rate)
        changed[unit].append(output[0] / clock_rate)
    access = {}
    for name, (cell, pins) in instances.items():
        if kind_of_cell(cell) == "macro":
            enable = activity.get(f"{name}.ce_in")
            clock = activity.get(f"{name}.clk")
            if enable is None or clock is None:
                sys.exit(f"power_breakdown: no activity for the pins of {name}")
            access[name] = (enable[1], clock[0] / 2.0 / clock_rate, power[name][4], cell)

    result = {"figures": {key: figures[key] for key in needed}, "cycles": cycles, "clock_mhz": clock_rate / 1e6,
              "macro_fixed_mw": args.macro_mw * len(access), "unattributed_mw": unattributed, "units": {},
              "macros": {}}
    for unit in ORDER + sorted(set(table) - set(ORDER)):
        if unit not in table:
            continue
        row = dict(table[unit])
        row["flops"] = len(clocked.get(unit, []))
        row["tree_share"] = tree.get(unit, 0.0)
        if clocked.get(unit):
            row["clocked_share"] = sum(clocked[unit]) / len(clocked[unit])
            row["changed_share"] = sum(changed[unit]) / len(changed[unit])
            row["ungated_flops"] = sum(1 for value in clocked[unit] if value > 0.99)
        result["units"][unit] = row
    for name, (enable, clock, total, cell) in sorted(access.items()):
        result["macros"][name] = {"cell": cell, "enable_share": enable, "clocked_share": clock, "liberty_mw": total}

    kinds = ["clock", "sequential", "combinational", "macro"]
    print(f"workload {figures['workload_ns']:.1f} ns, {cycles:.0f} cycles of {clock_rate / 1e6:.1f} MHz, "
          f"power {figures['power_mw']:.2f} mW, energy {figures['workload_energy_nj']:.1f} nJ")
    print("by kind, the check's figures (mW): " + ", ".join(
        f"{key} {figures[key + '_power_mw']:.2f}" for key in ("clock", "sequential", "combinational", "macro",
                                                                "leakage", "internal", "switching")))
    print(f"macros: {len(access)} x {args.macro_mw} mW fixed = {args.macro_mw * len(access):.2f} mW, "
          f"the rest from their Liberty")
    print()
    print(f"{'unit':22s} {'total':>7s} " + " ".join(f"{k:>13s}" for k in kinds) +
          f" {'leakage':>7s} {'tree':>6s} {'flops':>6s} {'clocked':>8s} {'changed':>8s} {'ungated':>8s}")
    grand = collections.Counter()
    for unit, row in result["units"].items():
        grand.update({k: row.get(k, 0.0) for k in kinds + ["total", "leakage", "tree_share"]})
        extra = ""
        if row["flops"]:
            extra = f" {row['flops']:6d} {row['clocked_share']:8.3f} {row['changed_share']:8.3f} {row['ungated_flops']:8d}"
        print(f"{unit:22s} {row['total']:7.2f} " + " ".join(f"{row.get(k, 0.0):13.2f}" for k in kinds) +
              f" {row['leakage']:7.3f} {row['tree_share']:6.2f}" + extra)
    print(f"{'sum':22s} {grand['total']:7.2f} " + " ".join(f"{grand[k]:13.2f}" for k in kinds) +
          f" {grand['leakage']:7.3f} {grand['tree_share']:6.2f}")
    print(f"clock tree: {tree_count['gates']} clock gates {tree_kind['gates']:.2f} mW, "
          f"{tree_count['buffers']} buffers and inverters {tree_kind['buffers']:.2f} mW")
    print("clock tree by the units it clocks (mW): " + ", ".join(
        f"{unit} {value:.2f}" for unit, value in sorted(tree.items(), key=lambda item: -item[1])))
    result["clock_tree"] = {"gates": tree_count["gates"], "gates_mw": tree_kind["gates"],
                            "buffers": tree_count["buffers"], "buffers_mw": tree_kind["buffers"],
                            "by_unit_mw": dict(tree)}
    behind = collections.Counter()
    buffered = 0
    gates = [name for name in clock_cells if kind_of_cell(instances[name][0]) == "clock gate"]
    for name in gates:
        count = sum(sinks(name).values())
        behind[count] += 1
        gated_net = instances[name][1]["GCLK"]
        if any(sink in clock_cells for sink, _ in loads.get(gated_net, [])):
            buffered += 1
    print(f"clock gates: {len(gates)}, flops and macros behind one: " + ", ".join(
        f"{count} x{number}" for count, number in sorted(behind.items())) +
        f"; {buffered} with clock buffers behind them")
    print(f"sum with the macros' fixed figure: {grand['total'] + args.macro_mw * len(access):.2f} mW "
          f"(check: {figures['power_mw']:.2f} mW)")
    print()
    print(f"{'macro':45s} {'cell':16s} {'enable':>7s} {'clocked':>8s} {'Liberty mW':>10s}")
    for name, row in result["macros"].items():
        print(f"{name:45s} {row['cell']:16s} {row['enable_share']:7.3f} {row['clocked_share']:8.3f} "
              f"{row['liberty_mw']:10.3f}")
    # the macros' read data: the switching of their output nets, which their drivers carry, and the power of
    # the first cells that read them
    read_nets = set()
    read_switching = 0.0
    for name in access:
        cell, pins = instances[name]
        read_switching += power[name][2]
        read_nets.update(net for pin, net in pins.items() if directions[(cell, pin)] == "OUTPUT")
    readers = {sink for net in read_nets for sink, _ in loads.get(net, [])}
    reader_power = sum(power[name][4] for name in readers if name in power)
    print(f"macros' read data: switching {read_switching:.3f} mW on {len(read_nets)} nets, "
          f"{len(readers)} cells reading them {reader_power:.3f} mW")
    result["read_data"] = {"nets": len(read_nets), "switching_mw": read_switching, "readers": len(readers),
                           "readers_mw": reader_power}
    if args.registers:
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, pins) in instances.items():
            if kind_of_cell(cell) != "sequential":
                continue
            group = re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))
            entry = groups[group]
            entry[0] += 1
            entry[1] += activity[f"{name}.CLK"][0] / 2.0 / clock_rate
            entry[2] += (activity.get(f"{name}.QN") or activity.get(f"{name}.Q"))[0] / clock_rate
            entry[3] += power[name][4]
        print()
        print(f"{'register group':58s} {'bits':>5s} {'clocked':>8s} {'changed':>8s} {'mW':>7s}")
        for group, (bits, clock, change, total) in sorted(groups.items(), key=lambda item: -item[1][3])[:args.registers]:
            print(f"{group[:58]:58s} {bits:5d} {clock / bits:8.3f} {change / bits:8.3f} {total:7.3f}")
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
