#!/usr/bin/env python3
"""Placed setup slack against the pending list."""

import re
import sys
from pathlib import Path


def worst_slack(report):
    # read the worst setup slack that the detailed placement stage reports
    for line in Path(report).read_text().splitlines():
        match = re.match(r"worst slack max (-?[0-9.]+)", line)
        if match:
            return float(match.group(1))
    return None


def pending_keys(path):
    # collect the keys of the pending list
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    level, report, pending = sys.argv[1:4]
    slack = worst_slack(report)
    if slack is None:
        print(f"placed slack: {level}: no worst setup slack in {report}")
        return 1
    print(f"placed slack: {level}: worst setup slack {slack:.1f} ps at SS")
    key = f"{level}_placed_setup"
    if slack < 0 and key not in pending_keys(pending):
        print(f"placed slack: {level}: negative slack that the pending list does not name ({key})")
        return 1
    if slack < 0:
        print(f"placed slack: {level}: listed as pending under {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
