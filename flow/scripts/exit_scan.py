#!/usr/bin/env python3
"""usage: exit_scan.py --judged LOG --status CODE --out PART"""

import argparse
import os
import re

from exit_common import Part, finish
from scan_shift import CAPTURE_SHARE

CHAINS = 16
SEGMENTS = 5

CHAIN_ROW = re.compile(r"\s*(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(\d+)\s+(\d+)$")
SEGMENT_ROW = re.compile(r"\s*(\d+)\s+(top|u_part\d)\s+(\d+)\s+(\d+)\s+(\d+)$")
CAPTURE = re.compile(r"scan shift: capture changed (\d+) of (\d+) flops \(([0-9.]+)%\), (\d+) unloaded unknown$")
PASSED = re.compile(r"scan shift: pass, (\d+) chains, (\d+) bits checked at scan_out$")
FAILED = re.compile(r"scan shift: FAIL: (.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judged", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    part = Part("scan")

    if not os.path.isfile(args.judged):
        part.missing("shift", f"missing input {args.judged}")
        finish(part, args.out)
    chains = {}
    segments = {}
    capture = passed = None
    failures = []
    for line in open(args.judged):
        line = line.rstrip("\n")
        if match := CHAIN_ROW.match(line):
            chains[int(match.group(1))] = [int(value) for value in match.group(2, 4, 5, 6)]
        elif match := SEGMENT_ROW.match(line):
            segments[(int(match.group(1)), match.group(2))] = [int(value) for value in match.group(3, 4, 5)]
        elif match := CAPTURE.match(line):
            capture = match
        elif match := PASSED.match(line):
            passed = match
        elif match := FAILED.match(line):
            failures.append(match.group(1))
    first_failure = failures[0] if failures else f"the judge exited {args.status}"

    # shift through every chain, before the capture and after it
    if len(chains) != CHAINS:
        part.missing("chains", f"{len(chains)} chains judged, not {CHAINS}: {first_failure}")
    else:
        intact = [chain for chain, (_, before, after, errors) in chains.items() if before and after and not errors]
        part.figure("chains", f"{len(intact)} of {CHAINS}", f"{CHAINS} of {CHAINS}", len(intact) == CHAINS,
                    f"{min(row[0] for row in chains.values())} to {max(row[0] for row in chains.values())} flops")
        loaded = sum(row[1] for row in chains.values())
        after = sum(row[2] for row in chains.values())
        errors = sum(row[3] for row in chains.values())
        part.figure("bits_before_capture", f"{loaded}", "all intact", loaded > 0 and errors == 0,
                    f"{errors} bits wrong at scan_out in both loads")
        part.figure("bits_after_capture", f"{after}", "all intact", after > 0 and errors == 0,
                    "the pattern shifted in while the captured state shifted out, seen after a full load")

    # the capture between the loads
    if capture is None:
        part.missing("capture_changed", first_failure)
    else:
        changed, read, share, unknown = capture.groups()
        low, high = (100 * bound for bound in CAPTURE_SHARE)
        part.figure("capture_changed", f"{changed} of {read}", f"{low:.0f} to {high:.0f} %",
                    low <= float(share) <= high, f"{share} % of the flops took a value other than the load")
        part.figure("capture_unknown", unknown, "0", unknown == "0", "captured bits unloaded as x or z")
    if len(segments) != CHAINS * SEGMENTS:
        part.missing("capture_segments", f"{len(segments)} chain segments judged, not {CHAINS * SEGMENTS}")
    else:
        real = [key for key, (_, changed, unshifted) in segments.items() if changed and unshifted]
        part.figure("capture_segments", f"{len(real)} of {len(segments)}", "all", len(real) == len(segments),
                    "segments where the capture changed flops and differs from a one-place shift")
    if (args.status != 0 or passed is None) and not part.failed():
        part.missing("judge", first_failure)
    for failure in failures[:10]:
        part.detail(f"judge: {failure}")
    finish(part, args.out)


if __name__ == "__main__":
    main()
