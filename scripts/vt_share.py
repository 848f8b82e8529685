#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist."""

import re
import sys
from collections import Counter

SLVT_CEILING = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def instances(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS \d+", text, re.M):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)
    return [(name, master) for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)", text, re.M)]


def main():
    if len(sys.argv) != 2:
        print("usage: vt_share.py LAYOUT.def|NETLIST.v")
        return 2
    print(f"Counting cells in {sys.argv[1]}")
    counts = Counter()
    spares = 0
    for name, master in instances(sys.argv[1]):
        # fill, decap and tap cells carry no logic
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        # spare cells are counted apart from the logic
        if name.startswith("spare_"):
            spares += 1
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if not total:
        print("FAIL  no standard cells found")
        return 1
    if spares:
        print(f"      {spares} spare cells left out")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"      {flavour:5s} {counts[flavour]:7d} cells, {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= SLVT_CEILING
    print(("PASS" if passed else "FAIL") + f"  SLVT {share:.1f}% of {total} cells, ceiling {SLVT_CEILING:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
