#!/usr/bin/env python3
"""Fail on router DRC violations or negative slack in the route stage's summary, unless the project's list of open items (tb/pending) lists them.

Pending keys: route_drc (router violations), route_setup and route_hold (negative slack at any corner), each
behind the prefix of a speed grade (g1300_route_setup).
"""

import argparse
import os
import re
import sys

REQUIRED = ("drc_violations", "setup_slack_slow_ps", "setup_slack_fast_ps", "hold_slack_slow_ps", "hold_slack_fast_ps")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}'")
            figures[match.group(1)] = float(match.group(2))
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--prefix", default="", help="a speed grade's prefix of the pending keys")
    arguments = parser.parse_args()

    try:
        figures = read_summary(arguments.summary)
    except (OSError, ValueError) as fault:
        print(f"FAIL  route summary: {fault}")
        return 1
    pending = read_pending(arguments.pending)

    findings = [
        ("route_drc", figures["drc_violations"] > 0, f"{figures['drc_violations']:.0f} router DRC violations"),
        ("route_setup", min(figures["setup_slack_slow_ps"], figures["setup_slack_fast_ps"]) < 0,
         f"setup slack {figures['setup_slack_slow_ps']} ps slow, {figures['setup_slack_fast_ps']} ps fast"),
        ("route_hold", min(figures["hold_slack_slow_ps"], figures["hold_slack_fast_ps"]) < 0,
         f"hold slack {figures['hold_slack_slow_ps']} ps slow, {figures['hold_slack_fast_ps']} ps fast"),
    ]
    failed = 0
    for key, missed, detail in findings:
        key = arguments.prefix + key
        if not missed:
            print(f"PASS  {key}: {detail}")
        elif key in pending:
            print(f"OPEN  {key}: {detail} (listed in {arguments.pending})")
        else:
            print(f"FAIL  {key}: {detail}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
