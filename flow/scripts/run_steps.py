#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("--strict", action="store_true",
                        help="a sign-off verdict other than SIGNOFF PASS fails its step, whatever the exit status")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    rows = []

    for step in args.steps:
        name, _, command = step.partition("=")
        if not command:
            print(f"step '{step}' has no command", flush=True)
            rows.append((name, "FAIL", 0.0, "no command", False))
            continue
        if rows and not args.keep_going and not rows[-1][4]:
            rows.append((name, "not run", 0.0, "after a failure", False))
            continue
        log_file = log_dir / f"{name}.log"
        start = time.time()
        print(f"--- {name}: {command}", flush=True)
        with open(log_file, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        lines = log_file.read_text(errors="replace").splitlines()
        for line in lines[-15:]:
            print(f"    {line}")
        word, detail = verdict_of(lines, result.returncode)
        passed = result.returncode == 0 and (word == "PASS" or not args.strict)
        print(f"--- {name}: {'PASS' if passed else 'FAIL'} ({word}) in {seconds:.0f} s, log {log_file}", flush=True)
        rows.append((name, word, seconds, detail, passed))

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
