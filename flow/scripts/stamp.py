#!/usr/bin/env python3
"""usage: stamp.py SIGNATURE [FILE ...] [-- NAME=VALUE ...]"""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    target = argv[1]
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    lines += [f"setting  {item}" for item in settings]
    text = "\n".join(lines) + "\n"

    # an unchanged signature keeps its old time stamp, so make leaves the stage alone
    try:
        with open(target) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(target + ".tmp", target)


if __name__ == "__main__":
    main(sys.argv)
