#!/usr/bin/env python3
# Equivalence job of one level

import argparse
import json
import os
import re
import shutil
import sys


def say(text):
    print(f"eqcheck_job: {text}", flush=True)


def fail(text):
    print(f"eqcheck_job: FAIL: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def module_span(text, top):
    """Return the start and end offsets of module top."""
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not match:
        fail(f"the netlist has no module {top}")
    end = text.find("\nendmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return match.start(), end


def remove_ports(text, top, ports):
    """Turn the named outputs of module top into plain wires."""
    start, end = module_span(text, top)
    body = text[start:end]
    header_end = body.find(");")
    header = body[:header_end]
    opening = header.find("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    for port in ports:
        if port not in names:
            fail(f"module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept)
    rest = body[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        rest, count = declaration.subn(r"\1wire\2" + port + ";", rest, count=1)
        if count != 1:
            fail(f"module {top} does not declare {port} as an output")
    return text[:start] + header + rest + text[end:]


def change_gate(text, change):
    """Give the cell that drives one output port another master."""
    port, master = change.split("=")
    statement = re.compile(r"^ (\w+) (\S+) \(([^;]*?)\.Y\(" + re.escape(port) + r"\)\);", re.M)
    drivers = list(statement.finditer(text))
    if len(drivers) != 1:
        fail(f"{len(drivers)} cells drive {port} from a Y pin, one expected")
    driver = drivers[0]
    say(f"instance {driver.group(2)} on {port} changed from {driver.group(1)} to {master}")
    return text[:driver.start(1)] + master + text[driver.end(1):]


def read_findings(path):
    kinds = {}
    with open(path) as findings:
        for line in findings:
            fields = line.split(None, 1)
            if fields:
                kinds.setdefault(fields[0], []).append(fields[1].strip() if len(fields) > 1 else "")
    return kinds


def needed_keys(hints_file):
    """Read the keys that the hints ask of the job."""
    keys = {}
    with open(hints_file) as hints:
        for line in hints:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the level (designs/LEVEL.json)")
    parser.add_argument("--run", required=True, help="folder to run the check in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="hints folder of the level's synthesis")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held on an input")
    parser.add_argument("--change-gate", help="PORT=MASTER for the cell that drives PORT, for the failing test")
    parser.add_argument("--wall", type=int, required=True, help="time budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--memory", type=int, required=True, help="memory budget in GB")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    run = os.path.realpath(args.run)
    inputs = os.path.join(run, "in")
    if not os.path.isfile(os.path.join(inputs, "reference.v")):
        fail(f"{inputs}/reference.v is missing")

    # Copy the netlist without the scan outputs
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    say(f"{top}: netlist {args.netlist}")
    text = open(args.netlist).read()
    text = remove_ports(text, top, args.remove_port)
    if args.change_gate:
        text = change_gate(text, args.change_gate)
    with open(os.path.join(inputs, "netlist.v"), "w") as netlist:
        netlist.write(text)
    say(f"{top}: ports {', '.join(args.remove_port)} removed from the netlist copy")

    # Copy the hints, which may not be reached through a link
    hints = os.path.join(inputs, "hints")
    hints_file = os.path.join(args.hints, "hints.lec")
    if not os.path.isfile(hints_file):
        fail(f"{hints_file} is missing: synthesize the level again")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.hints), hints)

    # Hold the netlist to every value of an x of the reference
    # The RTL leaves x only in multiplexer defaults that no select reaches and in index reads
    # that stay in range, so the netlist must agree whatever an x holds. Under dont_care an x
    # that a state reaches would pass as any value, and a fault behind it with it.
    findings = read_findings(os.path.join(inputs, "reference.findings"))
    if "stop" in findings:
        fail(f"the reference was not written: {findings['stop'][0]}")
    open_values = [f"{kind} {place}".strip() for kind in ("x", "z", "undriven", "full_case", "parallel_case")
                   for place in findings.get(kind, [])]
    golden_x = "free"
    say(f"{top}: golden_x {golden_x}, open values in the reference: {'; '.join(open_values) or 'none'}")

    # Write the job
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(item.split("=") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    ]
    # Several clocks leave glitches and crossings unchecked
    if len(clocks) > 1:
        lines.append("control_rule: off")
    for key, value in needed_keys(hints_file).items():
        lines.append(f"{key}: {value}")
    lines += [
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(run, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    say(f"{top}: job {run}/job.yaml, clocks {', '.join(clocks)}")


if __name__ == "__main__":
    main()
