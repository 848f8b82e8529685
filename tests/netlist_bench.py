#!/usr/bin/env python3
"""The project's testbench on a netlist"""

import argparse
import os
import re
import sys

import simulate

BENCH_LIST = "tb/files.f"
BENCH_FILES = ["rtl/prs_pkg.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
               "tb/prs_model.sv", "tb/gien_prs_tb.sv"]


def modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def bench_files(cells, netlist):
    """The bench's own file list with the netlist in place of the RTL.

    The package stays, since the bench imports it. Models of kit cells give way
    to the kit's own, which the netlist needs for every cell.
    """
    if os.path.isfile(BENCH_LIST):
        entries = []
        with open(BENCH_LIST) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if line and not line.startswith("#"):
                    entries.extend(line.split())
        print(f"Netlist bench: files from {BENCH_LIST}")
    else:
        entries = list(BENCH_FILES)
        print(f"Netlist bench: no {BENCH_LIST}, the bench's files are taken as {' '.join(BENCH_FILES)}")
    kit = modules(cells)
    files = []
    for entry in entries:
        if entry.startswith(("-", "+")):
            files.append(entry)
        elif entry.startswith("rtl/") and not entry.endswith("_pkg.sv"):
            continue
        elif os.path.isfile(entry) and modules(entry) and modules(entry) <= kit:
            print(f"Netlist bench: {entry} left out for the kit's model")
        else:
            files.append(entry)
    return files + [cells, netlist]


def scan_values(files, port):
    """Every value that the bench's own files give one scan input."""
    values = []
    for path in files:
        if path.startswith("tb/") and path.endswith(".sv"):
            with open(path) as handle:
                values += re.findall(rf"\b{port}\s*<?=(?!=)\s*([^;,)]+)", handle.read())
    return [value.strip() for value in values]


def is_zero(value):
    return re.fullmatch(r"(\d*'[bdh]?0+|'0|0)", value) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--cells", required=True, help="cell models of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command line, to which plusargs are added")
    parser.add_argument("--test", default="bist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL  {args.netlist} is missing")
        return 1
    print(f"Netlist bench: test {args.test} on {args.netlist}")
    files = bench_files(args.cells, args.netlist)

    # The scan enable must stay at 0. A scan_in pattern reaches no flop then, and only the gated scan_out.
    # scan_mode is raised only by the bench's update run, which this script does not run.
    if args.test == "update":
        print("FAIL  the update run raises scan_mode, which the netlist's scan cells do not model as the RTL")
        return 1
    for port in ("scan_en",):
        values = scan_values(files, port)
        if not values or not all(is_zero(value) for value in values):
            print(f"FAIL  the bench does not hold {port} at 0: {', '.join(values) or 'never driven'}")
            return 1
    driven = [value for value in scan_values(files, "scan_in") if not is_zero(value)]
    if driven:
        print(f"Netlist bench: note that the bench drives scan_in with {', '.join(driven)} while scan_en is 0")
    return simulate.run(files, args.out, args.run, [f"+test={args.test}", f"+seed={args.seed}"],
                        r"^BENCH PASS", r"BENCH|ERROR|Error|FATAL|test |Simulation")


if __name__ == "__main__":
    sys.exit(main())
