#!/usr/bin/env python3
"""Layout metrics, flat timing and multicast slack against their targets."""

import argparse
import re
import sys
from pathlib import Path

# Targets
SLVT_LIMIT_PCT = 25.0
PLAN_UTILIZATION_PCT = 63.0
CHANNEL_UM = (10.0, 12.0)
ROW_MAX_CYCLES = 4
ROW_MAX_LIMIT_CYCLES = 6
MULTICAST_SETUP_PS = 25.0

# A band stage clocked further than this from its tile's port registers takes the difference
# from the port budgets on both sides of the tile's edge. It is the bound that sign-off holds
# the port registers of an ASAP7 level to.
PORT_SKEW_PS = 30.0

# A leaf of a built clock tree drives a few dozen flip-flops, so a clock net with more has no
# tree under it, and its arrivals say nothing about the finished layout.
TREE_LEAF_PINS = 100

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
TOOL_NOTE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-[0-9]+\]")


class ReportError(Exception):
    pass


def read_sections(path):
    # split a report into its sections, refusing lines outside them
    if not Path(path).is_file():
        raise ReportError(f"missing report {path}")
    sections = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if name is None:
            match = re.fullmatch(r"section (\w+)", line)
            if not match:
                raise ReportError(f"{path}:{number}: line outside a section: {line!r}")
            name = match.group(1)
            sections[name] = []
        elif line == f"end {name}":
            name = None
        else:
            sections[name].append(line)
    if name is not None:
        raise ReportError(f"{path}: section {name} has no end")
    return sections


def section(sections, name, path):
    if name not in sections:
        raise ReportError(f"{path}: section {name} not found")
    return sections[name]


def parse(lines, patterns, where):
    # match every line of a section to one of its patterns, keeping those with a key
    found = []
    for line in lines:
        if not line.strip() or TOOL_NOTE.match(line):
            continue
        for key, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                if key:
                    found.append((key, match.groups()))
                break
        else:
            raise ReportError(f"{where}: unparsed line {line!r}")
    return found


def values(lines, where):
    # read the name and value lines of one of our own sections
    return {groups[0]: groups[1] for key, groups in parse(lines, [("value", r"(\w+) (.+)")], where)}


def spread(text, where):
    # read the count, least, mean and largest clock arrival of a group of registers
    match = re.fullmatch(rf"([0-9]+) ({NUMBER}) ({NUMBER}) ({NUMBER})", text)
    if not match or int(match.group(1)) == 0:
        raise ReportError(f"{where}: no registers measured ({text})")
    count, low, mean, high = match.groups()
    return int(count), float(low), float(mean), float(high)


def pending_keys(path):
    # collect the keys of the pending list
    keys = set()
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Verdict:
    def __init__(self, name, pending):
        self.name = name
        self.pending = pending_keys(pending)
        self.missed = []

    def figure(self, text):
        print(f"{self.name}: {text}")

    def judge(self, key, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {key}  {text}")
        if not ok and key not in self.missed:
            self.missed.append(key)

    def finish(self):
        for key in self.missed:
            if key in self.pending:
                print(f"{self.name}: {key} is listed as pending")
        unlisted = [key for key in self.missed if key not in self.pending]
        if unlisted:
            print(f"{self.name}: missed and not pending: {' '.join(unlisted)}")
            return 1
        print(f"{self.name}: every target met" if not self.missed else f"{self.name}: every miss is pending")
        return 0


# Clock reports of the timer

def clock_skew(lines, where):
    patterns = [
        ("clock", r"Clock (\S+)"),
        ("skew", rf"\s*({NUMBER}) (?:setup|hold) skew"),
        (None, rf"\s*{NUMBER} (?:source|target) latency \S+ [\^v]"),
        (None, rf"\s*{NUMBER} clock uncertainty"),
        (None, rf"\s*{NUMBER} CRPR"),
        (None, r"-+"),
        (None, r"No launch/capture paths found\."),
    ]
    skews = {}
    clock = None
    for key, groups in parse(lines, patterns, where):
        if key == "clock":
            clock = groups[0]
        elif clock is None:
            raise ReportError(f"{where}: skew before any clock")
        else:
            skews[clock] = float(groups[0])
    return skews


def clock_latency(lines, where):
    patterns = [
        ("clock", r"Clock (\S+)"),
        ("edges", r"(rise|fall) -> (rise|fall)"),
        ("latency", rf"\s*({NUMBER})\s+({NUMBER}) latency"),
        (None, rf"\s*{NUMBER} skew"),
        (None, r"\s+min\s+max"),
        (None, rf"\s*{NUMBER}\s+{NUMBER} source latency"),
        (None, rf"\s*{NUMBER}\s+network latency \S+"),
        (None, r"-+"),
    ]
    latencies = {}
    clock = edges = None
    for key, groups in parse(lines, patterns, where):
        if key == "clock":
            clock = groups[0]
        elif key == "edges":
            edges = groups
        elif clock is None or edges is None:
            raise ReportError(f"{where}: latency before any clock")
        elif edges == ("rise", "rise"):
            latencies[clock] = (float(groups[0]), float(groups[1]))
    return latencies


# Layout metrics of one level

def floorplan_log(verdict, level, path):
    # judge the floorplan check of the final layout from its log
    if not Path(path).is_file():
        raise ReportError(f"missing log {path}")
    lines = Path(path).read_text().splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    finished = [line for line in lines if re.fullmatch(r"check: (every finding passed|[0-9]+ findings failed)", line)]
    if errors or not finished:
        raise ReportError(f"{path}: the floorplan check did not finish: {(errors or ['no verdict'])[0]}")
    channels = [line for line in lines if re.search(r"channel .* is [0-9.]+ um|leaves [0-9.]+ um under", line)]
    if not channels:
        raise ReportError(f"{path}: no channel in the floorplan check")
    for line in channels:
        verdict.figure(line.split(": ", 1)[1])
    failures = [line[6:] for line in lines if line.startswith("FAIL: ")]
    verdict.judge(f"{level}_final_floorplan", not failures,
                  "floorplan, pins and scan of the final layout" + (f": {'; '.join(failures)}" if failures else ""))


def layout_structure(verdict, level, path, sections, layout):
    # utilization, which the specification gives as the plan's figure and not as a bound
    core = float(layout["core_area_um2"])
    used = sum(float(layout[f"{kind}_area_um2"]) for kind in ("cells", "taps", "macros"))
    verdict.figure(f"utilization {100 * used / core:.1f}%, cells, taps and macros over {core:,.1f} um2 of core"
                   + (f", against the plan's {PLAN_UTILIZATION_PCT:.0f}%" if level == "nlb_tile" else ""))

    # threshold share of the cell instances
    counts = {key: int(value) for key, value in values(section(sections, "threshold", path), f"{path} threshold").items()}
    cells = counts["L"] + counts["R"] + counts["SL"] + counts["other"]
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    verdict.figure(f"{cells:,} cell instances: LVT {counts['L']:,}, RVT {counts['R']:,}, SLVT {counts['SL']:,}, "
                   f"other {counts['other']:,}; not counted: {counts['fill']:,} fill and decap, {counts['taps']:,} taps, "
                   f"{counts['macros']} macros")
    verdict.judge(f"{level}_slvt_share", cells > 0 and share <= SLVT_LIMIT_PCT,
                  f"SLVT {share:.1f}% of the cell instances, at most {SLVT_LIMIT_PCT:.0f}%")
    if level != "nlb_engine":
        return

    # channels beside the outer tiles
    outer = parse(section(sections, "channels", path), [("outer", rf"outer (west|east) (\S+) ({NUMBER})")],
                  f"{path} channels")
    if len(outer) != 2:
        raise ReportError(f"{path}: {len(outer)} outer channels, not 2")
    widths = [float(groups[2]) for key, groups in outer]
    verdict.judge("nlb_engine_outer_channels", all(CHANNEL_UM[0] <= width <= CHANNEL_UM[1] for width in widths),
                  ", ".join(f"{side} of {tile} {float(width):.2f} um" for key, (side, tile, width) in outer)
                  + f", {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um")

    # row-max stages, counted register to register with the tile's own two
    paths = parse(section(sections, "rmax", path), [("path", r"path (\S+) (\S+) ([0-9,]+|none)")], f"{path} rmax")
    if len(paths) != 16:
        raise ReportError(f"{path}: {len(paths)} row-max paths, not 16")
    cycles = set()
    for key, (source, target, stages) in paths:
        cycles |= {"none"} if stages == "none" else {str(int(count) + 1) for count in stages.split(",")}
    verdict.judge("nlb_engine_rmax_latency", cycles == {str(ROW_MAX_CYCLES)},
                  f"rmax_out register to rmax_in register in {' or '.join(sorted(cycles))} cycles on the 16 pairs "
                  f"of tiles, exactly {ROW_MAX_CYCLES} and at most {ROW_MAX_LIMIT_CYCLES}")


def tree_of(sections, path):
    # tell whether the registers hang on a clock tree
    fanout = parse(section(sections, "registers", path),
                   [("fanout", r"clock_net_fanout ([0-9]+)"), (None, r"(?:clock|tree_cells) .+")], f"{path} registers")
    if len(fanout) != 1:
        raise ReportError(f"{path}: no clock net fanout")
    widest = int(fanout[0][1][0])
    return widest, widest <= TREE_LEAF_PINS


def layout_clocks(verdict, level, path, sections, corner, tile_reports):
    # skew and insertion delay of each clock
    skews = {check: clock_skew(section(sections, f"clock_skew_{check}", path), f"{path} clock_skew_{check}")
             for check in ("setup", "hold")}
    latencies = clock_latency(section(sections, "clock_latency", path), f"{path} clock_latency")
    widest, treed = tree_of(sections, path)
    for key, groups in parse(section(sections, "registers", path),
                             [("clock", r"clock (\S+) (.+)"), ("tree", r"tree_cells ([0-9]+)"),
                              (None, r"clock_net_fanout [0-9]+")], f"{path} registers"):
        if key == "tree":
            verdict.figure(f"{corner}: {groups[0]} buffers and inverters in the clock network, at most {widest} "
                           f"flip-flops on one clock net" + ("" if treed else ", so no tree is built"))
            continue
        clock = groups[0]
        count, low, mean, high = spread(groups[1], f"{path} registers")
        setup = skews["setup"].get(clock, float("nan"))
        hold = skews["hold"].get(clock, float("nan"))
        with_srams = latencies.get(clock, (float("nan"), float("nan")))
        verdict.figure(f"{corner}: {clock}: {count:,} flip-flops, insertion delay {low:.1f} to {high:.1f} ps "
                       f"(mean {mean:.1f}, spread {high - low:.1f}), skew {setup:.1f} ps setup and {hold:.1f} ps hold, "
                       f"{with_srams[0]:.1f} to {with_srams[1]:.1f} ps with the SRAMs")

    ports = parse(section(sections, "ports", path),
                  [("tile", r"tile (.+)"), ("band", r"band (\S+) (.+)"), ("clock_pin", rf"clock_pin (\S+) ({NUMBER})")],
                  f"{path} ports")
    if level == "nlb_tile":
        for key, groups in ports:
            count, low, mean, high = spread(groups[0], f"{path} ports")
            verdict.figure(f"{corner}: {count} port registers, insertion delay {low:.1f} to {high:.1f} ps (mean {mean:.1f})")
        return

    # band stages against the tiles' port registers
    tile_path = tile_reports.get(corner)
    if tile_path is None:
        raise ReportError(f"no tile report at {corner} for the port latency")
    tile_sections = read_sections(tile_path)
    tile_ports = parse(section(tile_sections, "ports", tile_path), [("tile", r"tile (.+)")], f"{tile_path} ports")
    if len(tile_ports) != 1:
        raise ReportError(f"{tile_path}: no port registers")
    inside = spread(tile_ports[0][1][0], f"{tile_path} ports")[2]
    tile_treed = tree_of(tile_sections, tile_path)[1]
    pin_arrival = {groups[0]: float(groups[1]) for key, groups in ports if key == "clock_pin"}
    offsets = {}
    for key, groups in ports:
        if key != "band":
            continue
        tile = groups[0]
        count, low, mean, high = spread(groups[1], f"{path} ports")
        offsets[tile] = mean - (pin_arrival[tile] + inside)
        if not (treed and tile_treed):
            continue
        verdict.figure(f"{corner}: {tile}: band stage at {mean:.1f} ps ({count} registers, {low:.1f} to {high:.1f}), port "
                       f"registers at {pin_arrival[tile] + inside:.1f} ps ({pin_arrival[tile]:.1f} at the clock pin and "
                       f"{inside:.1f} inside), {offsets[tile]:+.1f} ps")
    if len(offsets) != 4:
        raise ReportError(f"{path}: band stages of {len(offsets)} tiles")
    untreed = [name for name, built in (("the engine", treed), ("the tile", tile_treed)) if not built]
    if untreed:
        verdict.judge("nlb_engine_port_latency", False, f"{corner}: not measurable before the clock tree of "
                      f"{' and '.join(untreed)}")
        return
    worst = max(offsets, key=lambda tile: abs(offsets[tile]))
    verdict.judge("nlb_engine_port_latency", abs(offsets[worst]) <= PORT_SKEW_PS,
                  f"{corner}: band stage {offsets[worst]:+.1f} ps from the port registers of {worst}, "
                  f"within {PORT_SKEW_PS:.0f} ps")


def check(arguments):
    verdict = Verdict(f"metrics {arguments.level}", arguments.pending)
    tile_reports = {}
    for path in arguments.tile_report:
        tile_reports[values(section(read_sections(path), "layout", path), f"{path} layout").get("corner")] = path
    if arguments.floorplan:
        floorplan_log(verdict, arguments.level, arguments.floorplan)
    else:
        verdict.figure("the floorplan check is not judged here")
    for index, path in enumerate(arguments.report):
        sections = read_sections(path)
        layout = values(section(sections, "layout", path), f"{path} layout")
        corner = layout.get("corner")
        if layout.get("level") != arguments.level or corner not in ("SS", "FF", "TT"):
            raise ReportError(f"{path}: report of {layout.get('level')} at {corner}, not of {arguments.level}")
        verdict.figure(f"{corner}: {layout['layout']}, parasitics from {layout['parasitics']}")
        if index == 0:
            layout_structure(verdict, arguments.level, path, sections, layout)
        layout_clocks(verdict, arguments.level, path, sections, corner, tile_reports)
    return verdict.finish()


# Flat timing of the engine

def flat(arguments):
    verdict = Verdict("flat timing", arguments.pending)
    for path in arguments.report:
        sections = read_sections(path)
        setting = {}
        for key, groups in parse(section(sections, "inputs", path),
                                 [("setting", r"(mode|corner|clocks) (\S+)"), (None, r"input \S+")], f"{path} inputs"):
            setting[groups[0]] = groups[1]
        if len(setting) != 3:
            raise ReportError(f"{path}: the mode, corner or clocks are not given")
        run = f"{setting['mode']} {setting['corner']}"

        # worst and total slack
        slack = {}
        for key, groups in parse(section(sections, "slack", path),
                                 [("worst", rf"worst slack (max|min) ({NUMBER})"), ("tns", rf"tns (max|min) ({NUMBER})")],
                                 f"{path} slack"):
            slack[key, groups[0]] = float(groups[1])
        if len(slack) != 4:
            raise ReportError(f"{path}: slack section incomplete")
        verdict.figure(f"{run}: with the ports, setup WNS {slack['worst', 'max']:.1f} ps, TNS "
                       f"{slack['tns', 'max']:.1f} ps, hold WNS {slack['worst', 'min']:.1f} ps, TNS "
                       f"{slack['tns', 'min']:.1f} ps (port budgets from the mean over every register)")

        # worst slack between registers, which the check judges
        internal = {}
        for key, groups in parse(section(sections, "internal", path),
                                 [("internal", rf"internal (max|min) ({NUMBER}) (\S+) (\S+)")],
                                 f"{path} internal"):
            internal[groups[0]] = (float(groups[1]), groups[2], groups[3])
        if len(internal) != 2:
            raise ReportError(f"{path}: internal section incomplete")
        verdict.judge("nlb_engine_flat_setup", internal["max"][0] >= 0,
                      f"{run}: setup WNS {internal['max'][0]:.1f} ps between registers, "
                      f"{internal['max'][1]} to {internal['max'][2]}")
        verdict.judge("nlb_engine_flat_hold", internal["min"][0] >= 0,
                      f"{run}: hold WNS {internal['min'][0]:.1f} ps between registers, "
                      f"{internal['min'][1]} to {internal['min'][2]}")
        section(sections, "worst_paths", path)
        for key, groups in parse(section(sections, "annotation", path),
                                 [("drivers", r"Found ([0-9]+) (unannotated|partially unannotated) drivers\.")],
                                 f"{path} annotation"):
            verdict.figure(f"{run}: {groups[0]} {groups[1]} drivers")

        # worst paths across the tile edges
        worst = {}
        for key, groups in parse(section(sections, "boundary", path),
                                 [("path", rf"path (\S+) (?:into|out_of) (max|min) ({NUMBER}) (\S+) (\S+)"),
                                  (None, r"path \S+ (?:into|out_of) (?:max|min) none")], f"{path} boundary"):
            tile, check_type, value, start, end = groups
            if check_type not in worst or float(value) < worst[check_type][0]:
                worst[check_type] = (float(value), start, end)
        if len(worst) != 2:
            raise ReportError(f"{path}: no path crosses a tile edge")
        for check_type, name in (("max", "setup"), ("min", "hold")):
            value, start, end = worst[check_type]
            verdict.figure(f"{run}: worst {name} slack across a tile edge {value:.1f} ps, {start} to {end}")

        # port skew
        arrivals = {}
        fanout = {}
        for key, groups in parse(section(sections, "port_skew", path),
                                 [("side", r"(band|tile) (\S+) (.+)"), ("fanout", r"fanout (\S+) ([0-9]+)")],
                                 f"{path} port_skew"):
            if key == "fanout":
                fanout[groups[0]] = int(groups[1])
            else:
                arrivals[groups[1], groups[0]] = spread(groups[2], f"{path} port_skew")
        tiles = sorted(fanout)
        if len(tiles) != 4 or len(arrivals) != 8:
            raise ReportError(f"{path}: port skew of {len(tiles)} tiles")
        if setting["clocks"] != "propagated":
            verdict.judge("nlb_engine_flat_port_skew", False, f"{run}: not measured with ideal clocks")
            continue
        skews = {}
        for tile in tiles:
            band = arrivals[tile, "band"]
            inside = arrivals[tile, "tile"]
            skews[tile] = band[2] - inside[2]
            verdict.figure(f"{run}: {tile}: band stage at {band[2]:.1f} ps ({band[1]:.1f} to {band[3]:.1f}), port "
                           f"registers at {inside[2]:.1f} ps ({inside[1]:.1f} to {inside[3]:.1f}), {skews[tile]:+.1f} ps")
        widest = max(fanout.values())
        if widest > TREE_LEAF_PINS:
            verdict.judge("nlb_engine_flat_port_skew", False,
                          f"{run}: not measurable before the clock tree, {widest} clock pins on one net")
            continue
        worst_tile = max(skews, key=lambda tile: abs(skews[tile]))
        verdict.judge("nlb_engine_flat_port_skew", abs(skews[worst_tile]) <= PORT_SKEW_PS,
                      f"{run}: band stage {skews[worst_tile]:+.1f} ps from the port registers of {worst_tile}, "
                      f"within {PORT_SKEW_PS:.0f} ps")
    return verdict.finish()


# Multicast stages

def multicast(arguments):
    verdict = Verdict("multicast slack", arguments.pending)
    rows = []
    for path in arguments.report:
        sections = read_sections(path)
        setting = values(section(sections, "inputs", path), f"{path} inputs")
        corner = setting.get("corner")
        verdict.figure(f"{corner}: {setting.get('layout')}, parasitics from {setting.get('parasitics')}, "
                       f"{setting.get('clocks')} clocks")
        slack = {}
        for key, groups in parse(section(sections, "stages", path),
                                 [(None, r"registers [0-3] [0-9]+"),
                                  ("path", rf"(into|out_of) ([0-3]) (max|min) ({NUMBER}) (\S+) (\S+)"),
                                  ("none", r"(into|out_of) ([0-3]) (max|min) none")], f"{path} stages"):
            if key == "none":
                raise ReportError(f"{path}: no {groups[0]} path of stage {groups[1]} for {groups[2]}")
            side, tile, check_type, value, start, end = groups
            slack[tile, side, check_type] = (float(value), start, end)
        tiles = sorted({tile for tile, side, check_type in slack})
        if tiles != ["0", "1", "2", "3"] or len(slack) != 16:
            raise ReportError(f"{path}: slack of {len(tiles)} stages")
        for tile in tiles:
            rows.append([corner, f"u_tile_{tile}"] + [f"{slack[tile, side, check_type][0]:.1f}"
                                                      for side in ("into", "out_of") for check_type in ("max", "min")])
        for check_type, key, bound in (("max", "nlb_engine_multicast_setup", MULTICAST_SETUP_PS),
                                       ("min", "nlb_engine_multicast_hold", 0.0)):
            where = min((item for item in slack if item[2] == check_type), key=lambda item: slack[item][0])
            value, start, end = slack[where]
            verdict.judge(key, value >= bound,
                          f"{corner}: worst {'setup' if check_type == 'max' else 'hold'} {value:.1f} ps, {start} to {end}, "
                          f"at least {bound:.0f} ps")

    # table for the run records
    heads = ["Corner", "Tile", "Setup into stage", "Hold into stage", "Setup stage to tile", "Hold stage to tile"]
    widths = [max(len(line[column]) for line in [heads] + rows) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    print("\nWorst slack in ps of the downlink register stage under each tile:\n")
    print(table)
    if arguments.table:
        Path(arguments.table).write_text(table)
    return verdict.finish()


# Detailed routing

def router(arguments):
    verdict = Verdict("router", arguments.pending)
    for level, log, report in arguments.level:
        # count the violations that the router's last check wrote
        if not Path(report).is_file():
            raise ReportError(f"missing report {report}")
        violations = 0
        for number, line in enumerate(Path(report).read_text().splitlines(), 1):
            if line.strip().startswith("violation type:"):
                violations += 1
            elif line.strip() and not re.match(r"\s+(srcs|bbox|comment|congestion information)\b", line):
                raise ReportError(f"{report}:{number}: unparsed line {line!r}")

        # read the wiring faults that the stage printed
        if not Path(log).is_file():
            raise ReportError(f"missing log {log}")
        faults = re.findall(r"^droute: ([0-9]+) wiring faults$", Path(log).read_text(), re.MULTILINE)
        if len(faults) != 1:
            raise ReportError(f"{log}: {len(faults)} lines of wiring faults, one expected")
        verdict.judge(f"{level}_router_drc", violations == 0 and int(faults[0]) == 0,
                      f"{violations} violations in {report}, {faults[0]} wiring faults")
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("check", help="layout metrics of one level")
    layout.add_argument("level", choices=["nlb_tile", "nlb_engine"])
    layout.add_argument("--floorplan", help="log of the floorplan check of the final layout")
    layout.add_argument("--report", action="append", required=True, help="metrics report of one corner")
    layout.add_argument("--tile-report", action="append", default=[], help="the tile's metrics report of one corner")
    layout.add_argument("--pending", help="pending list, whose keys excuse a miss")
    timing = commands.add_parser("flat", help="flat timing of the engine")
    timing.add_argument("--report", action="append", required=True, help="report of one mode and corner")
    timing.add_argument("--pending", help="pending list, whose keys excuse a miss")
    stages = commands.add_parser("multicast", help="slack of the multicast stages")
    stages.add_argument("--report", action="append", required=True, help="report of one corner")
    stages.add_argument("--table", help="file for the table")
    stages.add_argument("--pending", help="pending list, whose keys excuse a miss")
    routing = commands.add_parser("router", help="violations left by the detailed router")
    routing.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "REPORT"),
                         help="level, its routing stage's log and the router's violation report")
    routing.add_argument("--pending", help="pending list, whose keys excuse a miss")
    arguments = parser.parse_args()
    try:
        return {"check": check, "flat": flat, "multicast": multicast, "router": router}[arguments.command](arguments)
    except (ReportError, KeyError, ValueError) as error:
        print(f"metrics: FAIL, the report cannot be judged: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
