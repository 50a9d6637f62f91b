#!/usr/bin/env python3
# Scan chains traced through a netlist

import argparse
import re
import sys
import time
from collections import Counter

from netlist_read import NetlistError, read_cell_pins, read_netlist

START = time.monotonic()


def report(message):
    print(f"scan_chains: [{time.monotonic() - START:5.1f} s] {message}", flush=True)


class ChainError(Exception):
    pass


class Level:
    """One module's connectivity, with the chains of its blocks as pass-through arcs."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.scan_cells = []
        self.opaque = Counter()

        # Follow assigns as buffers
        # The netlist writer joins two ports on one net by an assign.
        self.aliases = {}
        self.alias_source = {}
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)
            self.alias_source[target] = source

        # Collect the loads and the driver of every net
        self.drivers = {}
        self.roots = {}
        for instance in module.instances.values():
            if instance.cell in cells:
                directions = cells[instance.cell]["pins"]
            elif instance.cell in blocks:
                directions = blocks[instance.cell].pin_directions
            else:
                if instance.pins:
                    self.opaque[instance.cell] += 1
                continue
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise ChainError(f"{instance.name}: {instance.cell} has no pin {pin}")
                names = pin_bits(pin, len(bits))
                for name, net in zip(names, bits):
                    if directions[pin] == "input":
                        self.loads.setdefault(net, []).append((instance, name))
                    elif directions[pin] == "output":
                        self.drivers[net] = (instance, name)
            if instance.cell in cells and is_scan_cell(cells[instance.cell]):
                self.scan_cells.append(instance)

    def follow(self, net):
        """Scan inputs, block chain inputs and output ports that a net reaches through
        buffers and inverters, each with the inversions on its way."""
        reached = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.directions.get(net.split("[")[0]) == "output":
                reached.append(("port", net, inversions))
            for alias in self.aliases.get(net, []):
                queue.append((alias, inversions))
            for instance, pin in self.loads.get(net, []):
                if instance.cell in self.blocks:
                    if pin in self.blocks[instance.cell].arcs:
                        reached.append(("block", (instance, pin), inversions))
                    continue
                cell = self.cells[instance.cell]
                if pin == "SI" and is_scan_cell(cell):
                    reached.append(("flop", instance, inversions))
                    continue
                repeater = repeater_kind(cell)
                if repeater is None:
                    continue
                output = single_output(instance, cell)
                if output is not None:
                    queue.append((output, inversions + (repeater == "not")))
        return reached

    def clock_root(self, net):
        """Input port that a clock net comes from through repeaters and clock gates, marked
        with ~ when an odd number of inverters lies on the way."""
        start = net
        if start in self.roots:
            return self.roots[start]
        inversions = 0
        for _ in range(100):
            if net in self.alias_source:
                net = self.alias_source[net]
                continue
            if self.module.directions.get(net.split("[")[0]) == "input":
                root = ("~" if inversions % 2 else "") + net
                self.roots[start] = root
                return root
            if net not in self.drivers:
                raise ChainError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin = self.drivers[net]
            cell = self.cells.get(instance.cell)
            if cell is not None and repeater_kind(cell) is not None:
                inversions += repeater_kind(cell) == "not"
                net = single_input(instance, cell)
            elif cell is not None and is_clock_gate(cell):
                net = instance.pins["CLK"][0]
            else:
                raise ChainError(f"{self.module.name}: clock net {net} is driven by {instance.name} "
                                 f"({instance.cell}), not by a repeater or clock gate")
            if net is None:
                raise ChainError(f"{self.module.name}: clock path from {start} stops at an open pin of "
                                 f"{instance.name}")
        raise ChainError(f"{self.module.name}: clock net {start} passes over 100 cells")

    def stage_clock(self, kind, target):
        """Clock root of a scan flip-flop or of a block chain."""
        if kind == "flop":
            bits = target.pins.get("CLK", [])
            if not bits:
                raise ChainError(f"{self.module.name}: {target.name} has no clock")
            return self.clock_root(bits[0])
        instance, pin = target
        arc = self.blocks[instance.cell].arcs[pin]
        name = arc["clock"].lstrip("~")
        bits = instance.pins.get(name, [])
        if len(bits) != 1:
            raise ChainError(f"{self.module.name}: {instance.name} pin {name} is open")
        root = self.clock_root(bits[0])
        if arc["clock"].startswith("~"):
            root = root[1:] if root.startswith("~") else "~" + root
        return root

    def trace(self, chain):
        """Walk chain from scan_in[chain] to scan_out[chain]: its stages and inversions."""
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        stages = []
        clocks = set()
        length = 0
        inversions = 0
        visited = set()
        while True:
            reached = self.follow(net)
            ports = [item for item in reached if item[0] == "port" and re.match(r"scan_out\[", item[1])]
            onward = [item for item in reached if item[0] != "port"]
            if any(item[1] != end for item in ports):
                raise ChainError(f"{self.module.name} chain {chain} reaches {ports[0][1]} after {length} "
                                 f"flip-flops")
            if ports and onward:
                raise ChainError(f"{self.module.name} chain {chain} reaches {end} and {len(onward)} scan inputs "
                                 f"after {length} flip-flops")
            if ports:
                return {"length": length, "inversions": inversions + ports[0][2], "stages": stages,
                        "clocks": sorted(clocks)}
            if len(onward) != 1:
                raise ChainError(f"{self.module.name} chain {chain} continues into {len(onward)} scan inputs "
                                 f"after {length} flip-flops, not one")
            kind, target, path_inversions = onward[0]
            inversions += path_inversions
            clocks.add(self.stage_clock(kind, target))
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"{self.module.name} chain {chain} runs in a loop at {target.name}")
                visited.add(target.name)
                output = "QN" if "QN" in target.pins else "Q"
                bits = target.pins.get(output, [])
                if not bits:
                    raise ChainError(f"{self.module.name} chain {chain} stops at {target.name}, whose {output} "
                                     f"is open")
                stages.append(target.name)
                length += 1
                inversions += output == "QN"
                net = bits[0]
            else:
                instance, pin = target
                arc = self.blocks[instance.cell].arcs[pin]
                stages.append(f"{instance.name} {arc['name']} ({arc['length']} flip-flops)")
                length += arc["length"]
                inversions += arc["inversions"]
                out_pin = arc["output"]
                net = block_pin_net(instance, out_pin)
                if net is None:
                    raise ChainError(f"{self.module.name} chain {chain}: {instance.name} pin {out_pin} is open")


class Block:
    """A traced module seen from the level above: pin directions and chain arcs."""

    def __init__(self, module, chains):
        self.pin_directions = {port: module.directions[port] for port in module.ports}
        self.arcs = {}
        for chain, result in chains.items():
            self.arcs[f"scan_in[{chain}]"] = {
                "name": f"chain {chain}", "output": f"scan_out[{chain}]",
                "length": result["length"], "inversions": result["inversions"],
                "clock": result["clocks"][0] if result["clocks"] else ""}


def pin_bits(pin, width):
    if width == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]


def block_pin_net(instance, pin_bit):
    match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
    name, index = match.group(1), int(match.group(2))
    bits = instance.pins.get(name, [])
    if index >= len(bits):
        return None
    return bits[len(bits) - 1 - index]


def is_scan_cell(cell):
    pins = cell["pins"]
    return pins.get("SI") == "input" and (pins.get("QN") == "output" or pins.get("Q") == "output")


def repeater_kind(cell):
    pins = cell["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and len(cell["functions"]) == 1:
        return cell["functions"][0]
    return None


def is_clock_gate(cell):
    pins = cell["pins"]
    return pins.get("GCLK") == "output" and pins.get("CLK") == "input"


def single_input(instance, cell):
    for pin, direction in cell["pins"].items():
        if direction == "input":
            bits = instance.pins.get(pin, [])
            return bits[0] if bits else None
    return None


def single_output(instance, cell):
    for pin, direction in cell["pins"].items():
        if direction == "output":
            bits = instance.pins.get(pin, [])
            return bits[0] if bits else None
    return None


def trace_level(module, cells, blocks, max_chains=None, block_chains=None):
    level = Level(module, cells, blocks)
    inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
    outputs = [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]
    if not inputs or len(inputs) != len(outputs):
        raise ChainError(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    report(f"{module.name}: {len(module.instances)} instances, {len(level.scan_cells)} scan flip-flops, "
           f"{len(inputs)} chains")
    for cell, count in sorted(level.opaque.items()):
        noun = "instance" if count == 1 else "instances"
        report(f"{module.name}: {cell} has no cell model, so paths end at its pins ({count} {noun})")

    # Trace every chain
    chains = {}
    for chain in range(len(inputs)):
        chains[chain] = level.trace(chain)
        result = chains[chain]
        parity = "odd" if result["inversions"] % 2 else "even"
        clocks = " and ".join(result["clocks"]) or "no clock"
        report(f"{module.name} chain {chain}: {result['length']} flip-flops, {result['inversions']} inversions "
               f"({parity}), shifts on {clocks}")
        if len(result["clocks"]) > 1:
            raise ChainError(f"{module.name} chain {chain} mixes the clocks {clocks}")

    # Hold every scan flip-flop to one chain
    placed = Counter(stage for result in chains.values() for stage in result["stages"])
    twice = [name for name, count in placed.items() if count > 1]
    if twice:
        raise ChainError(f"{module.name}: {len(twice)} flip-flops on more than one chain, first {twice[0]}")
    missing = [instance.name for instance in level.scan_cells if instance.name not in placed]
    if missing:
        raise ChainError(f"{module.name}: {len(missing)} scan flip-flops on no chain, first {missing[0]}")

    # Hold every chain of every block instance to one chain of the level
    block_stages = set()
    for instance in module.instances.values():
        if instance.cell not in blocks:
            continue
        for arc in blocks[instance.cell].arcs.values():
            stage = f"{instance.name} {arc['name']} ({arc['length']} flip-flops)"
            if stage not in placed:
                raise ChainError(f"{module.name}: {instance.name} {arc['name']} is on no chain")
            block_stages.add(stage)

    # Hold each block chain alone on its numbered chain of the level
    unnumbered = [instance.name for instance in module.instances.values()
                  if instance.cell in blocks and instance.name not in (block_chains or {})]
    if block_chains and unnumbered:
        raise ChainError(f"{module.name}: block instance {unnumbered[0]} has no chain numbers")
    for name, first in (block_chains or {}).items():
        instance = module.instances.get(name)
        if instance is None or instance.cell not in blocks:
            raise ChainError(f"{module.name} has no block instance {name}")
        for pin, arc in blocks[instance.cell].arcs.items():
            number = first + int(arc["name"].split()[-1])
            stage = f"{instance.name} {arc['name']} ({arc['length']} flip-flops)"
            if chains.get(number, {}).get("stages") != [stage]:
                raise ChainError(f"{module.name} chain {number} does not hold {name} {arc['name']} alone")

    # Count the level's own chains against the limit
    own = [chain for chain, result in chains.items() if not block_stages.intersection(result["stages"])]
    if max_chains is not None and len(own) > max_chains:
        raise ChainError(f"{module.name} has {len(own)} chains of its own, over the limit of {max_chains}")
    report(f"{module.name}: {len(own)} chains of its own"
           + (f", limit {max_chains}" if max_chains is not None else "")
           + (f", {len(chains) - len(own)} carrying block chains" if block_stages else ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--table", required=True, help="chain lengths and inversions for the testbench")
    parser.add_argument("--order", required=True, help="chain order report")
    parser.add_argument("--max-chains", action="append", default=[], metavar="MODULE=N",
                        help="most chains of a module's own flip-flops")
    parser.add_argument("--block-chains", action="append", default=[], metavar="INSTANCE=FIRST",
                        help="level chain that carries chain 0 of a block instance")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("blocks", nargs="*", help="netlists of the blocks it instantiates")
    options = parser.parse_args()
    max_chains = {name: int(count) for name, count in (item.split("=") for item in options.max_chains)}
    block_chains = {name: int(first) for name, first in (item.split("=") for item in options.block_chains)}

    try:
        cells = read_cell_pins(options.cells)
        report(f"{len(cells)} cell models read from {options.cells}")

        # Trace the blocks first
        blocks = {}
        for path in options.blocks:
            for module in read_netlist(path):
                report(f"read block {module.name} from {path}")
                blocks[module.name] = Block(module, trace_level(module, cells, {}, max_chains.get(module.name)))

        modules = read_netlist(options.netlist)
        if len(modules) != 1:
            raise ChainError(f"{options.netlist} holds {len(modules)} modules, not one")
        top = modules[0]
        report(f"read {top.name} from {options.netlist}")
        chains = trace_level(top, cells, blocks, max_chains.get(top.name), block_chains)
    except (ChainError, NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    # Write the table for the testbench
    with open(options.table, "w") as table:
        table.write(f"// Scan chains of {top.name}, written by flow/scan_chains.py from {options.netlist}\n")
        table.write("// Per chain: flip-flops, inversions\n")
        for chain, result in chains.items():
            table.write(f"{result['length']:08x} {result['inversions']:08x} // chain {chain}\n")

    # Write the chain order
    with open(options.order, "w") as order:
        order.write(f"# Scan chain order of {top.name}, written by flow/scan_chains.py from {options.netlist}\n")
        for chain, result in chains.items():
            order.write(f"# chain {chain}: {result['length']} flip-flops, {result['inversions']} inversions, "
                        f"shifts on {' and '.join(result['clocks'])}\n")
            for position, stage in enumerate(result["stages"]):
                order.write(f"{chain} {position} {stage}\n")

    lengths = [result["length"] for result in chains.values()]
    report(f"{top.name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
           f"{sum(lengths)} in all, written to {options.table} and {options.order}")


if __name__ == "__main__":
    main()
