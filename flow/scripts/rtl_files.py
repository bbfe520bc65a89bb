#!/usr/bin/env python3
"""usage: rtl_files.py TOP FOLDER [BOX ...]"""

import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    top, folder, boxes = argv[1], pathlib.Path(argv[2]), set(argv[3:])

    modules = {}
    packages = []
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in MODULE.findall(text):
            modules[name] = (path, text)
        if PACKAGE.search(text):
            packages.append(path)

    if top not in modules:
        sys.exit(f"rtl_files.py: no module {top} in {folder}")

    # walk the hierarchy from the top; kit cells and macros are not in the folder,
    # and a hardened block is read for its ports alone
    used = []
    pending = [top]
    while pending:
        name = pending.pop()
        path, text = modules[name]
        if path in used:
            continue
        used.append(path)
        if name in boxes:
            continue
        for child, _ in INSTANCE.findall(text):
            if child in modules and modules[child][0] not in used:
                pending.append(child)

    files = packages + sorted(set(used) - set(packages))
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main(sys.argv)
