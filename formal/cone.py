#!/usr/bin/env python3
"""Forward cone of one net in a flattened design, checked for control sinks.

Reads the JSON that Yosys writes of the flattened RTL (after proc and opt with enables
extracted and no synchronous resets inferred), follows every bit that the seed net can reach,
and fails when the cone reaches a control sink:

* a flip-flop's enable, clock, reset, set or load pin;
* a latch (the clock gates' enable latches are the only latches);
* a memory's address, enable or clock port;
* an output port that is not listed with --allow-output;
* a data-dependent select or shift amount outside the arithmetic units named with
  --unit-file (the select pin of a mux, the index of a bit select, the amount of a shift);
* a named net that starts with a prefix given with --outside, which the caller holds to be
  unchanged (other instances, or values that the change must not reach).

Every bit that a cell's input can change is taken as changed: bit for bit through the bitwise
cells and a mux's data inputs, and onto every output bit for all other cells. Through a flop,
data goes from D to Q bit for bit. A memory written with a bit of the cone counts every read of
that memory as changed. Traversal stops at the nets given with --cut, which the caller proves
equal by other means.

Exit status: 0 when no control sink is reached, 1 when one is (with the nearest ones and their
paths printed), 2 when the input can't be read or the seed is not found.
"""

import argparse
import collections
import json
import sys

FLOPS = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$dffsr', '$dffsre',
         '$aldff', '$aldffe'}
BITWISE = {'$and', '$or', '$xor', '$xnor', '$not', '$bwmux'}
SELECTS = {('$mux', 'S'), ('$pmux', 'S'), ('$bwmux', 'S'), ('$bmux', 'S'), ('$demux', 'S'),
           ('$shiftx', 'B'), ('$shift', 'B'), ('$shl', 'B'), ('$shr', 'B'), ('$sshl', 'B'),
           ('$sshr', 'B')}


def source_file(cell):
    src = cell['attributes'].get('src', '')
    return src.split('|')[0].split(':')[0]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('json')
    ap.add_argument('--top', required=True)
    ap.add_argument('--seed', required=True)
    ap.add_argument('--cut', action='append', default=[])
    ap.add_argument('--allow-output', action='append', default=[])
    ap.add_argument('--unit-file', action='append', default=[])
    ap.add_argument('--outside', action='append', default=[])
    ap.add_argument('--show', type=int, default=3)
    args = ap.parse_args()

    try:
        design = json.load(open(args.json))
        top = design['modules'][args.top]
    except (OSError, ValueError, KeyError) as err:
        print(f'cone: cannot read {args.json}: {err}')
        return 2
    cells = top['cells']
    nets = top['netnames']

    readers = collections.defaultdict(list)
    memory_reads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input':
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers[bit].append((name, port, index))
        if cell['type'] == '$memrd_v2':
            memory_reads[cell['parameters']['MEMID']].append(name)

    def net_bits(name):
        if name not in nets:
            return None
        return [b for b in nets[name]['bits'] if isinstance(b, int)]

    seeds = net_bits(args.seed)
    if not seeds:
        print(f'cone: seed {args.seed} not found in {args.top}')
        return 2
    cut = set()
    for name in args.cut:
        bits = net_bits(name)
        if not bits:
            print(f'cone: cut net {name} not found in {args.top}')
            return 2
        cut.update(bits)

    # breadth first, so that the first sinks found are the nearest
    seen = set(seeds)
    parent = {}
    queue = collections.deque(seeds)
    sinks = {}
    selects = collections.Counter()

    def reach(bit, frm, via):
        if isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            parent[bit] = (frm, via)
            queue.append(bit)

    def sink(kind, name, bit):
        if (kind, name) not in sinks:
            sinks[(kind, name)] = bit

    while queue:
        bit = queue.popleft()
        if bit in cut:
            continue
        for name, port, index in readers[bit]:
            cell = cells[name]
            kind = cell['type']
            conn = cell['connections']
            if (kind, port) in SELECTS:
                where = source_file(cell)
                if where in args.unit_file:
                    selects[where] += 1
                else:
                    sink(f'{kind} {port} outside the units', name, bit)
            if kind in FLOPS:
                if port == 'D':
                    reach(conn['Q'][index], bit, name)
                else:
                    sink(f'{kind} {port}', name, bit)
            elif kind == '$dlatch':
                sink(f'{kind} {port}', name, bit)
            elif kind.startswith('$mem'):
                if kind == '$memwr_v2' and port == 'DATA':
                    for read in memory_reads[cell['parameters']['MEMID']]:
                        for out in cells[read]['connections']['DATA']:
                            reach(out, bit, name)
                else:
                    sink(f'{kind} {port}', name, bit)
            elif kind in BITWISE and len(conn[port]) == len(conn['Y']):
                reach(conn['Y'][index], bit, name)
            elif kind == '$mux' and port in ('A', 'B'):
                reach(conn['Y'][index], bit, name)
            else:
                for out_port, bits in conn.items():
                    if cell['port_directions'].get(out_port) == 'output':
                        for out in bits:
                            reach(out, bit, name)

    names = {}
    for name, net in nets.items():
        for index, b in enumerate(net['bits']):
            if isinstance(b, int) and (b not in names or len(name) < len(names[b][0])):
                names[b] = (name, index)

    outputs = {}
    for name, port in top['ports'].items():
        if port['direction'] == 'output':
            hit = [b for b in port['bits'] if b in seen]
            if hit:
                outputs[name] = hit
                if name not in args.allow_output:
                    sink('output port', name, hit[0])

    for prefix in args.outside:
        matched = [name for name in nets if name.startswith(prefix)]
        if not matched:
            print(f'cone: no net starts with {prefix}')
            return 2
        hit = [name for name in matched if any(b in seen for b in nets[name]['bits'])]
        print(f'cone: outside {prefix}: {len(hit)} of {len(matched)} nets reached')
        for name in hit:
            sink('net held unchanged', name, next(b for b in nets[name]['bits'] if b in seen))

    print(f'cone: {args.seed}: {len(seen)} bits reached, cut at {len(cut & seen)} bits of '
          f'{" ".join(args.cut) or "no net"}')
    for name, hit in sorted(outputs.items()):
        print(f'cone: output {name}: {len(hit)} bits')
    for where, count in sorted(selects.items()):
        print(f'cone: data select inside {where}: {count} pins')

    def path(bit):
        steps = []
        while bit is not None:
            net = names.get(bit, (f'bit {bit}', 0))
            link = parent.get(bit)
            via = ''
            if link:
                cell = cells[link[1]]
                via = f'  <- {cell["type"]} {cell["attributes"].get("src", "").split("|")[0]}'
            steps.append(f'    {net[0]}[{net[1]}]{via}')
            bit = link[0] if link else None
        return steps

    if sinks:
        kinds = collections.Counter(kind for kind, _ in sinks)
        for kind, count in sorted(kinds.items()):
            print(f'cone: control sink {kind}: {count}')
        for (kind, name), bit in list(sinks.items())[:args.show]:
            where = cells[name]['attributes'].get('src', '') if name in cells else name
            print(f'cone: nearest sink {kind} {where}')
            print('\n'.join(path(bit)))
        print(f'FAIL cone: {args.seed} reaches {len(sinks)} control sinks')
        return 1
    print(f'PASS cone: {args.seed} reaches no enable, clock, reset, latch, memory address or '
          f'enable, output other than {" ".join(args.allow_output) or "none"}, select outside '
          f'the units, or net held unchanged')
    return 0


if __name__ == '__main__':
    sys.exit(main())
