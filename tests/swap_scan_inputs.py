#!/usr/bin/env python3
"""Netlist with two scan inputs swapped"""

import csv
import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: swap_scan_inputs.py NETLIST CHAINS CASE OUTPUT")
        return 2
    netlist, chains_path, case_path, output = sys.argv[1:]

    # Find the case's two neighbouring scan cells
    with open(case_path) as handle:
        case = next(csv.DictReader(handle, delimiter="\t"))
    chain, index = case["chain"], int(case["cell"])
    with open(chains_path) as handle:
        cells = [row["instance"].replace("\\", "") for row in csv.DictReader(handle, delimiter="\t")
                 if row["chain"] == chain and row["kind"] == "scan"]
    if index + 1 >= len(cells):
        print(f"swap_scan_inputs: chain {chain} has no scan cell {index + 1}")
        return 1
    first, second = cells[index], cells[index + 1]

    # Swap their SI nets
    text = open(netlist).read()
    blocks = []
    for name in (first, second):
        match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            print(f"swap_scan_inputs: {name} is not a scan flop of {netlist}")
            return 1
        pin = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        blocks.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = blocks
    if start_a < start_b:
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    else:
        text = text[:start_b] + net_a + text[end_b:start_a] + net_b + text[end_a:]
    open(output, "w").write(text)
    print(f"swap_scan_inputs: chain {chain}, {first} now takes {net_b} and {second} takes {net_a}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
