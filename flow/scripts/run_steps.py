#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = []
    failed = []

    for step in args.steps:
        name, _, command = step.partition("=")
        if not command:
            print(f"step '{step}' has no command", flush=True)
            failed.append(step)
            continue
        log_file = log_dir / f"{name}.log"
        start = time.time()
        print(f"--- {name}: {command}", flush=True)
        with open(log_file, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        tail = log_file.read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"--- {name}: {verdict} in {seconds:.0f} s, log {log_file}", flush=True)
        if result.returncode == 0:
            passed.append(name)
        else:
            failed.append(name)
            if not args.keep_going:
                break

    not_run = len(args.steps) - len(passed) - len(failed)
    if not_run:
        print(f"{not_run} steps not run after a failure")
        failed.extend(["not run"] * not_run)
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
