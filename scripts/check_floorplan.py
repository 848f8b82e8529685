#!/usr/bin/env python3
"""Floorplan, scan and spare cell check of a placed Gien-PRS layout."""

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
# Largest distance in x or y of a spare cell's centre from its cluster's grid point, in um
SPARE_TOLERANCE = 5.0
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


def tcl_words(text):
    """Split a Tcl list into its words, each without its outer braces."""
    words = []
    depth = 0
    word = None
    for char in text:
        if depth == 0 and char.isspace():
            if word is not None:
                words.append(word)
                word = None
            continue
        if char == "{":
            depth += 1
            if depth == 1 and word is None:
                word = ""
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = None
                continue
        word = (word or "") + char
    if word is not None:
        words.append(word)
    return words


def read_settings_array(path, name):
    """The entries of `array set NAME {...}` in the settings, each value as its Tcl list text."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^array set {name} \{{", text, re.M)
    if not match:
        return {}
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    words = tcl_words(text[match.end():end])
    return dict(zip(words[0::2], words[1::2]))


def read_spare_settings(path, level):
    """The level's spare grid and cluster mix, or None for a level without spare cells."""
    grids = read_settings_array(path, "spare_grids")
    if level not in grids:
        return None
    words = tcl_words(grids[level])
    grid = dict(zip(words[0::2], words[1::2]))
    mix = tcl_words(read_settings_array(path, "spare_mixes")[level])
    return {
        "origin": [float(value) for value in tcl_words(grid["origin"])],
        "pitch": [float(value) for value in tcl_words(grid["pitch"])],
        "clearance": float(grid["clearance"]),
        "rows": int(grid["rows"]),
        "clusters": int(grid["clusters"]),
        "mix": [(kind, master, int(count)) for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3])],
    }


def read_lef_inputs(paths, masters):
    """The signal input pins of each of the given masters."""
    inputs = {master: set() for master in masters}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1] if words[1] in masters else None
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[macro].add(pin)
                elif macro and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
                elif macro and words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
    return inputs


def read_spare_nets(path):
    """The nets of the DEF that reach a spare cell, each with its (instance, pin) connections."""
    with open(path) as handle:
        text = handle.read()
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "spare_" not in entry:
                continue
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                head = entry.split("+")[0]
                nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[name.end():])
    return nets


def spare_points(spares, macro_boxes, halo, core):
    """The grid points clear of the macro columns, by column and row, as the flow's spare_points finds them."""
    (x0, y0), (pitch_x, pitch_y) = spares["origin"], spares["pitch"]
    left, bottom, right, top = core
    reach = halo + spares["clearance"]
    points = {}
    column = 0
    while x0 + column * pitch_x < right:
        x = x0 + column * pitch_x
        row = 0
        while row < spares["rows"] and y0 + row * pitch_y < top:
            y = y0 + row * pitch_y
            if x > left and y > bottom and not any(box[0] - reach < x < box[2] + reach for box in macro_boxes):
                points[(column, row)] = (x, y)
            row += 1
        column += 1
    return points


def check_spares(report, design, sizes, settings, spares, macro_boxes, core, lefs, def_path, used):
    halo = float(settings["macro_halo"])
    points = spare_points(spares, macro_boxes, halo, core)
    size = sum(count for _, _, count in spares["mix"])
    pitch_x, pitch_y = spares["pitch"]
    report.check(len(points) == spares["clusters"],
                 f"the spare grid of {pitch_x:.3f} x {pitch_y:.3f} um has {len(points)} points clear of the macros, "
                 f"{spares['clusters']} wanted")

    # Count the spare cells and match each to its cluster's mix
    found = {name: entry for name, entry in design["components"].items() if name.startswith("spare_")}
    wanted = len(points) * size
    report.check(len(found) == wanted, f"{len(found)} spare cells, {wanted} wanted in {len(points)} clusters of {size}")
    expected = {}
    for (column, row), point in points.items():
        for kind, master, count in spares["mix"]:
            for n in range(count):
                expected[f"spare_{column}_{row}_{kind}{n}"] = (master, point, f"spare_{column}_{row}_low")
    missing = [f"{name} ({master})" for name, (master, _, _) in sorted(expected.items()) if name not in found]
    wrong = [f"{name} is {found[name][0]}, not {master}" for name, (master, _, _) in sorted(expected.items())
             if name in found and found[name][0] != master]
    stray = sorted(name for name in found if name not in expected)
    faults = [f"{len(missing)} missing, such as {missing[0]}"] if missing else []
    faults += [f"{len(wrong)} of another master, such as {wrong[0]}"] if wrong else []
    faults += [f"{len(stray)} on no grid point, such as {stray[0]}"] if stray else []
    mix = ", ".join(f"{count} {master}" for _, master, count in spares["mix"])
    report.check(not faults, f"every cluster has its {size} cells, {mix}" + (": " + "; ".join(faults) if faults else ""))

    # Measure each cell's centre from its grid point and look for cells on a macro's halo
    worst = 0.0
    off = []
    covered = []
    for name, (master, point, _) in sorted(expected.items()):
        entry = found.get(name)
        if entry is None or entry[2] is None or entry[0] not in sizes:
            continue
        width, height = sizes[entry[0]]
        x, y = entry[2], entry[3]
        distance = max(abs(x + width / 2.0 - point[0]), abs(y + height / 2.0 - point[1]))
        worst = max(worst, distance)
        if distance > SPARE_TOLERANCE:
            off.append(f"{name} ({distance:.1f} um)")
        if any(x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo
               for box in macro_boxes):
            covered.append(name)
    report.check(not off, f"spare cells at most {worst:.1f} um from their grid points in x and y, "
                 f"limit {SPARE_TOLERANCE} um" + (f": {len(off)} over, such as {off[0]}" if off else ""))
    report.check(not covered, f"no spare cell over a macro or its {halo} um halo" +
                 (f": {len(covered)}, such as {covered[0]}" if covered else ""))

    # Check that the cluster's TIELO ties every spare input and that every other output is open
    inputs = read_lef_inputs(lefs, {master for _, master, _ in spares["mix"]})
    nets = read_spare_nets(def_path)
    pin_nets = {}
    cell_pins = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            cell_pins.setdefault(instance, []).append((pin, net))
    untied = []
    driven = []
    wired = []
    unknown = sorted(name for name in used if name not in expected)
    for name, (master, _, low) in sorted(expected.items()):
        if name not in found:
            continue
        if name in used:
            # A used spare takes every input from the logic and drives a load
            for pin in sorted(inputs[master]):
                net = pin_nets.get((name, pin))
                if net is None or net == low:
                    wired.append(f"{name}/{pin} on {net or 'no net'}")
            if not any(pin not in inputs[master] and len(nets[net]) > 1 for pin, net in cell_pins.get(name, [])):
                wired.append(f"{name} drives no load")
            continue
        if name.endswith("_tielo0"):
            if pin_nets.get((name, "L")) != low:
                untied.append(f"{low} is not driven by {name}")
            continue
        for pin in sorted(inputs[master]):
            net = pin_nets.get((name, pin))
            if net != low:
                untied.append(f"{name}/{pin} on {net or 'no net'}")
        for pin, net in cell_pins.get(name, []):
            if pin not in inputs[master] and len(nets[net]) > 1:
                driven.append(f"{name}/{pin} drives {net}")
    if used:
        report.check(not unknown, f"{len(used)} spare cells used by the ECO, {len(expected) - len(used)} left" +
                     (f": {len(unknown)} named that the grid lacks, such as {unknown[0]}" if unknown else ""))
        report.check(not wired, "every used spare input on a logic net and every used spare driving a load" +
                     (f": {len(wired)} not, such as {wired[0]}" if wired else ""))
    report.check(not untied, "every spare input on its cluster's TIELO net" + (", used spares aside" if used else "") +
                 (f": {len(untied)} not, such as {untied[0]}" if untied else ""))
    report.check(not driven, "every other spare output open" + (", used spares aside" if used else "") +
                 (f": {len(driven)} not, such as {driven[0]}" if driven else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true", help="the layout is routed, with its tree and repair")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--level", default=os.environ.get("LEVEL"),
                        help="the level, whose spare cells the settings may give; $LEVEL by default")
    parser.add_argument("--used-spares", help="file of the spare cells that an ECO wired, one name a line")
    args = parser.parse_args()
    if not args.level:
        parser.error("give the level with --level or LEVEL, since the settings key spare cells by level")

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    print(f"Reading {len(lefs)} LEF files, {args.def_path} and {args.chains}")
    sizes, blocks = read_lef_sizes(lefs)
    settings = read_settings(args.settings)
    spares = read_spare_settings(args.settings, args.level)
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
    used = set()
    if args.used_spares:
        with open(args.used_spares) as lines:
            used = {line.strip() for line in lines if line.strip()}
        if not used:
            print(f"FAIL  {args.used_spares} names no spare cell")
            return 1
        if not spares:
            print(f"FAIL  the settings give level {args.level} no spare cells, and {args.used_spares} names {len(used)}")
            return 1
    if spares and core:
        check_spares(report, design, sizes, settings, spares, macro_boxes, core, lefs, args.def_path, used)

    if report.failures:
        print(f"Floorplan check: {report.failures} failures")
        return 1
    print("Floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
