#!/usr/bin/env python3
"""Scan chain report and hand-off chain definitions"""

import argparse
import csv
import glob
import os
import re
import sys

BALANCE = 1
OUTPUT_PIN = {"scan": "QN", "lockup": "Q"}
INPUT_PIN = {"scan": "SI", "lockup": "D"}
DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        # Place and master of every component
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for match in re.finditer(pattern, section.group(1) if section else ""):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, float(x) / units, float(y) / units, orient)

        # Net of every component pin and port
        self.pin_net = {}
        self.net_pins = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (section.group(1) if section else "").split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.net_pins[head.group(1)] = connections
            for connection in connections:
                self.pin_net[connection] = head.group(1)

    def master(self, name):
        return self.components.get(name, ("",))[0]

    def trace_back(self, net):
        """The real driver of a net behind buffers and inverters, and the inverters passed."""
        inversions = 0
        for _ in range(16):
            pins = self.net_pins.get(net, [])
            driver = next(((inst, pin) for inst, pin in pins if pin in DRIVER_PINS and inst != "PIN"),
                          next(((inst, pin) for inst, pin in pins if inst == "PIN"), None))
            if driver is None or not re.match(r"(BUF|HB|INV|CKINV)", self.master(driver[0])):
                return driver, inversions
            inversions += self.master(driver[0]).startswith(("INV", "CKINV"))
            net = self.pin_net.get((driver[0], "A"))
        return None, inversions


def pin_name(connection):
    if connection is None:
        return "nothing"
    return connection[1] if connection[0] == "PIN" else f"{connection[0]} {connection[1]}"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def walk(chain, rows, layout, center, hop_limit, problems):
    """Follow one chain through the layout and measure it."""
    scan_in = next((row["instance"] for row in rows if row["kind"] == "port" and row["position"] == "in"), None)
    scan_out = next((row["instance"] for row in rows if row["kind"] == "port" and row["position"] == "out"), None)
    members = [row for row in rows if row["kind"] != "port"]
    summary = {"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "members": members, "cells": 0,
               "lockups": 0, "inversions": 0, "clocks": [], "hop": 0.0, "worst": None, "lockup_hop": 0.0,
               "changes": 0}
    if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
        problems["links"].append(f"chain {chain} runs from {scan_in} to {scan_out}")

    source = ("PIN", scan_in)
    previous = None
    latch = None
    for row in members:
        name = row["instance"]
        kind = row["kind"]
        if kind not in OUTPUT_PIN:
            problems["cells"].append(f"chain {chain}: {name} has the unknown kind {kind}")
            continue
        if name not in layout.components:
            problems["missing"].append(f"chain {chain}: {name}")
            source = None
            continue
        master = layout.master(name)
        if (kind == "scan") != master.startswith("SDFH") or (kind == "lockup") != master.startswith("DLL"):
            problems["cells"].append(f"chain {chain}: {name} is a {master}, listed as {kind}")

        # Its input comes from the previous element's output, through buffers at most
        driver, inversions = layout.trace_back(layout.pin_net.get((name, INPUT_PIN[kind])))
        if source is None or driver != source:
            problems["links"].append(f"chain {chain}: {name} {INPUT_PIN[kind]} is not driven by {pin_name(source)}")
        summary["inversions"] += inversions
        source = (name, OUTPUT_PIN[kind])

        if kind == "lockup":
            summary["lockups"] += 1
            # compare the clock roots, since the clock tree gives the latch and the flop their own leaves
            latch_root, _ = layout.trace_back(layout.pin_net.get((name, "CLK")))
            flop_root, _ = layout.trace_back(layout.pin_net.get((previous["instance"], "CLK")))
            if previous is not None and (latch_root is None or latch_root != flop_root):
                problems["lockup clock"].append(f"chain {chain}: {name} is not on {previous['instance']}'s clock")
            latch = row
            continue

        # Scan flops have only QN
        summary["cells"] += 1
        summary["inversions"] += 1
        if row["clock"] not in summary["clocks"]:
            summary["clocks"].append(row["clock"])
        if previous is not None:
            here = center(name)
            there = center(previous["instance"])
            hop = abs(here[0] - there[0]) + abs(here[1] - there[1])
            if previous["clock"] != row["clock"]:
                summary["changes"] += 1
                summary["lockup_hop"] = max(summary["lockup_hop"], hop)
                if latch is None:
                    problems["unlocked"].append(f"chain {chain}: {previous['instance']} ({previous['clock']}) "
                                                f"to {name} ({row['clock']})")
            elif latch is not None:
                problems["cells"].append(f"chain {chain}: lockup {latch['instance']} within one clock")
            else:
                if hop > summary["hop"]:
                    summary["hop"] = hop
                    summary["worst"] = f"{previous['instance']} to {name}"
                if hop > hop_limit:
                    problems["hops"].append(f"chain {chain}: {previous['instance']} to {name}, {hop:.1f} um")
        previous = row
        latch = None

    # The tail reaches scan_out through the gate that scan_en holds
    gate, inversions = layout.trace_back(layout.pin_net.get(("PIN", scan_out)))
    reached = False
    if gate is not None and source is not None:
        for pin in ("A", "B", "C", "D"):
            driver, passed = layout.trace_back(layout.pin_net.get((gate[0], pin)))
            if driver == source:
                reached = True
                summary["inversions"] += inversions + passed
    if not reached:
        problems["links"].append(f"chain {chain}: {pin_name(source)} does not reach {scan_out} through one gate")
    return summary


def write_report(path, args, summaries, checks, problems):
    lengths = [summary["cells"] for summary in summaries]
    worst = max(summaries, key=lambda summary: summary["hop"], default=None)
    with open(path, "w") as handle:
        handle.write(f"Scan chains of {args.level}\n\n")
        handle.write(f"Chain file  {args.chains}\nLayout      {args.def_path}\n\n")
        handle.write(f"{'Chain':>5}  {'Scan in':<12} {'Scan out':<13} {'Cells':>5} {'Lockups':>7} "
                     f"{'Inversions':>10}  {'Out':<9} {'Longest hop (um)':>16}  Clocks\n")
        for summary in summaries:
            polarity = "inverted" if summary["inversions"] % 2 else "same"
            handle.write(f"{summary['chain']:>5}  {summary['scan_in'] or '-':<12} {summary['scan_out'] or '-':<13} "
                         f"{summary['cells']:>5} {summary['lockups']:>7} {summary['inversions']:>10}  "
                         f"{polarity:<9} {summary['hop']:>16.1f}  {' '.join(summary['clocks'])}\n")
        handle.write("\n")
        handle.write(f"Balance          {min(lengths, default=0)} to {max(lengths, default=0)} scan cells, "
                     f"{sum(lengths)} in all\n")
        if worst is not None:
            handle.write(f"Longest hop      {worst['hop']:.1f} um, chain {worst['chain']}, {worst['worst']}\n")
        handle.write(f"Across lockups   {max((s['lockup_hop'] for s in summaries), default=0.0):.1f} um at most, "
                     f"not held to the limit\n")
        handle.write(f"Lockup latches   {sum(s['lockups'] for s in summaries)}, "
                     f"at {sum(s['changes'] for s in summaries)} clock changes\n\n")
        handle.write("\n".join(checks.lines) + "\n")
        for kind, entries in problems.items():
            for entry in entries[:20]:
                handle.write(f"      {kind}: {entry}\n")


def write_handoff(path, args, summaries):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {args.command} (scripts/chain_report.py) from {args.chains} "
                     f"and {args.def_path}. Do not edit.\n")
        handle.write("# Each scan cell (SDFH, output QN) inverts and adds one shift cycle. A lockup latch (DLL)\n"
                     "# on the launching clock adds neither while core_clk and ring_clk shift in phase.\n")
        handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN gien_prs ;\n\n')
        handle.write(f"SCANCHAINS {len(summaries)} ;\n")
        for summary in summaries:
            polarity = "inverted" if summary["inversions"] % 2 else "not inverted"
            handle.write(f"# chain {summary['chain']}: {summary['cells']} cells, {summary['lockups']} lockup "
                         f"latches, {summary['inversions']} inversions, scan_out {polarity}, "
                         f"clocks {' '.join(summary['clocks'])}\n")
            handle.write(f"- chain_{summary['chain']}\n  + START PIN {summary['scan_in']}\n  + ORDERED\n")
            for row in summary["members"]:
                handle.write(f"      {row['instance']} ( IN {INPUT_PIN.get(row['kind'], '-')} ) "
                             f"( OUT {OUTPUT_PIN.get(row['kind'], '-')} )\n")
            handle.write(f"  + STOP PIN {summary['scan_out']} ;\n")
        handle.write("END SCANCHAINS\n\nEND DESIGN\n")


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, message):
        self.lines.append(("PASS  " if passed else "FAIL  ") + message)
        self.failures += not passed
        print(self.lines[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", default="build/flow/scan_chains.rpt")
    parser.add_argument("--handoff", default="build/flow/scan_chains.def")
    parser.add_argument("--command", default="make chain_report", help="the command named in the hand-off header")
    parser.add_argument("--level", default=os.environ.get("LEVEL", "gien_prs"), help="the part named in the report")
    args = parser.parse_args()

    for path in (args.chains, args.def_path, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1
    settings = read_settings(args.settings)
    expected_chains = int(settings["scan_chains"])
    hop_limit = float(settings["scan_hop_limit"])
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_sizes(sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    if not sizes:
        print(f"FAIL  no cell LEF in {lef_dir}")
        return 1

    print(f"Chain report: reading {args.chains} and {args.def_path}")
    chains = read_chains(args.chains)
    layout = Layout(args.def_path)
    print(f"Chain report: {len(chains)} chains, {len(layout.components)} components, {len(layout.net_pins)} nets")

    def center(name):
        master, x, y, orient = layout.components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2.0, y + height / 2.0

    # Follow every chain
    problems = {"missing": [], "cells": [], "links": [], "unlocked": [], "lockup clock": [], "hops": []}
    summaries = [walk(chain, rows, layout, center, hop_limit, problems) for chain, rows in sorted(chains.items())]
    for summary in summaries:
        print(f"Chain report: chain {summary['chain']:2d}, {summary['cells']} cells, {summary['lockups']} lockups, "
              f"longest hop {summary['hop']:.1f} um")

    # Hold them to the targets
    checks = Checks()
    lengths = [summary["cells"] for summary in summaries]
    worst = max((summary["hop"] for summary in summaries), default=0.0)
    changes = sum(summary["changes"] for summary in summaries)
    lockup_problems = problems["unlocked"] + problems["lockup clock"]
    cell_problems = problems["missing"] + problems["cells"]
    checks.check(sorted(chains) == list(range(expected_chains)), f"{len(chains)} chains, {expected_chains} wanted")
    checks.check(bool(lengths) and max(lengths) - min(lengths) <= BALANCE,
                 f"chains of {min(lengths, default=0)} to {max(lengths, default=0)} scan cells, "
                 f"balanced within {BALANCE}")
    checks.check(not problems["hops"], f"longest hop between scan cells {worst:.1f} um, limit {hop_limit:.0f} um"
                 + (f", {len(problems['hops'])} over: {problems['hops'][0]}" if problems["hops"] else ""))
    checks.check(not lockup_problems, f"a lockup latch on the launching clock at each of {changes} clock changes"
                 + (f": {lockup_problems[0]}" if lockup_problems else ""))
    checks.check(not cell_problems, "every chain element is placed and is its kind's cell"
                 + (f": {cell_problems[0]}" if cell_problems else ""))
    checks.check(not problems["links"], "every link of the chain file is wired in the layout"
                 + (f": {len(problems['links'])} not, such as {problems['links'][0]}" if problems["links"] else ""))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    write_report(args.report, args, summaries, checks, problems)
    print(f"Chain report: written to {args.report}")
    write_handoff(args.handoff, args, summaries)
    print(f"Chain report: chain definitions written to {args.handoff}")
    print(f"Chain report: {len(checks.lines) - checks.failures} passed, {checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
