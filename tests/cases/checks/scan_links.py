#!/usr/bin/env python3
"""Copies a stitched netlist with two links of chain 0 swapped and one link of chain 6 cut."""
import re
import sys

netlist_in, chains_path, netlist_out = sys.argv[1:4]

chains = {}
index = None
with open(chains_path) as handle:
    for line in handle:
        if match := re.fullmatch(r"chain (\d+)\n", line):
            index = int(match.group(1))
            chains[index] = []
        elif match := re.fullmatch(r"flop \d+ (\S+)\n", line):
            chains[index].append(match.group(1).replace("\\[", "[").replace("\\]", "]"))

with open(netlist_in) as handle:
    text = handle.read()


def si_span(name):
    start = text.index(f" \\{name}  (")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1)


# the SI nets of flops 100 and 200 change places, so flops 100 to 199 leave the chain as a loop
first, second = sorted([si_span(chains[0][99]), si_span(chains[0][199])])
text = text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]] + text[first[0]:first[1]] + text[second[1]:]

# flop 50 of chain 6 loses its SI net
span = si_span(chains[6][49])
text = text[:span[0]] + text[span[1]:]

with open(netlist_out, "w") as handle:
    handle.write(text)
