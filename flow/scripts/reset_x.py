#!/usr/bin/env python3
"""usage: reset_x.py prepare --out DIR --sources FILE... [--patch FILE]
       reset_x.py judge --log LOG [--netlists FILE...]"""

import argparse
import os
import shutil
import subprocess
import sys

from inputs import described


def fail(message):
    print(f"reset x: FAIL: {message}")
    sys.exit(1)


def prepare(args):
    missing = [path for path in args.sources + ([args.patch] if args.patch else []) if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)

    # a patch acts on copies of the sources, never on the tree itself
    sources = [os.path.abspath(source) for source in args.sources]
    if args.patch:
        copy = os.path.join(args.out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        root = os.getcwd()
        sources = []
        for source in args.sources:
            target = os.path.join(copy, os.path.relpath(os.path.abspath(source), root))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            sources.append(os.path.abspath(target))
        result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stderr.strip() or result.stdout.strip()}")

    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("".join(source + "\n" for source in sources))


def judge(args):
    missing = [path for path in [args.log] + args.netlists if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))
    for netlist in args.netlists:
        print(f"reset x: netlist {described(netlist)}")
    if not args.netlists:
        print("reset x: on the RTL")
    lines = [line.rstrip() for line in open(args.log)]
    for line in lines:
        if line.startswith("reset x:"):
            print(line)
    if not any(line.startswith("reset x: pass") for line in lines):
        fail(f"{args.log} ends without a verdict")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--sources", nargs="+", required=True)
    step.add_argument("--patch")
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--netlists", nargs="*", default=[])
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
