#!/usr/bin/env python3
"""The project's testbench on a netlist"""

import argparse
import json
import os
import re
import sys

import simulate

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import stil  # noqa: E402
import write_stil  # noqa: E402

BENCH_LIST = "tb/files.f"
BENCH_FILES = ["rtl/prs_pkg.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
               "tb/prs_model.sv", "tb/gien_prs_tb.sv"]


def modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def bench_files(cells, netlist, root):
    """The bench's own file list with the netlist in place of the RTL.

    The package stays, since the bench imports it. Models of kit cells give way
    to the kit's own, which the netlist needs for every cell. The list and its
    files are taken from root, which holds the level's rtl/ and tb/.
    """
    bench_list = os.path.join(root, BENCH_LIST)
    if os.path.isfile(bench_list):
        entries = []
        with open(bench_list) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if line and not line.startswith("#"):
                    entries.extend(line.split())
        print(f"Netlist bench: files from {bench_list}")
    else:
        entries = list(BENCH_FILES)
        print(f"Netlist bench: no {bench_list}, the bench's files are taken as {' '.join(BENCH_FILES)}")
    kit = modules(cells)
    files = []
    for entry in entries:
        if entry.startswith(("-", "+")):
            files.append(entry)
            continue
        path = os.path.normpath(os.path.join(root, entry))
        if entry.startswith("rtl/") and not entry.endswith("_pkg.sv"):
            continue
        elif os.path.isfile(path) and modules(path) and modules(path) <= kit:
            print(f"Netlist bench: {path} left out for the kit's model")
        else:
            files.append(path)
    return files + [cells, netlist]


def core_period(path):
    """core_clk's period in ns from the design file, at which the bench runs."""
    with open(path) as handle:
        design = json.load(handle)
    periods = [clock["period_ns"] for clock in design.get("clocks") or [] if clock.get("port") == "core_clk"]
    if len(periods) != 1:
        raise ValueError(f"{path} gives core_clk {len(periods)} periods, one wanted")
    return float(periods[0])


def design_defines(path):
    """The defines of the design file and of its bench, which must agree where both set a name."""
    with open(path) as handle:
        design = json.load(handle)
    entries = list(design.get("defines") or [])
    entries += [entry for entry in (design.get("bench") or {}).get("defines") or [] if entry not in entries]
    defines = write_stil.parse_defines(entries)
    if len(defines) != len(entries):
        raise ValueError(f"{path} gives one define two values: {' '.join(entries)}")
    return entries, defines


def scan_values(files, port):
    """Every value that the bench's own files give one scan input."""
    values = []
    for path in files:
        if os.path.basename(os.path.dirname(path)) == "tb" and path.endswith(".sv"):
            with open(path) as handle:
                values += re.findall(rf"\b{port}\s*<?=(?!=)\s*([^;,)]+)", handle.read())
    return [value.strip() for value in values]


def is_zero(value):
    return re.fullmatch(r"(\d*'[bdh]?0+|'0|0)", value) is not None


def tap_sequences(path, out):
    """The STIL file's TAP macros as the bench plays them, and its BIST wait in TCK cycles.

    One line a macro: name, cycles, TMS, TDI and the expected TDO (L, H or X) from Run-Test/Idle,
    then the first cycle and length of its data register scan.
    """
    top = stil.read(path)
    vectors = stil.Vectors(top)
    lines = []
    for name in ("tap_idcode", "tap_mbist_start", "tap_mbist_status"):
        cycles, _, _ = vectors.run(name)
        tms = "".join(values["tap_tms"] for _, values in cycles)
        tdi = "".join(values["tap_tdi"] for _, values in cycles)
        tdo = "".join(values["tap_tdo"] for _, values in cycles)
        if any(values["tap_tck"] != "P" for _, values in cycles) or len(cycles) > 64:
            raise stil.StilError(f"{name} has a cycle without a TCK pulse, or more than 64 cycles")
        _, scans, end = stil.tap_walk([int(bit) for bit in tms], [int(bit) for bit in tdi])
        if end != "Run-Test/Idle" or [scan["register"] for scan in scans] != ["IR", "DR"]:
            raise stil.StilError(f"{name} is not one instruction scan and one data scan from Run-Test/Idle")
        code = sum(bit << index for index, bit in enumerate(scans[0]["bits"]))
        data = sum(bit << index for index, bit in enumerate(scans[1]["bits"]))
        print(f"Netlist bench: {name} from {path}: instruction {code:0{len(scans[0]['bits'])}b}, "
              f"{len(scans[1]['bits'])} data bits{f' of 0x{data:08X}' if data else ''}, {len(cycles)} cycles")
        lines.append(f"{name} {len(cycles)} {tms} {tdi} {tdo} {scans[1]['cycles'][0]} {len(scans[1]['bits'])}")
    wait = stil.pattern_wait(top, vectors, "tap_mbist_start", "tap_mbist_status")
    print(f"Netlist bench: the pattern waits {wait} TCK cycles between the BIST start and the status read")
    os.makedirs(out, exist_ok=True)
    sequences = os.path.join(out, "tap_sequences.txt")
    with open(sequences, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [f"+tap_sequences={os.path.abspath(sequences)}", f"+tap_wait={wait}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--cells", required=True, help="cell models of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command line, to which plusargs are added")
    parser.add_argument("--test", default="bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stil", help="play the TAP macros of this STIL file in the bist run")
    parser.add_argument("--design", default="design.json", help="design file whose defines the bench takes")
    parser.add_argument("--root", default=".", help="folder with the level's rtl/ and tb/, a patched copy for an ECO level")
    args = parser.parse_args()

    for path in (args.netlist, args.design):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1
    print(f"Netlist bench: test {args.test} on {args.netlist}")

    # Compile the package and bench with the level's defines, which must give the netlist's stage count
    try:
        entries, defines = design_defines(args.design)
        period = core_period(args.design)
        facts = write_stil.read_rtl(os.path.join(args.root, "rtl"), defines)
        write_stil.match_stages(write_stil.Netlist(args.netlist), facts)
    except (ValueError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"Netlist bench: defines {' '.join(entries) or 'none'} from {args.design}, {facts['NUM_STAGES']} stages")
    files = [f"+define+{entry}" for entry in entries] + bench_files(args.cells, args.netlist, args.root)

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
    # The bench runs core_clk at the level's period, which it prints, and the log must show it
    print(f"Netlist bench: core_clk at {period:g} ns from {args.design}")
    plusargs = [f"+test={args.test}", f"+seed={args.seed}", f"+period_ns={period:g}"]
    if args.test == "bist":
        if not args.stil:
            print("FAIL  the bist run takes its TAP sequences from a STIL file, and none was given")
            return 1
        try:
            plusargs += tap_sequences(args.stil, args.out)
        except (stil.StilError, OSError) as error:
            print(f"FAIL  {args.stil}: {error}")
            return 1
    return simulate.run(files, args.out, args.run, plusargs,
                        r"^BENCH PASS", r"BENCH|ERROR|Error|FATAL|test |Simulation|pattern file")


if __name__ == "__main__":
    sys.exit(main())
