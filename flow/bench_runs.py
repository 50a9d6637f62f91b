#!/usr/bin/env python3
# Bench file list and runs of a level

import json
import sys

design = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "files":
    print("\n".join(design["files"] + design["bench"]["files"]))
elif what == "top":
    print(design["bench"]["top"])
elif what == "runs":
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        print(f"{plusargs} +period_ns={period}")
else:
    sys.exit(f"bench_runs: unknown request {what}")
