#!/usr/bin/env python3
"""usage: handoff_chains.py --map MAP --part-map MAP --top-netlist V --part-netlist V --lefs LEF...
                         --shift-sdc SDC [--chains N] -o CSV"""

import argparse
import collections
import csv
import os
import re
import sys

from chain_map import read_chain_map

TOP = "seafarer_vrf"
PART = "vrf_part"
TOP_SCOPE = ""

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
GENERATED = re.compile(r"create_generated_clock\s+-name\s+(\S+)\s.*\[get_pins\s+\{?([^\s}\]]+)/(\w+)\}?\]")


def fail(message):
    print(f"handoff chains: FAIL: {message}")
    sys.exit(1)


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))


def lef_directions(paths):
    """Pin directions of every LEF macro, as {macro: {pin: INPUT|OUTPUT|INOUT}}."""
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                directions[macro][pin] = words[1]
                directions[macro].setdefault(pin.split("[")[0], words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = 0

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("mark", mark)


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            fail(f"{self.path}: cannot read the netlist near token {self.at} ({item[1]!r}), "
                 f"expected {value or kind}")
        self.at += 1
        return item[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ("mark", ","):
                self.take()
                bits += self.expression(module)
            self.take("mark", "}")
            return bits
        if kind == "const":
            self.take()
            width = int(value.split("'")[0] or 1)
            return [None] * width
        name = self.take("id")
        if self.peek() == ("mark", "["):
            self.take()
            high = self.take("num")
            low = high
            if self.peek() == ("mark", ":"):
                self.take()
                low = self.take("num")
            self.take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("id", "module")
            module = Module(self.take("id"))
            self.skip_to(";")
            while True:
                word = self.take("id")
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    span = None
                    if self.peek() == ("mark", "["):
                        self.take()
                        high = self.take("num")
                        self.take("mark", ":")
                        span = (high, self.take("num"))
                        self.take("mark", "]")
                    while True:
                        name = self.take("id")
                        if span:
                            module.ranges[name] = span
                        if word != "wire":
                            module.directions[name] = word
                        if self.take("mark") == ";":
                            break
                elif word == "assign":
                    target = self.expression(module)
                    self.take("mark", "=")
                    source = self.expression(module)
                    self.take("mark", ";")
                    if len(target) != len(source):
                        fail(f"{self.path}: an assign of {len(source)} bits to {len(target)}")
                    module.assigns += 1
                    module.instances[f"assign#{module.assigns}"] = ("assign", {"A": source, "Y": target})
                else:
                    name = self.take("id")
                    pins = {}
                    self.take("mark", "(")
                    while self.peek() != ("mark", ")"):
                        self.take("mark", ".")
                        pin = self.take("id")
                        self.take("mark", "(")
                        pins[pin] = self.expression(module) if self.peek() != ("mark", ")") else []
                        self.take("mark", ")")
                        if self.peek() == ("mark", ","):
                            self.take()
                    self.take("mark", ")")
                    self.take("mark", ";")
                    module.instances[name] = (word, pins)
            found[module.name] = module
        return found


class Design:
    """The top and the partition, connected pin by pin; a scope is a partition instance, or
    TOP_SCOPE for the top."""

    def __init__(self, top, part, directions):
        self.modules = {TOP: top, PART: part}
        self.directions = directions
        self.loads = {}
        self.outputs = {}
        for module in (top, part):
            loads = collections.defaultdict(list)
            outputs = {}
            for name, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits)), bits):
                        if net is None:
                            continue
                        direction = self.direction(cell, pin)
                        if direction == "input":
                            loads[net].append((name, pin_bit))
                        elif direction == "output":
                            outputs[(name, pin_bit)] = net
            self.loads[module.name] = loads
            self.outputs[module.name] = outputs
        self.part_pins = {}
        for name, (cell, pins) in top.instances.items():
            if cell == PART:
                for pin, bits in pins.items():
                    for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits)), bits):
                        self.part_pins[(name, pin_bit)] = net

    def pin_bits(self, cell, pin, width):
        if cell == PART:
            bits = self.modules[PART].bits(pin)
            if len(bits) != width:
                fail(f"{PART} pin {pin} has {len(bits)} bits, connected to {width}")
            return bits
        return [pin] * width if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, cell, pin):
        if cell == "assign":
            return "input" if pin == "A" else "output"
        if cell == PART:
            return self.modules[PART].directions.get(pin)
        macro = self.directions.get(cell)
        if macro is None or pin not in macro:
            fail(f"no LEF direction for pin {pin} of {cell}")
        return macro[pin].lower()

    def module(self, scope):
        return self.modules[TOP] if scope == TOP_SCOPE else self.modules[PART]

    def cell(self, scope, name):
        instance = self.module(scope).instances.get(name)
        return instance[0] if instance else None

    def net_of(self, scope, name, pin):
        return self.outputs[self.module(scope).name].get((name, pin))

    def fanout(self, scope, net):
        """States one step on from a net: the loads, and the net outside when it leaves a partition."""
        module = self.module(scope)
        steps = [("pin", scope, name, pin) for name, pin in self.loads[module.name].get(net, [])]
        if scope != TOP_SCOPE and module.directions.get(net.split("[")[0]) == "output":
            outside = self.part_pins.get((scope, net))
            if outside is not None:
                steps.append(("net", TOP_SCOPE, outside))
        if scope == TOP_SCOPE and module.directions.get(net.split("[")[0]) == "output":
            steps.append(("port", net))
        return steps

    def trace(self, scope, net, targets):
        """Targets reached from a net through buffers, inverters and partition pins, each with the
        number of inversions on the way."""
        found = []
        seen = set()
        queue = collections.deque([(scope, net, 0)])
        while queue:
            scope, net, inversions = queue.popleft()
            if (scope, net) in seen:
                continue
            seen.add((scope, net))
            for step in self.fanout(scope, net):
                if step[0] == "net":
                    queue.append((step[1], step[2], inversions))
                    continue
                key = step if step[0] == "port" else step[:4]
                if key in targets:
                    found.append((key, inversions))
                    continue
                if step[0] == "port":
                    continue
                _, scope_here, name, pin = step
                cell = self.cell(scope_here, name)
                if scope_here == TOP_SCOPE and cell == PART:
                    queue.append((name, pin, inversions))
                elif cell == "assign" or re.match(r"(BUF|HB)", cell):
                    queue.append((scope_here, self.net_of(scope_here, name, "Y" if cell != "assign"
                                                          else pin.replace("A", "Y")), inversions))
                elif re.match(r"(CK)?INV", cell):
                    queue.append((scope_here, self.net_of(scope_here, name, "Y"), inversions + 1))
        return found

    def clock_sources(self, gates):
        """For every register clock pin that a group gate reaches, the gate's clocks. The search
        runs forward through any cell but registers, and through a clock gate's CLK pin alone."""
        reached = collections.defaultdict(set)
        for clock, (name, pin) in gates.items():
            net = self.net_of(TOP_SCOPE, name, pin)
            if net is None:
                fail(f"the gate of {clock}, {name}/{pin}, is not in the top netlist")
            seen = set()
            queue = collections.deque([(TOP_SCOPE, net)])
            while queue:
                scope, net = queue.popleft()
                if (scope, net) in seen or net is None:
                    continue
                seen.add((scope, net))
                for step in self.fanout(scope, net):
                    if step[0] == "net":
                        queue.append(step[1:])
                        continue
                    if step[0] == "port":
                        continue
                    _, scope_here, name_here, pin_here = step
                    cell = self.cell(scope_here, name_here)
                    if scope_here == TOP_SCOPE and cell == PART:
                        queue.append((name_here, pin_here))
                    elif re.match(r"(SDF|DFF|DLL|DHL|ASYNC)", cell) or cell.startswith("fakeregfile"):
                        reached[(scope_here, name_here, pin_here)].add(clock)
                    elif cell.startswith("ICG"):
                        if pin_here == "CLK":
                            queue.append((scope_here, self.net_of(scope_here, name_here, "GCLK")))
                    elif cell == "assign":
                        queue.append((scope_here, self.net_of(scope_here, name_here, pin_here.replace("A", "Y"))))
                    else:
                        queue.extend((scope_here, self.net_of(scope_here, name_here, output))
                                     for output, direction in self.directions[cell].items() if direction == "OUTPUT")
        return reached


def read_map(path):
    try:
        return read_chain_map(path)
    except ValueError as error:
        fail(str(error))


def read_gates(path):
    """The group gate of each generated clock, as {clock: (instance, pin)}."""
    gates = {}
    for line in open(path):
        match = GENERATED.search(line)
        if match:
            gates[match.group(1)] = (match.group(2), match.group(3))
    if not gates:
        fail(f"{path} creates no generated clock on a gate pin")
    return gates


def split_instance(path):
    scope, _, name = path.rpartition("/")
    return scope, name


def element_pins(design, cell):
    """Scan input, output and whether the output inverts, for a chain element's cell."""
    pins = design.directions.get(cell)
    if pins is None:
        fail(f"no LEF macro {cell}")
    into = "SI" if "SI" in pins else "D"
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if into not in pins or len(outputs) != 1:
        fail(f"{cell} is neither a scan flop nor a latch with one output")
    return into, outputs[0], outputs[0] == "QN"


def one_path(found, source, target):
    parities = {inversions % 2 for _, inversions in found}
    if not found:
        fail(f"no path through buffers from {source} to {target} in the netlists")
    if len(parities) > 1:
        fail(f"{source} reaches {target} both inverted and not")
    return parities.pop()


def label(scope, name, pin=None):
    text = f"{scope}/{name}" if scope else name
    return f"{text}/{pin}" if pin else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--part-map", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    require([args.map, args.part_map, args.top_netlist, args.part_netlist, args.shift_sdc] + args.lefs)

    chains = read_map(args.map)
    part_chains = read_map(args.part_map)
    if sorted(chains) != list(range(args.chains)):
        fail(f"{args.map} holds chains {sorted(chains)}, not 0 to {args.chains - 1}")
    directions = lef_directions(args.lefs)
    top = Parser(args.top_netlist).modules().get(TOP)
    part = Parser(args.part_netlist).modules().get(PART)
    if top is None or part is None:
        fail(f"the netlists hold no module {TOP if top is None else PART}")
    design = Design(top, part, directions)
    gates = read_gates(args.shift_sdc)
    clocks = design.clock_sources(gates)

    # registers of the netlists, each partition counted once for each instance
    scopes = [TOP_SCOPE] + sorted(name for name, (cell, _) in top.instances.items() if cell == PART)
    flops, latches, others = set(), set(), collections.Counter()
    for scope in scopes:
        for name, (cell, _) in design.module(scope).instances.items():
            if cell.startswith("SDFH"):
                flops.add((scope, name))
            elif cell.startswith("DLL"):
                latches.add((scope, name))
            elif re.match(r"(DFF|DHL|ASYNC|SDF)", cell):
                others[cell] += 1

    # the map against the netlists
    mapped_flops, mapped_latches = set(), set()
    for chain, elements in chains.items():
        for element in elements:
            key = split_instance(element["instance"])
            cell = design.cell(*key)
            if cell is None:
                fail(f"chain {chain}: {element['instance']} is in no netlist")
            kind = mapped_flops if cell.startswith("SDFH") else mapped_latches if cell.startswith("DLL") else None
            if kind is None:
                fail(f"chain {chain}: {element['instance']} is a {cell}, neither a scan flop nor a lockup latch")
            if key in mapped_flops or key in mapped_latches:
                fail(f"chain {chain}: {element['instance']} stands in the map twice")
            kind.add(key)
    for name, mapped, found in (("scan flops", mapped_flops, flops), ("lockup latches", mapped_latches, latches)):
        if mapped != found:
            missing = sorted(label(*key) for key in found - mapped)
            extra = sorted(label(*key) for key in mapped - found)
            fail(f"the map holds {len(mapped)} {name} and the netlists {len(found)}: "
                 f"{len(missing)} on no chain ({', '.join(missing[:3])}), "
                 f"{len(extra)} not in the netlists ({', '.join(extra[:3])})")

    # scan_in and scan_out ports of each chain
    firsts = {}
    for chain, elements in chains.items():
        scope, name = split_instance(elements[0]["instance"])
        into, _, _ = element_pins(design, design.cell(scope, name))
        firsts[("pin", scope, name, into)] = chain
    outlets = {("port", bit) for bit in top.bits("scan_out")}
    entry = {}
    for bit in top.bits("scan_in"):
        found = design.trace(TOP_SCOPE, bit, firsts)
        if len(found) > 1:
            fail(f"{bit} feeds more than one chain")
        if found:
            chain = firsts[found[0][0]]
            if chain in entry:
                fail(f"chain {chain} starts from both {entry[chain][0]} and {bit}")
            entry[chain] = (bit, found[0][1] % 2)

    rows = []
    summary = []
    for chain in sorted(chains):
        elements = chains[chain]
        if chain not in entry:
            fail(f"no scan_in port reaches chain {chain}")
        port_in, polarity = entry[chain]

        # connections and polarity, element by element
        for index, element in enumerate(elements):
            scope, name = split_instance(element["instance"])
            _, output, inverts = element_pins(design, design.cell(scope, name))
            polarity ^= inverts
            written = "inverted" if polarity else "true"
            if element["polarity"] is not None and element["polarity"] != written:
                fail(f"chain {chain}: {element['instance']} drives {written} data, the map says {element['polarity']}")
            net = design.net_of(scope, name, output)
            if index + 1 < len(elements):
                after_scope, after_name = split_instance(elements[index + 1]["instance"])
                into, _, _ = element_pins(design, design.cell(after_scope, after_name))
                target = ("pin", after_scope, after_name, into)
                polarity ^= one_path(design.trace(scope, net, {target}), label(scope, name, output),
                                     label(after_scope, after_name, into))
            else:
                found = design.trace(scope, net, outlets)
                ports = {key[1] for key, _ in found}
                if len(ports) != 1:
                    fail(f"chain {chain} ends at {len(ports)} scan_out ports, not one")
                port_out = ports.pop()
                polarity ^= one_path(found, label(scope, name, output), port_out)

        # segments: runs of one level, each closed by its lockup latch
        segments = []
        for element in elements:
            scope, name = split_instance(element["instance"])
            if not segments or segments[-1]["scope"] != scope:
                segments.append({"scope": scope, "names": []})
            segments[-1]["names"].append(name)
        chain_flops = 0
        for number, segment in enumerate(segments, start=1):
            scope, names = segment["scope"], segment["names"]
            where = scope or "top"
            latch = [name for name in names if design.cell(scope, name).startswith("DLL")]
            if len(latch) != 1 or latch[0] != names[-1]:
                fail(f"chain {chain}: the segment in {where} does not end on its one lockup latch")
            sources = set()
            for name in names:
                reached = clocks.get((scope, name, "CLK"))
                if not reached:
                    fail(f"chain {chain}: no group gate reaches {label(scope, name, 'CLK')}")
                sources |= reached
            if len(sources) != 1:
                fail(f"chain {chain}: the segment in {where} shifts on {', '.join(sorted(sources))}")
            if scope:
                own = [number for number, own_elements in part_chains.items()
                       if [item["instance"] for item in own_elements] == names]
                if not own:
                    fail(f"chain {chain}: the segment in {scope} is no chain of the partition's own map")
            segment["clock"] = sources.pop()
            segment["flops"] = len(names) - 1
            segment["latch"] = label(scope, latch[0])
            chain_flops += segment["flops"]
        shared = sorted({segment["clock"] for segment in segments
                         if [other["clock"] for other in segments].count(segment["clock"]) > 1})
        if shared:
            fail(f"chain {chain}: more than one level shifts on {', '.join(shared)}")
        for number, segment in enumerate(segments, start=1):
            scope = segment["scope"]
            rows.append([chain, port_in, port_out, chain_flops, "inverted" if polarity else "true", number,
                         scope or "top", segment["clock"], segment["flops"], segment["latch"],
                         label(scope, segment["names"][0]), label(scope, segment["names"][-2])])
        summary.append((chain, port_in, port_out, chain_flops, "inverted" if polarity else "true",
                        " ".join(f"{segment['scope'] or 'top'}:{segment['clock']}:{segment['flops']}"
                                 for segment in segments)))

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "chain_flops", "polarity_at_scan_out", "segment",
                         "instance", "group_clock", "segment_flops", "lockup_latch", "first_flop", "last_flop"])
        writer.writerows(rows)

    print(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'flops':>5}  {'polarity':<8}  segments")
    for chain, port_in, port_out, count, polarity, segments in summary:
        print(f"{chain:>5}  {port_in:<12} {port_out:<13} {count:>5}  {polarity:<8}  {segments}")
    total = sum(item[3] for item in summary)
    print(f"handoff chains: netlists {args.top_netlist}, {args.part_netlist} ({len(scopes) - 1} partitions): "
          f"{len(flops)} scan flops, {len(latches)} lockup latches")
    if others:
        print("handoff chains: registers on no chain: " +
              ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
    print(f"handoff chains: pass, {len(chains)} chains of {min(item[3] for item in summary)} to "
          f"{max(item[3] for item in summary)} flops, {total} in all, as in the netlists; {args.output}")


if __name__ == "__main__":
    main()
