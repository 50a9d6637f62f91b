#!/usr/bin/env python3
# Broken copies of a netlist

import argparse
import re
import sys


def read_order(path):
    """Scan flip-flop names by chain and position, from the chain order report."""
    names = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.rstrip("\n").split(" ", 2)
        names[(int(chain), int(position))] = name
    return names


def stage(text):
    chain, _, position = text.partition(":")
    return int(chain), int(position)


def connection(text, name, pin):
    """Span of the net on one pin of one instance."""
    start = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if start is None:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    end = text.index(";", start.end())
    found = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start.end(), end)
    if found is None:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a netlist")
    parser.add_argument("--order", help="chain order report of the netlist, for swap, tie and hold")
    parser.add_argument("action", choices=("swap", "tie", "hold", "release"))
    parser.add_argument("netlist")
    parser.add_argument("targets", nargs="+",
                        help="CHAIN:POSITION of each scan flip-flop, or the input port to release")
    options = parser.parse_args()

    # Hold an active-low input port high at every load, so that the logic never sees its reset
    if options.action == "release":
        if len(options.targets) != 1:
            sys.exit("break_chain: release takes one input port")
        port = options.targets[0]
        load = re.compile(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)")
        text, count = load.subn(r".\1(1'b1)", open(options.netlist).read())
        if count == 0:
            sys.exit(f"break_chain: no cell pin is connected to {port}")
        print(f"break_chain: {count} loads of {port} held high", file=sys.stderr)
        sys.stdout.write(text)
        return

    if options.order is None:
        sys.exit(f"break_chain: {options.action} takes --order")
    names = read_order(options.order)
    stages = [stage(text) for text in options.targets]
    missing = [text for text, key in zip(options.targets, stages) if key not in names]
    if missing:
        sys.exit(f"break_chain: no flip-flop at {missing[0]} in {options.order}")
    text = open(options.netlist).read()

    # Exchange the scan inputs of two flip-flops
    if options.action == "swap":
        if len(stages) != 2:
            sys.exit("break_chain: swap takes two flip-flops")
        first, second = sorted((connection(text, names[key], "SI") for key in stages))
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
        print(f"break_chain: scan inputs of {names[stages[0]]} and {names[stages[1]]} swapped", file=sys.stderr)

    # Tie the scan input of one flip-flop low
    elif options.action == "tie":
        if len(stages) != 1:
            sys.exit("break_chain: tie takes one flip-flop")
        begin, end = connection(text, names[stages[0]], "SI")
        text = text[:begin] + "1'b0" + text[end:]
        print(f"break_chain: scan input of {names[stages[0]]} tied low", file=sys.stderr)

    # Tie the scan enable of one flip-flop low, so that it keeps loading its functional input
    else:
        if len(stages) != 1:
            sys.exit("break_chain: hold takes one flip-flop")
        begin, end = connection(text, names[stages[0]], "SE")
        text = text[:begin] + "1'b0" + text[end:]
        print(f"break_chain: scan enable of {names[stages[0]]} tied low", file=sys.stderr)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
