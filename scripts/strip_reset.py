#!/usr/bin/env python3
"""Tie off the reset of the flop that drives one net of a gate netlist."""

import argparse
import re
import sys


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin_pattern(pin, net):
    return re.compile(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("net", help="net on the flop's Q pin, for example pix_out_valid")
    parser.add_argument("--reset-pin", default="RESET_B")
    parser.add_argument("--inactive", default="1'b1", help="constant for the reset pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the one instance whose Q drives the net
    drives = pin_pattern("Q", args.net)
    matches = [match for match in INSTANCE.finditer(text) if drives.search(match.group(3))]
    if len(matches) != 1:
        sys.exit("strip_reset: %d instances drive %s from Q, expected 1" % (len(matches), args.net))
    match = matches[0]
    cell, name, pins = match.groups()

    # Replace its reset connection
    reset = re.compile(r"\.%s\(\s*([^)]*?)\s*\)" % args.reset_pin)
    connection = reset.search(pins)
    if connection is None:
        sys.exit("strip_reset: %s (%s) has no %s pin" % (name, cell, args.reset_pin))
    if connection.group(1) == args.inactive:
        sys.exit("strip_reset: %s already has %s tied to %s" % (
            name, args.reset_pin, args.inactive))
    tied = ".%s(%s)" % (args.reset_pin, args.inactive)
    new_pins = pins[:connection.start()] + tied + pins[connection.end():]
    start = match.start(3)
    text = text[:start] + new_pins + text[match.end(3):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("strip_reset: %s (%s) drives %s, %s %s tied to %s" % (
        name, cell, args.net, args.reset_pin, connection.group(1), args.inactive))


if __name__ == "__main__":
    main()
