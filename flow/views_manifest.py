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


def head(path, size=1 << 22):
    with open(path, "rb") as handle:
        return handle.read(size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--levels", nargs="+", default=["nlb_tile", "nlb_engine"])
    args = parser.parse_args()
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
