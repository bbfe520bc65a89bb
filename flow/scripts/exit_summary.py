#!/usr/bin/env python3
"""usage: exit_summary.py --dir DIR --parts NAME... --layouts FILE... --out FILE"""

import argparse
import os

from exit_common import stamp


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--parts", nargs="+", required=True)
    parser.add_argument("--layouts", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = []
    details = []
    for name in args.parts:
        path = os.path.join(args.dir, f"{name}.txt")
        if not os.path.isfile(path):
            figures.append(f"{name + '.all':<44} {'not measured':>14} {'':>14}  FAIL  no {path}: the measurement "
                           f"stopped before its judge")
            continue
        lines = [line.rstrip("\n") for line in open(path)]
        figures += [line for line in lines if not line.startswith(("  ", "note:"))]
        if any(line.startswith(("  ", "note:")) for line in lines):
            details += [line for line in lines if line.startswith(("  ", "note:"))] + [""]

    layouts = []
    for path in args.layouts:
        if os.path.isfile(path):
            layouts.append(f"layout {path} ({stamp(path)})")
        else:
            figures.append(f"{'layout':<44} {'missing':>14} {'':>14}  FAIL  {path}")
    failed = [line.split()[0] for line in figures if "  FAIL  " in line]
    verdict = (f"exit: FAIL, {len(failed)} of {len(figures)} figures: {', '.join(failed)}" if failed
               else f"exit: PASS, {len(figures)} figures")
    lines = layouts + ["", f"{'figure':<44} {'value':>14} {'limit':>14}  verdict", *figures, "", *details, verdict]
    with open(args.out, "w") as summary:
        summary.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    print(f"written to {args.out}")
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
