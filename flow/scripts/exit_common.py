import hashlib
import json
import os
import sys
import time


class Part:
    """The lines that one exit measurement adds to the summary: a line per figure, with its
    limit and verdict, then notes and listings. A figure that cannot be measured is a failure."""

    def __init__(self, name):
        self.name = name
        self.figures = []
        self.details = []
        self.failures = 0

    def figure(self, name, value, limit, passed, where=""):
        self.failures += not passed
        verdict = "PASS" if passed else "FAIL"
        self.figures.append(f"{self.name + '.' + name:<44} {value:>14} {limit:>14}  {verdict}  {where}".rstrip())

    def missing(self, name, reason):
        self.figure(name, "not measured", "", False, reason)

    def note(self, text):
        self.details.append(f"note: {text}")

    def detail(self, text):
        self.details.append(f"  {text}")

    def failed(self):
        return not self.figures or self.failures > 0

    def write(self, path):
        if not self.figures:
            self.missing("all", "no figure was read")
        lines = self.figures + self.details
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path + ".tmp", "w") as part:
            part.write("".join(line + "\n" for line in lines))
        os.replace(path + ".tmp", path)
        print("\n".join(lines))
        verdict = "FAIL" if self.failed() else "pass"
        print(f"exit {self.name}: {verdict}, {len(self.figures)} figures, written to {path}")
        return 1 if self.failed() else 0


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def finish(part, path):
    sys.exit(part.write(path))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, level, layout, check, sources=()):
    """The report of a whole sign-off run, and why it cannot stand for the layout: no verdict,
    a check that did not pass, another layout than the final one, or source files under the
    given folders that changed since the run read them."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, [f"{path} is missing, so the run gave no verdict"]
    report = json.load(open(path))
    problems = []
    if report.get("verdict") != "PASS":
        problems.append(f"verdict {report.get('verdict')}")
    if report.get("checks", {}).get(check, {}).get("status") != "pass":
        problems.append(f"its {check} check did not pass")
    read = [digest for name, digest in report.get("inputs", {}).items()
            if name.endswith(f"{level}/9_final/final.def")]
    if not read:
        problems.append("it names no final DEF among its inputs")
    elif not os.path.isfile(layout) or read[0] != sha256(layout):
        problems.append(f"it read another layout than {layout}")
    changed = [name for name, digest in report.get("inputs", {}).items() if name.startswith(tuple(sources))
               and (not os.path.isfile(name) or sha256(name) != digest)]
    if changed:
        problems.append(f"{', '.join(changed)} changed since the run")
    return report, problems
