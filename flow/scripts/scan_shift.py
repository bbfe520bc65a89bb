#!/usr/bin/env python3
"""usage: scan_shift.py prepare --map MAP --out DIR --sources FILE... [--fault FILE]
       scan_shift.py judge --map MAP --log LOG --netlists FILE..."""

import argparse
import collections
import os
import re
import sys

from chain_map import read_chain_map
from inputs import described

CHAINS = 16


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
    captures = 0
    rounds = 0
    ended = False
    for number, line in enumerate(open(args.log), start=1):
        words = line.split()
        if words == ["C"]:
            state = empty_chains()
            captures += 1
            continue
        if words == ["END"]:
            ended = True
            continue
        if not words or words[0] != "R":
            continue
        if len(words) != 3 or not re.fullmatch(r"[01]{16}", words[1]) or not re.fullmatch(r"[01xz]{16}", words[2]):
            fail(f"{args.log}:{number} cannot be read: {line.strip()}")
        rounds += 1
        for chain in range(CHAINS):
            bit_in = int(words[1][15 - chain])
            seen = words[2][15 - chain]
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
    print(f"scan shift: pass, {CHAINS} chains, {sum(map(sum, checked))} bits checked at scan_out")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--map", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--sources", nargs="+", required=True)
    step.add_argument("--fault")
    step = commands.add_parser("judge")
    step.add_argument("--map", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--netlists", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
