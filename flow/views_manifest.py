#!/usr/bin/env python3
# Hand-off view list

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Views of every level, and what each must hold
VIEWS = {
    "{level}.gds": None,
    "{level}.lef": rb"^MACRO {level}\s*$",
    "{level}_ss.lib": rb"^\s*cell \(\"?{level}\"?\)",
    "{level}_tt.lib": rb"^\s*cell \(\"?{level}\"?\)",
    "{level}_ff.lib": rb"^\s*cell \(\"?{level}\"?\)",
    "{level}_ss.spef": rb"^\*DESIGN \"{level}\"",
    "{level}_tt.spef": rb"^\*DESIGN \"{level}\"",
    "{level}_ff.spef": rb"^\*DESIGN \"{level}\"",
    "{level}.v": rb"^module {level}\b",
    "{level}_func.sdc": rb"^create_clock ",
    "{level}_shift.sdc": rb"^create_clock ",
}
EXTRA = {"nlb_engine": ["nlb_engine_pins_south.txt"]}

# A clock-to-output arc of a timing view: its pin, clock pin and first rise and fall delays
PIN = re.compile(rb'^\s*pin\("?([^")]+)"?\)', re.MULTILINE)
ARC = re.compile(rb'related_pin : "?([^";]+)"?;\s*timing_type : (rising_edge|falling_edge);.*?'
                 rb'cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+).*?'
                 rb'cell_fall\([^)]*\) \{\s*values\("([-0-9.e]+)', re.DOTALL)


def head(path, size=1 << 22):
    with open(path, "rb") as handle:
        return handle.read(size)


def clock_arcs(path):
    """Each clock-to-output arc's first rise and fall delay, keyed by pin, clock and order"""
    text = Path(path).read_bytes()
    starts = [(match.start(), match.group(1).decode()) for match in PIN.finditer(text)]
    arcs = {}
    for match in ARC.finditer(text):
        pin = "?"
        for start, name in starts:
            if start > match.start():
                break
            pin = name
        key = (pin, match.group(1).decode(), match.group(2).decode())
        number = sum(1 for other in arcs if other[:3] == key)
        arcs[key + (number,)] = (float(match.group(3)), float(match.group(4)))
    return arcs


def corner_order(prefix, label):
    """Faults where a faster corner's clock to output is not below the slower one's

    A view written with several corners loaded gets the slow corner's clock to output in the
    fast view, which hides hold misses at the integrating level.
    """
    views = {corner: clock_arcs(f"{prefix}_{corner}.lib") for corner in ("ss", "tt", "ff")}
    faults = 0
    if not views["ss"]:
        print(f"FAIL views: {label}_ss.lib has no clock-to-output arc")
        return 1
    for slow, fast in (("ss", "tt"), ("tt", "ff")):
        if set(views[slow]) != set(views[fast]):
            print(f"FAIL views: {label}_{slow}.lib and {label}_{fast}.lib differ in their clock-to-output arcs")
            faults += 1
            continue
        late = [key for key in views[slow]
                if any(f >= s for s, f in zip(views[slow][key], views[fast][key]))]
        if late:
            pin, clock = late[0][:2]
            print(f"FAIL views: {label}_{fast}.lib is not faster than {label}_{slow}.lib on "
                  f"{len(late)} of {len(views[slow])} clock-to-output arcs, first {clock} to {pin}")
            faults += 1
    if not faults:
        print(f"views: {label} clock to output falls from SS to TT to FF on all {len(views['ss'])} arcs")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?")
    parser.add_argument("--levels", nargs="+", default=["nlb_tile", "nlb_engine"])
    parser.add_argument("--order-only", metavar="PREFIX",
                        help="check only the corner order of PREFIX_ss.lib, _tt.lib and _ff.lib")
    args = parser.parse_args()
    if args.order_only:
        return 1 if corner_order(args.order_only, args.order_only) else 0
    root = Path(args.views)

    # Check each level's views
    faults = 0
    rows = []
    for level in args.levels:
        names = [name.format(level=level) for name in VIEWS] + EXTRA.get(level, [])
        for template, name in zip(list(VIEWS) + EXTRA.get(level, []), names):
            path = root / level / name
            if not path.is_file() or path.stat().st_size == 0:
                print(f"FAIL views: {level}/{name} is missing or empty")
                faults += 1
                continue
            pattern = VIEWS.get(template)
            if pattern is not None:
                text = head(path)
                if not re.search(pattern.replace(b"{level}", level.encode()), text, re.MULTILINE):
                    print(f"FAIL views: {level}/{name} does not describe {level}")
                    faults += 1
                    continue
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            rows.append(f"{digest}  {path.stat().st_size:>12}  {level}/{name}")
            print(f"views: {level}/{name} {path.stat().st_size} bytes")

    # Check that each level's faster corners give faster clock-to-output arcs
    for level in args.levels:
        if all((root / level / f"{level}_{corner}.lib").is_file() for corner in ("ss", "tt", "ff")):
            faults += corner_order(root / level / level, f"{level}/{level}")

    # Write the list with sizes and digests
    if faults:
        print(f"views: {faults} faults")
        return 1
    (root / "MANIFEST").write_text(
        "# Hand-off views, written by flow/views_manifest.py: sha256, bytes, file\n" + "\n".join(rows) + "\n")
    print(f"views: {len(rows)} files listed in {root / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
