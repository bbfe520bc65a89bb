#!/usr/bin/env python3
"""usage: scan_shift.py prepare --map MAP --out DIR --sources FILE... [--fault FILE] [--capture]
       scan_shift.py judge --map MAP --log LOG --netlists FILE... [--capture]"""

import argparse
import collections
import os
import re
import sys

from chain_map import read_chain_map
from inputs import described

CHAINS = 16

# A real capture from a random load changes a share of the flops far from none and from all,
# and in every segment at least one flop ends apart from both the load and a shift of it.
CAPTURE_LEAST = 1
CAPTURE_SHARE = (0.1, 0.9)


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))


def read_map(path):
    """Elements of each chain from scan_in to scan_out."""
    try:
        chains = read_chain_map(path)
    except ValueError as error:
        fail(str(error))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def stored_bits(elements):
    """Scan flops store one bit a shift and drive QN; lockup latches only pass their input on."""
    flops = 0
    for element in elements:
        if element["cell"].startswith("SDFH"):
            flops += 1
        elif not element["cell"].startswith("DLL"):
            fail(f"chain element {element['instance']} is a {element['cell']}, neither a scan flop nor a lockup latch")
    return flops


def outlet_inverted(elements, flops):
    """Whether scan_out shows a bit inverted from the one that entered at scan_in. The map's
    polarity column says so where it has one; an older map leaves it to the flops, each of
    which inverts."""
    polarity = elements[-1]["polarity"]
    if polarity is None:
        return flops % 2 == 1
    return polarity == "inverted"


def bench_path(instance):
    """Hierarchical name of a chain element under the bench's dut."""
    block, _, leaf = instance.rpartition("/")
    scope = "dut." + (block.replace("/", ".") + "." if block else "")
    return f"{scope}\\{leaf} "


INSTANCE = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")


def macro_paths(sources, macro="fakeregfile_128x64"):
    """Instance paths of every macro in the design under the bench's dut."""
    contents = {}
    for source in sources:
        module = None
        for line in open(source):
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                contents[module] = []
            elif line.startswith("endmodule"):
                module = None
            elif module and (match := INSTANCE.match(line)):
                contents[module].append(match.groups())

    def walk(module, prefix):
        for cell, name in contents[module]:
            if cell == macro:
                yield prefix + name
            elif cell in contents:
                yield from walk(cell, prefix + name + "/")

    designs = {cell for cells in contents.values() for cell, name in cells if name == "dut"}
    if len(designs) != 1 or not designs <= contents.keys():
        fail(f"the sources instantiate {len(designs)} designs as dut, not one")
    return list(walk(designs.pop(), ""))


def prepare(args):
    require([args.map] + args.sources + ([args.fault] if args.fault else []))
    chains = read_map(args.map)
    lengths = {chain: stored_bits(elements) for chain, elements in chains.items()}
    os.makedirs(args.out, exist_ok=True)

    # every bit of one load reaches scan_out within a load's worth of rounds
    rounds = max(lengths.values()) + 2
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for source in args.sources:
            files.write(os.path.abspath(source) + "\n")
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        files.write(f"+rounds={rounds}\n")

    forces = []
    if args.fault:
        for line in open(args.fault):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 3 and words[0] == "force" and words[2] in ("0", "1"):
                forces.append(f"force {bench_path(words[1])} = 1'b{words[2]};")
                print(f"scan shift: planted {words[1]} held at {words[2]}")
                continue
            if len(words) != 5 or words[0] != "stuck" or words[4] not in ("0", "1"):
                fail(f"{args.fault}: cannot read '{line.strip()}'")
            chain, position, pin, value = int(words[1]), int(words[2]), words[3], words[4]
            if chain not in chains or position >= len(chains[chain]):
                fail(f"{args.fault}: chain {chain} has no position {position}")
            instance = chains[chain][position]["instance"]
            forces.append(f"force {bench_path(instance)}.{pin} = 1'b{value};")
            print(f"scan shift: planted {pin} of {instance} (chain {chain}, position {position}) stuck at {value}")
    with open(os.path.join(args.out, "faults.svh"), "w") as faults:
        faults.write("".join(force + "\n" for force in forces))

    # A row never written reads as x in the macro model, where silicon holds some value, and
    # flops that capture a read would unload x. The capture run fills every macro at the start.
    macros = macro_paths(args.sources) if args.capture else []
    if args.capture and not macros:
        fail("no register-file macro found in the sources")
    with open(os.path.join(args.out, "macros.svh"), "w") as fill:
        for macro in macros:
            fill.write(f"for (int row = 0; row < 128; row++) {bench_path(macro)}.mem[row] = {{$urandom, $urandom}};\n")
            fill.write(f"{bench_path(macro)}.rdata_out = {{$urandom, $urandom}};\n")
    if args.capture:
        print(f"scan shift: {len(macros)} macros filled with random words")

    print(f"scan shift: {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{rounds} rounds a load")


def judge(args):
    require([args.map, args.log] + args.netlists)
    chains = read_map(args.map)
    lengths = [stored_bits(chains[chain]) for chain in range(CHAINS)]
    inverted = [outlet_inverted(chains[chain], lengths[chain]) for chain in range(CHAINS)]
    from_map = chains[0][-1]["polarity"] is not None
    for netlist in args.netlists:
        print(f"scan shift: netlist {described(netlist)}")
    print(f"scan shift: chain map {described(args.map)}, polarity "
          f"{'from its polarity column' if from_map else 'from the flops, since it has no polarity column'}")

    # Each flop holds a scan_in bit, or None after a capture. scan_out shows the bit of the
    # last flop, inverted once by every flop of the chain.
    def empty_chains():
        return [collections.deque([None] * length, maxlen=length) for length in lengths]

    state = empty_chains()
    checked = [[0, 0] for _ in range(CHAINS)]
    errors = [[] for _ in range(CHAINS)]
    loaded = None
    unloaded = [[None] * length for length in lengths]
    captures = 0
    rounds = 0
    since_capture = 0
    ended = False
    for number, line in enumerate(open(args.log), start=1):
        words = line.split()
        if words[:1] == ["C"] and len(words) <= 2:
            captures += 1
            if captures == 3 and args.capture:
                if len(words) != 2 or not re.fullmatch(r"[01xz]{16}", words[1]):
                    fail(f"{args.log}:{number} gives no scan_out after the capture: {line.strip()}")
                loaded = [list(chain_state) for chain_state in state]
                for chain in range(CHAINS):
                    unloaded[chain][-1] = words[1][15 - chain]
            state = empty_chains()
            since_capture = 0
            continue
        if words == ["END"]:
            ended = True
            continue
        if not words or words[0] != "R":
            continue
        if len(words) != 3 or not re.fullmatch(r"[01]{16}", words[1]) or not re.fullmatch(r"[01xz]{16}", words[2]):
            fail(f"{args.log}:{number} cannot be read: {line.strip()}")
        rounds += 1
        since_capture += 1
        for chain in range(CHAINS):
            bit_in = int(words[1][15 - chain])
            seen = words[2][15 - chain]
            # the k-th round after the capture brings the state captured k places before the last flop
            if loaded is not None and since_capture < lengths[chain]:
                unloaded[chain][lengths[chain] - 1 - since_capture] = seen
            state[chain].appendleft(bit_in)
            held = state[chain][-1]
            if held is None:
                continue
            expected = str(held ^ inverted[chain])
            checked[chain][0 if captures < 3 else 1] += 1
            if seen != expected:
                errors[chain].append((rounds, expected, seen))

    if not ended:
        fail(f"{args.log} stops before the end of the shift sequence")
    # two captures start the rotation, and the third stands between the loads
    if captures != 3:
        fail(f"{args.log} shows {captures} captures, not three")

    print(f"{'chain':>5}  {'flops':>5}  {'polarity':>9}  {'before capture':>14}  {'after capture':>13}  {'errors':>6}")
    failed = 0
    for chain in range(CHAINS):
        before, after = checked[chain]
        polarity = "inverted" if inverted[chain] else "true"
        print(f"{chain:>5}  {lengths[chain]:>5}  {polarity:>9}  {before:>14}  {after:>13}  {len(errors[chain]):>6}")
        if errors[chain]:
            failed += 1
            round_number, expected, seen = errors[chain][0]
            print(f"       first error in round {round_number}: scan_out was {seen}, expected {expected}")
        elif before == 0 or after == 0:
            failed += 1
            print("       no bit of a load came out, so the chain is unchecked")
        if from_map and inverted[chain] != (lengths[chain] % 2 == 1):
            print(f"       note: the map gives {polarity} at scan_out, where its {lengths[chain]} flops alone "
                  f"would give the opposite")
    if failed:
        fail(f"{failed} of {CHAINS} chains wrong")
    if args.capture:
        judge_capture(chains, inverted, loaded, unloaded)
    print(f"scan shift: pass, {CHAINS} chains, {sum(map(sum, checked))} bits checked at scan_out")


def segment_of(instance):
    return instance.split("/")[0] if "/" in instance else "top"


def judge_capture(chains, inverted, loaded, unloaded):
    """Compares the state unloaded after the capture with the load before it, flop by flop, in
    terms of the scan_in bit that would come out the same way. A capture that did not clock
    leaves the load, and one taken as a shift leaves the load moved one place along."""
    if loaded is None:
        fail("the log gives no scan_out at the capture between the loads")
    rows = []
    unknown = []
    unseen = 0
    idle = []
    for chain in range(CHAINS):
        flops = [element["instance"] for element in chains[chain] if element["cell"].startswith("SDFH")]
        segments = collections.defaultdict(lambda: [0, 0, 0])
        for position, seen in enumerate(unloaded[chain]):
            if seen is None:
                unseen += 1
                continue
            if seen not in ("0", "1"):
                unknown.append((chain, position, flops[position], seen))
                continue
            bit = int(seen) ^ inverted[chain]
            counts = segments[segment_of(flops[position])]
            counts[0] += 1
            counts[1] += bit != loaded[chain][position]
            counts[2] += position > 0 and bit != loaded[chain][position - 1]
        for segment, (read, changed, unshifted) in sorted(segments.items()):
            rows.append((chain, segment, read, changed, unshifted))
            if changed < CAPTURE_LEAST or unshifted < CAPTURE_LEAST:
                idle.append((chain, segment, changed, unshifted))

    print(f"{'chain':>5}  {'segment':<8}  {'read':>5}  {'changed':>7}  {'not a shift':>11}")
    for chain, segment, read, changed, unshifted in rows:
        print(f"{chain:>5}  {segment:<8}  {read:>5}  {changed:>7}  {unshifted:>11}")
    read = sum(row[2] for row in rows)
    changed = sum(row[3] for row in rows)
    share = changed / read if read else 0.0
    print(f"scan shift: capture changed {changed} of {read} flops ({100 * share:.1f}%), "
          f"{len(unknown)} unloaded unknown")
    for chain, position, instance, seen in unknown[:10]:
        print(f"       chain {chain} flop {position} ({instance}) unloaded {seen}")
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} captured bits unloaded as x or z")
    if unseen:
        failures.append(f"{unseen} captured bits never reached scan_out")
    for chain, segment, changed_bits, unshifted in idle:
        failures.append(f"chain {chain} in {segment}: the capture changed {changed_bits} flops and left "
                        f"{unshifted} apart from a shift")
    if not CAPTURE_SHARE[0] <= share <= CAPTURE_SHARE[1]:
        failures.append(f"the capture changed {100 * share:.1f}% of the flops, outside "
                        f"{100 * CAPTURE_SHARE[0]:.0f}% to {100 * CAPTURE_SHARE[1]:.0f}%")
    for failure in failures[:20]:
        print(f"scan shift: FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} capture faults")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--map", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--sources", nargs="+", required=True)
    step.add_argument("--fault")
    step.add_argument("--capture", action="store_true")
    step = commands.add_parser("judge")
    step.add_argument("--map", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--netlists", nargs="+", required=True)
    step.add_argument("--capture", action="store_true")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
