#!/usr/bin/env python3
# Compare the total capacitance and resistance of two SPEF files net by net

import argparse
import statistics
import sys


def read_spef(path):
    """Each net's total capacitance (pF), summed resistance (ohm) and resistor count"""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"spef_compare: unreadable line in {path}: {line.strip()}")
                current = [float(words[2]), 0.0, 0]
                nets[names.get(words[1], words[1])] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and line.strip():
                words = line.split()
                if len(words) < 4:
                    sys.exit(f"spef_compare: unreadable resistor in {path}: {line.strip()}")
                current[1] += float(words[3])
                current[2] += 1
    if not nets:
        sys.exit(f"spef_compare: no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    first = read_spef(args.first)
    second = read_spef(args.second)
    common = [name for name in first if name in second]
    print(f"spef_compare: {args.label}: {len(first)} and {len(second)} nets, {len(common)} in both")
    for kind, chosen in (("clk", lambda name: "clk" in name), ("other", lambda name: "clk" not in name)):
        names = [name for name in common if chosen(name)]
        if not names:
            sys.exit(f"spef_compare: no {kind} net in both files")
        caps = (sum(first[name][0] for name in names), sum(second[name][0] for name in names))
        ohms = (sum(first[name][1] for name in names), sum(second[name][1] for name in names))
        ratio = statistics.median(second[name][0] / first[name][0] for name in names if first[name][0] > 0)
        print(f"spef_compare: {args.label}: {kind} nets {len(names)}: capacitance {caps[0]:.3f} and "
              f"{caps[1]:.3f} pF ({100 * (caps[1] / caps[0] - 1):+.1f}%, median net ratio {ratio:.3f}), "
              f"resistance {ohms[0] / 1e6:.2f} and {ohms[1] / 1e6:.2f} Mohm "
              f"({100 * (ohms[1] / ohms[0] - 1):+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
