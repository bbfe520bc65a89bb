#!/usr/bin/env python3
"""Print the integration notes' table of clock insertion delays from the flat arrival reports of
flow/scripts/clock_latency.tcl (func and capture mode, SS and FF) in one folder."""

import os
import re
import statistics
import sys

ROWS = [
    ("``clk``", "func", "func", "clk", "flop", "{n:,} flops"),
    ("``clk``", "func", "func", "clk", "macro", "{n} SRAM macro clock pins"),
    ("``hclk``", "func", "func", "hclk", "flop", "{n} flops"),
    ("``test_clk``", "func", "func", "test_clk", "flop", "{n} rotation flops"),
    ("``test_clk``", "capture", "capture", "test_clk", "flop", "{n:,} flops, all groups and the rotation"),
]


def read(path):
    sinks = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "sink":
                if len(fields) != 7:
                    sys.exit(f"unreadable line in {path}: {line.strip()}")
                kind, clock, early, late, pin, cell = fields[1:]
                if cell.startswith("fakeregfile"):
                    kind = "macro"
                source = "test_clk" if clock.startswith("scan_clk") else clock
                found = re.match(r"(u_part\d)/", pin)
                level = found.group(1) if found else "top"
                sinks.append((source, kind, (float(early) + float(late)) / 2, level))
    if not sinks:
        sys.exit(f"no clock sinks in {path}")
    return sinks


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    reports = {}
    for mode in ("func", "capture"):
        for corner in ("SS", "FF"):
            reports[mode, corner] = read(os.path.join(argv[1], f"{mode}_{corner}.txt"))
    print("   * - Port\n     - Mode\n     - Sinks\n     - SS min / mean / max\n     - FF min / mean / max")
    for port, mode, report_mode, source, kind, sinks_text in ROWS:
        cells = []
        count = None
        for corner in ("SS", "FF"):
            values = [mid for clock, sink_kind, mid, level in reports[report_mode, corner]
                      if clock == source and sink_kind == kind]
            if not values:
                sys.exit(f"no {kind} sinks of {source} in {mode} at {corner}")
            count = len(values)
            cells.append(f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}")
        print(f"   * - {port}\n     - {mode}\n     - {sinks_text.format(n=count)}\n     - {cells[0]}\n     - {cells[1]}")

    # mean arrival of each level's flops, for the text under the table
    for mode, source in (("func", "clk"), ("capture", "test_clk")):
        for corner in ("SS", "FF"):
            means = {}
            for clock, kind, mid, level in reports[mode, corner]:
                if clock == source and kind == "flop":
                    means.setdefault(level, []).append(mid)
            text = ", ".join(f"{level} {len(values):,} flops {statistics.mean(values):.1f}"
                             for level, values in sorted(means.items()))
            print(f"level means {mode} {source} {corner}: {text}")


if __name__ == "__main__":
    main(sys.argv)
