#!/usr/bin/env python3
"""Copy of a netlist with one scan flop pin reconnected"""

import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*(SDFH\w+)[ \t]+(\S+)[ \t]*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", choices=("SI", "SE"), default="SI")
    parser.add_argument("--flop", help="instance name as the netlist writes it (default: the middle scan flop)")
    parser.add_argument("--to", default="1'b0",
                        help="new connection: a constant, a net, or qn:FLOP for the output of another flop")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit("scan_break: no scan flops in the netlist")
    by_name = {match.group(2): match for match in flops}

    # Pick the flop and the new connection
    if arguments.flop:
        if arguments.flop not in by_name:
            sys.exit(f"scan_break: no scan flop {arguments.flop}")
        target = by_name[arguments.flop]
    else:
        target = flops[len(flops) // 2]
    connection = arguments.to
    if connection.startswith("qn:"):
        source = by_name.get(connection[3:])
        if source is None:
            sys.exit(f"scan_break: no scan flop {connection[3:]}")
        found = re.search(r"\.QN\(([^()]*?)\s*\)", source.group(3))
        if not found:
            sys.exit(f"scan_break: QN of {connection[3:]} is not connected")
        connection = found.group(1).strip() + " "

    # Rewrite the one pin
    pins = target.group(3)
    pattern = re.compile(rf"\.{arguments.pin}\(([^()]*?)\s*\)")
    found = pattern.search(pins)
    if not found:
        sys.exit(f"scan_break: pin {arguments.pin} of {target.group(2)} is not connected")
    pins = pins[:found.start()] + f".{arguments.pin}({connection})" + pins[found.end():]
    start, end = target.span(3)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + pins + text[end:])
    print(f"scan_break: {target.group(2)} pin {arguments.pin} moved from {found.group(1).strip()} "
          f"to {connection.strip()}, written to {arguments.output}")


if __name__ == "__main__":
    main()
