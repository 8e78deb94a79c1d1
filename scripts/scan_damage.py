#!/usr/bin/env python3
# Netlist damage for the scan flush cases
import argparse
import re
import sys


def pin_span(text, instance, pin):
    start = text.find(f" {instance} ")
    if start < 0 or text.find(f" {instance} ", start + 1) >= 0:
        raise SystemExit(f"instance {instance} not found exactly once")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start, end)
    if match is None:
        raise SystemExit(f"{instance} has no pin {pin}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one pin edit")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", nargs=3, metavar=("PIN", "FIRST", "SECOND"),
                        help="swap the nets on PIN of two instances")
    parser.add_argument("--tie", nargs=3, metavar=("PIN", "INSTANCE", "VALUE"),
                        help="connect PIN of an instance to a constant, or leave it open with ''")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()

    # Swap two connections, the later one first so that offsets hold
    if options.swap:
        pin, first, second = options.swap
        spans = sorted([pin_span(text, first, pin), pin_span(text, second, pin)])
        (a_start, a_end), (b_start, b_end) = spans
        a_net = text[a_start:a_end]
        b_net = text[b_start:b_end]
        text = text[:b_start] + a_net + text[b_end:]
        text = text[:a_start] + b_net + text[a_end:]
        print(f"[damage] {pin} of {first} and {second} swapped ({a_net.strip()}, {b_net.strip()})")

    # Tie one connection
    if options.tie:
        pin, instance, value = options.tie
        start, end = pin_span(text, instance, pin)
        print(f"[damage] {pin} of {instance} moved from {text[start:end].strip()} to {value or 'nothing'}")
        text = text[:start] + value + text[end:]

    with open(options.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
