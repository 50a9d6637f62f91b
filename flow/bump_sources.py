#!/usr/bin/env python3
"""Write the engine's supply bumps as feed points on its M9 straps, for sign-off's drop analysis."""

import argparse
import itertools
import re
import sys

BUMP_PITCH = 50.0
PAD_SIDE = 16.0


def m9_straps(def_path):
    """Return {net: [x of each upright M9 strap in um]} and the die's size."""
    straps = {"VDD": set(), "VSS": set()}
    units = None
    die = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                stripe = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe and net in straps and stripe.group(2) == stripe.group(4):
                    straps[net].add(int(stripe.group(2)))
    if units is None or die is None:
        raise SystemExit(f"bump sources: FAIL: no UNITS or DIEAREA in {def_path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {net: sorted(x / units for x in found) for net, found in straps.items()}, width, height


def pad_problems(pads, width, height, pad_side):
    """List every pad that leaves the die or overlaps another, and any difference in count."""
    problems = []
    half = pad_side / 2
    tolerance = 1e-6
    for net, x, y in pads:
        if x - half < -tolerance or y - half < -tolerance or x + half > width + tolerance \
                or y + half > height + tolerance:
            problems.append(f"{net} pad at ({x:.3f}, {y:.3f}) reaches past the die "
                            f"of {width:.3f} by {height:.3f} um")
    for (net, x, y), (other_net, other_x, other_y) in itertools.combinations(pads, 2):
        if abs(x - other_x) < pad_side - tolerance and abs(y - other_y) < pad_side - tolerance:
            problems.append(f"{net} pad at ({x:.3f}, {y:.3f}) overlaps {other_net} pad at "
                            f"({other_x:.3f}, {other_y:.3f})")
    counts = {net: sum(1 for pad in pads if pad[0] == net) for net in ("VDD", "VSS")}
    if counts["VDD"] != counts["VSS"]:
        problems.append(f"VDD has {counts['VDD']} bumps and VSS {counts['VSS']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pad-side", type=float, default=PAD_SIDE, help="bump pad side in um")
    args = parser.parse_args()
    pad_side = args.pad_side
    straps, width, height = m9_straps(args.def_file)
    print(f"bump sources: die {width:.3f} by {height:.3f} um, {pad_side:g} um pads", file=sys.stderr)
    for net, found in straps.items():
        if len(found) < 2:
            print(f"bump sources: FAIL: {net} has {len(found)} M9 straps", file=sys.stderr)
            return 1
        pitch = found[1] - found[0]
        if abs(2 * pitch - BUMP_PITCH) > 0.01:
            print(f"bump sources: FAIL: {net} M9 straps are {pitch:.3f} um apart, not half the bump pitch",
                  file=sys.stderr)
            return 1

    # Choose the rows
    # The VDD and VSS straps are only 9.6 um apart, so pads of both rails in one row would overlap.
    # Each VSS row therefore stands half a pitch above a VDD row, and the pairs of rows are centred
    # on the die.
    pairs = int((height - BUMP_PITCH / 2 - pad_side) // BUMP_PITCH) + 1
    if pairs < 1:
        print(f"bump sources: FAIL: no pair of bump rows fits a die {height:.3f} um tall", file=sys.stderr)
        return 1
    base = (height - BUMP_PITCH / 2 - (pairs - 1) * BUMP_PITCH) / 2
    rows = {
        "VDD": [base + index * BUMP_PITCH for index in range(pairs)],
        "VSS": [base + BUMP_PITCH / 2 + index * BUMP_PITCH for index in range(pairs)],
    }

    # Choose the columns
    # Each rail takes every second one of its straps whose pad lies on the die, in whichever of the
    # two phases gives more columns.
    columns = {}
    for net, found in straps.items():
        inside = [x for x in found if pad_side / 2 <= x <= width - pad_side / 2]
        columns[net] = max(inside[0::2], inside[1::2], key=len)

    # Check the pads
    pads = [(net, x, y) for net in ("VDD", "VSS") for x in columns[net] for y in rows[net]]
    problems = pad_problems(pads, width, height, pad_side)
    if problems:
        for problem in problems[:20]:
            print(f"bump sources: FAIL: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"bump sources: FAIL: {len(problems) - 20} more problems", file=sys.stderr)
        return 1

    # Write the feed points
    # A pad feeds its strap at three points along it, at its centre and at its two edges.
    print("# Engine supply bumps, generated by flow/bump_sources.py from the routed engine DEF; do not edit")
    print("[power.sources]")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y + step:.3f}]'
                           for x in columns[net] for y in rows[net]
                           for step in (-pad_side / 2, 0.0, pad_side / 2))
        print(f"{net} = [{points}]")
    for net in ("VDD", "VSS"):
        print(f"bump sources: {net}: {len(columns[net])} columns from x = {columns[net][0]:.3f} um, "
              f"{len(rows[net])} rows from y = {rows[net][0]:.3f} um, {len(columns[net]) * len(rows[net])} bumps",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
