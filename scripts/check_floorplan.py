#!/usr/bin/env python3
"""Floorplan and scan check of a placed Gien-PRS layout."""

import argparse
import csv
import glob
import os
import re
import sys

WIDE = "fakeram_256x128"
NARROW = "fakeram_256x64"
TOP_SIGNAL_LAYER = 7
UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.005
PIN_SIDES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"ring_|tap_|scan_", "north"),
    (r"core_clk$|core_rst_n$", "south"),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else "site " + words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "net_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in box.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups()[1:])
        design["rows"].append((x / units, y / units, count_x * step_x / units, site))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, float(x) / units, float(y) / units, orient)
            elif entry.strip().startswith("-"):
                words = entry.split()
                design["components"][words[1]] = (words[2], "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name:
                design["pins"][name.group(1)] = (
                    layer.group(1) if layer else None,
                    float(place.group(2)) / units if place else None,
                    float(place.group(3)) / units if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry:
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if match:
                    design["blockages"].append(tuple(float(value) / units for value in match.groups()))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def check_outline(report, design):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    report.check(abs(width / height - 2.0) <= 2.0 * ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um is twice as wide as tall")


def check_utilization(report, design, sizes, blocks, settings, routed=False):
    if not design["rows"]:
        report.check(False, "the layout has rows")
        return
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] + sizes["site " + row[3]][1] for row in design["rows"])
    core = (right - left) * (top - bottom)
    used = 0.0
    for master, _, _, _, _ in design["components"].values():
        # filler and decap cells only close the rows once the layout is routed
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            report.check(False, f"master {master} has a size in the LEF")
            return
        width, height = sizes[master]
        used += width * height
    target = 100.0 * float(settings["utilization"])
    measured = 100.0 * used / core
    if routed:
        # The outline holds 47% of the synthesized area; the tree, repair and taps add to it later.
        report.check(measured >= target - UTILIZATION_TOLERANCE,
                     f"utilization {measured:.2f}% of the {right - left:.2f} x {top - bottom:.2f} um core "
                     f"after routing, from {target:.0f}% at the floorplan")
    else:
        report.check(abs(measured - target) <= UTILIZATION_TOLERANCE,
                     f"utilization {measured:.2f}% of the {right - left:.2f} x {top - bottom:.2f} um core, "
                     f"target {target:.0f}% within {UTILIZATION_TOLERANCE} points")
    return (left, bottom, right, top)


def macro_box(entry, sizes):
    master, _, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(report, design, sizes, blocks, settings, core):
    halo = float(settings["macro_halo"])
    macros = {name: entry for name, entry in design["components"].items() if entry[0] in blocks}
    wide = {name: entry for name, entry in macros.items() if entry[0] == WIDE}
    narrow = {name: entry for name, entry in macros.items() if entry[0] == NARROW}
    report.check(len(wide) == len(narrow) and len(wide) > 0,
                 f"{len(wide)} 256x128 and {len(narrow)} 256x64 macros, one of each per stage")
    left, bottom, right, top = core
    for name, entry in sorted(macros.items()):
        master, status, x, y, orient = entry
        if x is None:
            report.check(False, f"{name} is placed")
            continue
        box = macro_box(entry, sizes)
        if master == WIDE:
            report.check(orient == "N" and top - box[3] < 1.0,
                         f"{name} stands against the north edge unmirrored (orientation {orient})")
        elif master == NARROW:
            report.check(orient == "FS" and box[1] - bottom < 1.0,
                         f"{name} stands against the south edge mirrored about x (orientation {orient})")
        report.check(status == "FIXED", f"{name} is fixed")
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        clipped = (max(grown[0], left), max(grown[1], bottom), min(grown[2], right), min(grown[3], top))
        covered = any(b[0] <= clipped[0] + 1e-3 and b[1] <= clipped[1] + 1e-3 and
                      b[2] >= clipped[2] - 1e-3 and b[3] >= clipped[3] - 1e-3 for b in design["blockages"])
        report.check(covered, f"{name} has a placement blockage over its {halo} um halo")
        intruders = []
        for other, other_entry in design["components"].items():
            if other_entry[0] in blocks or other_entry[2] is None:
                continue
            width, height = sizes[other_entry[0]]
            ox, oy = other_entry[2], other_entry[3]
            if ox < grown[2] - 1e-3 and ox + width > grown[0] + 1e-3 and oy < grown[3] - 1e-3 and oy + height > grown[1] + 1e-3:
                intruders.append(other)
        report.check(not intruders, f"{name} has no cell within its halo" +
                     (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))

    columns = sorted({round(entry[2], 3) for entry in macros.values() if entry[2] is not None})
    report.check(len(columns) == len(wide), f"{len(columns)} macro columns, one per stage")
    if len(columns) > 2:
        steps = [b - a for a, b in zip(columns, columns[1:])]
        report.check(max(steps) - min(steps) < 1.0,
                     f"columns spread evenly, {min(steps):.2f} to {max(steps):.2f} um apart")
    return [macro_box(entry, sizes) for entry in macros.values() if entry[2] is not None]


def check_pins(report, design, macro_boxes):
    x1, y1, x2, y2 = design["die"]
    misplaced = []
    layers = set()
    for name, (layer, x, y) in sorted(design["pins"].items()):
        expected = None
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                expected = side
                break
        if expected is None:
            continue
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        layers.add(layer)
        side = {abs(x - x1): "west", abs(x - x2): "east", abs(y - y1): "south", abs(y - y2): "north"}[
            min(abs(x - x1), abs(x - x2), abs(y - y1), abs(y - y2))]
        if side != expected:
            misplaced.append(f"{name} on the {side} edge")
        elif side == "north" and any(box[0] <= x <= box[2] for box in macro_boxes):
            misplaced.append(f"{name} over a macro column")
        elif name == "core_clk" and abs(x - (x1 + x2) / 2.0) > 0.02 * (x2 - x1):
            misplaced.append(f"core_clk {x - (x1 + x2) / 2.0:.1f} um off the middle")
    report.check(not misplaced, f"{len(design['pins'])} pins on their interface's edge" +
                 (f": {', '.join(misplaced[:5])}" + (" and more" if len(misplaced) > 5 else "") if misplaced else ""))
    return layers


def check_layers(report, design, settings, pin_layers, routed=False):
    top = max(layer_number(value.split("-")[1]) for value in (settings["signal_layers"], settings["clock_layers"]))
    report.check(top <= TOP_SIGNAL_LAYER, f"signal and clock routing ends at M{top}")
    pins = [layer_number(layer) for layer in pin_layers if layer]
    report.check(all(number <= TOP_SIGNAL_LAYER for number in pins),
                 f"pins on {', '.join(sorted(pin_layers))}, none above M{TOP_SIGNAL_LAYER}")
    nets = [layer_number(layer) for layer in design["net_layers"]]
    # A routed layout must have signal wires, else the check would pass a layout that was never routed
    report.check((bool(nets) or not routed) and all(number <= TOP_SIGNAL_LAYER for number in nets),
                 f"signal wires on {', '.join(sorted(design['net_layers'])) or 'no layer yet'}")
    report.check({"M8", "M9"} <= design["special_layers"], "the supply mesh uses M8 and M9")


def check_chains(report, design, sizes, settings, chains_path, cells_path):
    expected = int(settings["scan_chains"])
    limit = float(settings["scan_hop_limit"])
    cells = {}
    with open(cells_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells[row["instance"]] = row
    chains = {}
    with open(chains_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    report.check(len(chains) == expected, f"{len(chains)} scan chains, {expected} wanted")

    lengths = {chain: sum(1 for row in rows if row["kind"] == "scan") for chain, rows in chains.items()}
    if lengths:
        report.check(max(lengths.values()) - min(lengths.values()) <= 1,
                     f"chains of {min(lengths.values())} to {max(lengths.values())} cells")

    seen = [row["instance"] for rows in chains.values() for row in rows if row["kind"] == "scan"]
    report.check(len(seen) == len(set(seen)) and set(seen) == set(cells),
                 f"{len(set(seen))} of {len(cells)} scan cells in exactly one chain")

    def center(name):
        entry = design["components"].get(name)
        if entry is None or entry[2] is None:
            return None
        width, height = sizes[entry[0]]
        return (entry[2] + width / 2.0, entry[3] + height / 2.0)

    worst = 0.0
    long_hops = []
    missing = []
    unlocked = []
    bad_tails = []
    for chain, rows in sorted(chains.items()):
        previous = None
        latch = False
        for row in rows:
            if row["kind"] == "port":
                continue
            if row["kind"] == "lockup":
                latch = True
                if row["instance"] not in design["components"]:
                    missing.append(row["instance"])
                continue
            here = center(row["instance"])
            if here is None:
                missing.append(row["instance"])
                continue
            if previous is not None:
                if previous["clock"] != row["clock"] and not latch:
                    unlocked.append(f"{previous['instance']} to {row['instance']}")
                if not latch:
                    there = center(previous["instance"])
                    hop = abs(here[0] - there[0]) + abs(here[1] - there[1])
                    worst = max(worst, hop)
                    if hop > limit:
                        long_hops.append(f"{previous['instance']} to {row['instance']} ({hop:.1f} um)")
            previous = row
            latch = False
        if previous is not None and cells.get(previous["instance"], {}).get("captures") == "1":
            bad_tails.append(f"chain {chain}")
    report.check(not missing, "every chain cell is in the layout" + (f": {missing[0]} is not" if missing else ""))
    report.check(not unlocked, "a lockup latch wherever a chain changes clock" +
                 (f": {unlocked[0]} has none" if unlocked else ""))
    report.check(not long_hops, f"longest hop {worst:.1f} um, limit {limit:.0f} um" +
                 (f": {len(long_hops)} over, such as {long_hops[0]}" if long_hops else ""))
    report.check(not bad_tails, "no chain ends on a synchronizer's first stage" +
                 (f": {', '.join(bad_tails)}" if bad_tails else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true", help="the layout is routed, with its tree and repair")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    print(f"Reading {len(lefs)} LEF files, {args.def_path} and {args.chains}")
    sizes, blocks = read_lef_sizes(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    print(f"Checking {len(design['components'])} components and {len(design['pins'])} pins")

    report = Report()
    check_outline(report, design)
    core = check_utilization(report, design, sizes, blocks, settings, args.routed)
    if core:
        macro_boxes = check_macros(report, design, sizes, blocks, settings, core)
        pin_layers = check_pins(report, design, macro_boxes)
        check_layers(report, design, settings, pin_layers, args.routed)
    check_chains(report, design, sizes, settings, args.chains, args.cells)

    if report.failures:
        print(f"Floorplan check: {report.failures} failures")
        return 1
    print("Floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
