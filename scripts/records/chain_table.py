"""Chain tables of doc/test.rst, in reStructuredText, from the test house's lists.

Usage: chain_table.py TOP_CHAINS LANE_CHAINS

TOP_CHAINS and LANE_CHAINS are the lists that 'make chain-lists' writes
(build/gatesim/chains/destage_top_chains.txt and destage_lane_chains.txt). The
script prints the summary sentence figures, the table of the 32 chains and the
table of the lane chains. A chain whose header disagrees with its elements, or
a list that cannot be read, stops it.
"""
import collections
import re
import sys

from release_tables import table

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) length (\d+) flops (\d+) clock (\S+)$")
ELEMENT = re.compile(r"^(\d+) (flop|lockup) (\S+) (\S+) (\S+) (\S+)$")


def read(path):
    chains = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                index, scan_in, scan_out, length, flops, _ = header.groups()
                current = {"index": int(index), "in": scan_in, "out": scan_out, "length": int(length),
                           "flops": int(flops), "elements": []}
                continue
            if line == "end":
                if current is None:
                    sys.exit(f"{path}:{number}: end without a chain")
                if len(current["elements"]) != current["length"]:
                    sys.exit(f"{path}: chain {current['index']} has {len(current['elements'])} elements, "
                             f"header says {current['length']}")
                chains.append(current)
                current = None
                continue
            element = ELEMENT.match(line)
            if not element or current is None:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            current["elements"].append((element.group(2), element.group(3)))
    if current is not None:
        sys.exit(f"{path}: chain {current['index']} has no end")
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    top = read(sys.argv[1])
    lane = read(sys.argv[2])
    rows = []
    for chain in top:
        lanes = collections.Counter(name.split("/")[0] for _, name in chain["elements"] if "/" in name)
        if len(lanes) != 1:
            sys.exit(f"top chain {chain['index']} passes {len(lanes)} lanes")
        (lane_name, lane_elements), = lanes.items()
        rows.append([chain["index"], f"``{chain['in']}``", f"``{chain['out']}``",
                     f"``{lane_name}`` chain {chain['index'] % 8}", lane_elements,
                     chain["length"] - lane_elements, chain["length"], chain["flops"]])
    lengths = [chain["length"] for chain in top]
    flops = sum(chain["flops"] for chain in top)
    latches = sum(kind == "lockup" for chain in top for kind, _ in chain["elements"])
    lane_flops = sum(kind == "flop" for chain in lane for kind, _ in chain["elements"])
    lane_latches = sum(kind == "lockup" for chain in lane for kind, _ in chain["elements"])
    top_flops = sum(kind == "flop" and "/" not in name for chain in top for kind, name in chain["elements"])
    print(f"whole chains: {min(lengths)} to {max(lengths)} elements, spread "
          f"{100 * (max(lengths) - min(lengths)) / max(lengths):.2f}%; load of "
          f"{max(chain['flops'] for chain in top)} shift cycles")
    print(f"32 chains: {flops} flops and {latches} lockup latches; each lane {lane_flops} flops and "
          f"{lane_latches} latches; top segments {top_flops} flops")
    print()
    print(table(["chain", "scan-in port", "scan-out port", "lane chain", "lane elements", "top elements",
                 "length", "flops"], rows).rstrip("\n"))
    print()
    groups = collections.OrderedDict()
    for chain in lane:
        latches_here = sum(kind == "lockup" for kind, _ in chain["elements"])
        key = (chain["length"], chain["flops"], latches_here)
        groups.setdefault(key, []).append(chain["index"])
    print("lane chain | length | flops | lockup latches")
    for (length, flops_here, latches_here), members in groups.items():
        print(f"{', '.join(map(str, members))} | {length} | {flops_here} | {latches_here}")
    for chain in lane:
        for kind, name in chain["elements"]:
            if kind == "lockup" and "exit" not in name:
                print(f"lane chain {chain['index']}: second latch {name}")


if __name__ == "__main__":
    main()
