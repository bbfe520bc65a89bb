#!/usr/bin/env python3
"""usage: strip_macro_power.py SOURCE.lib OUTPUT.lib

Copies a macro's Liberty without its internal power groups and with no leakage,
so that power analysis counts the macro only by the figure added to each instance.
"""

import pathlib
import re
import sys

GROUP = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
LEAKAGE = re.compile(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+")


def without_groups(text):
    kept = []
    position = 0
    for match in GROUP.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit("strip_macro_power.py: unbalanced braces in an internal_power group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
    kept.append(text[position:])
    return "".join(kept)


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    source, output = pathlib.Path(argv[1]), pathlib.Path(argv[2])

    text = without_groups(source.read_text())
    text, count = LEAKAGE.subn(r"\g<1>0", text)
    if "internal_power" in text or count == 0:
        sys.exit(f"strip_macro_power.py: {source} does not have the expected power groups")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
