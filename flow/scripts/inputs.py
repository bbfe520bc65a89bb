import os
import time


def stamp(seconds):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(seconds))


def described(path):
    """A path with the time it was written, so that a report shows which build it read."""
    if not os.path.isfile(path):
        return f"{path} (missing)"
    return f"{path} ({stamp(os.path.getmtime(path))})"


# the layouts that a timing report names on its 'input KEY SECONDS PATH' lines
LAYOUTS = {"top_netlist": "top netlist", "top_spef": "top parasitics", "part_netlist": "partition netlist",
           "part_spef": "partition parasitics"}


def read_input_line(words, path):
    """Key and described layout of one input line of a timing report."""
    if len(words) != 4 or words[1] not in LAYOUTS or not words[2].isdigit():
        raise ValueError(f"{path}: cannot read '{' '.join(words)}'")
    return words[1], f"{words[3]} ({stamp(int(words[2]))})"


def check_inputs(inputs, path):
    missing = [key for key in LAYOUTS if key not in inputs]
    if missing:
        raise ValueError(f"{path} does not name its {', '.join(LAYOUTS[key] for key in missing)}")


def layout_lines(reports):
    """One line for each layout that all the reports read; raises ValueError where they differ."""
    lines = []
    differ = []
    for key, name in LAYOUTS.items():
        found = sorted({report["layouts"][key] for report in reports})
        if len(found) > 1:
            differ.append(f"{name} {' or '.join(found)}")
        elif found:
            lines.append(f"{name} {found[0]}")
    if differ:
        raise ValueError("the reports read different layouts: " + "; ".join(differ))
    return lines
