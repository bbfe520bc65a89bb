#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

SIGNOFF_VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
CHECK_VERDICT = re.compile(r"^[a-z][a-z ]*: (pass|FAIL)\b")
DETAIL_WIDTH = 100


def verdict_of(lines, returncode):
    """Verdict word and a line of detail from a step's log and exit status."""
    signoff = [line for line in lines if SIGNOFF_VERDICT.match(line)]
    if signoff:
        line = signoff[-1]
        word = SIGNOFF_VERDICT.match(line).group(1)
        # a run with --only names every check it left out, which says nothing here
        parts = [part for part in line.split(": ", 1)[-1].split("; ") if not part.startswith("not run:")]
        return word, "; ".join(parts)
    checks = [line for line in lines if CHECK_VERDICT.match(line)]
    failures = [line for line in checks if ": FAIL" in line]
    word = "PASS" if returncode == 0 else "FAIL"
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        return word, failures[0] + more
    if returncode != 0:
        # make's own closing lines only repeat that a recipe failed
        told = [line.strip() for line in lines if line.strip() and not line.startswith("make")]
        errors = [line for line in told if "ERROR" in line or "Error" in line]
        return word, (errors or told or ["no output"])[-1]
    if checks:
        return word, checks[-1]
    return word, ""


def clip(text):
    return text if len(text) <= DETAIL_WIDTH else text[:DETAIL_WIDTH - 3] + "..."


def blocks_of(steps):
    """Steps in blocks: an untagged step is a block of its own; consecutive steps tagged NAME@LANE
    form one block, whose lanes run side by side."""
    blocks = []
    for step in steps:
        name, _, command = step.partition("=")
        name, _, lane = name.partition("@")
        if not lane:
            blocks.append([[(name, command)]])
            continue
        if not blocks or not isinstance(blocks[-1], dict):
            blocks.append({})
        blocks[-1].setdefault(lane, []).append((name, command))
    return [list(block.values()) if isinstance(block, dict) else block for block in blocks]


def run_lane(lane, log_dir, strict):
    rows = []
    for name, command in lane:
        if not command:
            print(f"step '{name}' has no command", flush=True)
            rows.append((name, "FAIL", 0.0, "no command", False))
            continue
        log_file = log_dir / f"{name}.log"
        start = time.time()
        print(f"--- {name}: {command}", flush=True)
        with open(log_file, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        lines = log_file.read_text(errors="replace").splitlines()
        word, detail = verdict_of(lines, result.returncode)
        passed = result.returncode == 0 and (word == "PASS" or not strict)
        tail = "\n".join(f"    {line}" for line in lines[-15:])
        print(f"{tail}\n--- {name}: {'PASS' if passed else 'FAIL'} ({word}) in {seconds:.0f} s, log {log_file}",
              flush=True)
        rows.append((name, word, seconds, detail, passed))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("--strict", action="store_true",
                        help="a sign-off verdict other than SIGNOFF PASS fails its step, whatever the exit status")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND, or NAME@LANE=COMMAND for steps that run side by side")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    rows = []

    for block in blocks_of(args.steps):
        if rows and not args.keep_going and not all(row[4] for row in rows):
            rows += [(name, "not run", 0.0, "after a failure", False) for lane in block for name, _ in lane]
            continue
        if len(block) == 1:
            rows += run_lane(block[0], log_dir, args.strict)
            continue
        # lanes of one block run side by side, the steps of a lane one after the other
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(block)) as pool:
            for lane_rows in pool.map(lambda lane: run_lane(lane, log_dir, args.strict), block):
                rows += lane_rows

    width = max(len(row[0]) for row in rows + [("step",)])
    print()
    print(f"{'step':<{width}}  {'verdict':<8}  {'time':>7}  detail")
    for name, word, seconds, detail, _ in rows:
        print(f"{name:<{width}}  {word:<8}  {seconds:>5.0f} s  {clip(detail)}")
    passed = sum(1 for row in rows if row[4])
    print(f"{passed} passed, {len(rows) - passed} failed")
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
