# columns of every map, older ones without a polarity column included
COLUMNS = ("chain", "position", "instance", "cell")
POLARITIES = ("true", "inverted")


def read_chain_map(path):
    """Elements of each chain from scan_in to scan_out, each a dict with instance, cell and
    polarity (None where the map has no polarity column). Raises ValueError on a malformed map."""
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)} in its header")
        index = {name: header.index(name) for name in header}
        chains = {}
        for number, line in enumerate(lines, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise ValueError(f"{path}:{number} has {len(words)} columns, not {len(header)}")
            chain, position = words[index["chain"]], words[index["position"]]
            if not chain.isdigit() or not position.isdigit():
                raise ValueError(f"{path}:{number} cannot be read: {line.strip()}")
            polarity = words[index["polarity"]] if "polarity" in index else None
            if polarity is not None and polarity not in POLARITIES:
                raise ValueError(f"{path}:{number} gives polarity '{polarity}', not true or inverted")
            elements = chains.setdefault(int(chain), [])
            if int(position) != len(elements):
                raise ValueError(f"{path}:{number} chain {chain} skips to position {position}")
            elements.append({"instance": words[index["instance"]], "cell": words[index["cell"]],
                             "polarity": polarity})
    if not chains:
        raise ValueError(f"{path} lists no chain element")
    return chains

