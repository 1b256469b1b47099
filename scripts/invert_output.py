#!/usr/bin/env python3
"""Copy a gate-level netlist with one output port bit inverted, as a bad input for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True, help="output bit, such as wgt_data[0]")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # the pin that drives the port: an output connection written as .Y(port) or .QN(port)
    driver = re.compile(r"(\.(?:Y|QN|Q|CON|SN)\s*\(\s*)" + re.escape(args.port) + r"(\s*\))")
    found = driver.findall(text)
    if len(found) != 1:
        sys.exit(f"invert_output: {len(found)} drivers of {args.port} in {args.netlist}, expected 1")
    text = driver.sub(lambda match: match.group(1) + "inverted_output" + match.group(2), text)

    # the new wire is declared ahead of its first use, the inverter at the end of the module
    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.S | re.M)
    end = text.rfind("endmodule")
    if header is None or text.count("endmodule") != 1:
        sys.exit(f"invert_output: {args.netlist} is not a single flat module")
    cell = f"  {args.inverter} inverted_output_cell (.A(inverted_output), .Y({args.port}));\n"
    text = text[:header.end()] + "  wire inverted_output;\n" + text[header.end():end] + cell + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.port} inverted in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
