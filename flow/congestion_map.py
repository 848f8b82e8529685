# Global route congestion map

import argparse
import re
import sys
import zlib
import struct

import numpy as np

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_LAYERS = ("M2", "M3", "M4")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return text[start:end]


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, macro_sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]

    # Read the tracks of each routing layer in its own direction
    tracks = {}
    for match in re.finditer(r"\nTRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, count, step, layer = match.groups()
        if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
            positions = int(start) + int(step) * np.arange(int(count))
            tracks.setdefault(layer, []).append(positions)
    for layer in HORIZONTAL + VERTICAL:
        if layer not in tracks:
            fail(f"{path} has no tracks on {layer}")
        tracks[layer] = np.unique(np.concatenate(tracks[layer]))

    # Collect the macros, which block the layers of their obstructions
    blockages = {layer: [] for layer in HORIZONTAL + VERTICAL}
    macros = []
    components = section(text, "COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
        macros.append(box)
        for layer in MACRO_LAYERS:
            blockages[layer].append(box)
    if not macros:
        fail(f"{path} places none of the macros in the LEF files")

    # Collect the supply wires
    special = section(text, "SPECIALNETS")
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        layer, width, x1, y1, x2, y2 = match.groups()
        if layer not in blockages or int(width) == 0:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) // 2
        if y1 == y2:
            blockages[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            blockages[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return dbu, die, tracks, blockages, macros


def read_segments(path):
    segments = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (M\d) (-?\d+) (-?\d+) (M\d)$")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            x1, y1, layer1, x2, y2, layer2 = match.groups()
            if layer1 == layer2:
                segments.append((layer1, int(x1), int(y1), int(x2), int(y2)))
    if not segments:
        fail(f"{path} holds no route segments")
    return segments


def gcell_size(segments):
    centers = np.unique(np.array([segment[1] for segment in segments]))
    steps = np.diff(centers)
    return int(steps[steps > 0].min())


# A track counts as free in a gcell unless a macro or a supply wire covers it at the gcell's center. Pin
# access and vias are left out, so the shares run a little below the router's own.
def capacities(die, gcell, tracks, blockages):
    columns = (die[2] - die[0]) // gcell
    rows = (die[3] - die[1]) // gcell
    capacity = {}
    for layer, positions in tracks.items():
        horizontal = layer in HORIZONTAL
        positions = positions[(positions >= 0) & (positions < (die[3] if horizontal else die[2]))]
        across = columns if horizontal else rows
        free = np.ones((len(positions), across), dtype=bool)
        pitch = int(np.median(np.diff(positions))) if len(positions) > 1 else gcell
        centers = gcell * np.arange(across) + gcell // 2

        # Take away every track that a blockage covers at a gcell's center
        for x1, y1, x2, y2 in blockages[layer]:
            low, high = (y1, y2) if horizontal else (x1, x2)
            start, end = (x1, x2) if horizontal else (y1, y2)
            hit_tracks = (positions > low - pitch // 2) & (positions < high + pitch // 2)
            hit_gcells = (centers >= start) & (centers <= end)
            free[np.ix_(hit_tracks, hit_gcells)] = False

        # Count the free tracks in each gcell
        index = np.minimum(positions // gcell, (rows if horizontal else columns) - 1)
        count = np.zeros(((rows if horizontal else columns), across))
        np.add.at(count, index, free)
        capacity[layer] = count if horizontal else count.T
    return rows, columns, capacity


def demands(segments, gcell, rows, columns):
    usage = {layer: np.zeros((rows, columns)) for layer in HORIZONTAL + VERTICAL}
    for layer, x1, y1, x2, y2 in segments:
        if layer not in usage:
            continue
        if y1 == y2 and x1 != x2:
            row = min(y1 // gcell, rows - 1)
            low, high = sorted((x1 // gcell, x2 // gcell))
            usage[layer][row, low:high] += 1
        elif x1 == x2 and y1 != y2:
            column = min(x1 // gcell, columns - 1)
            low, high = sorted((y1 // gcell, y2 // gcell))
            usage[layer][low:high, column] += 1
    return usage


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def color(ratio):
    # Blue through green and yellow to red at full use, then magenta to white at twice the tracks
    stops = np.array([0.0, 0.5, 0.8, 1.0, 1.5, 2.0])
    palette = np.array([[20, 30, 90], [40, 160, 80], [240, 220, 40], [220, 30, 30], [230, 40, 230],
                        [255, 255, 255]], dtype=float)
    pixels = np.empty(ratio.shape + (3,))
    for channel in range(3):
        pixels[..., channel] = np.interp(np.clip(ratio, 0.0, 2.0), stops, palette[:, channel])
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Draw the demand over the tracks of each gcell from global routes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    macro_sizes = read_macro_sizes(args.lef)
    dbu, die, tracks, blockages, macros = read_def(args.def_file, macro_sizes)
    segments = read_segments(args.segments)
    gcell = gcell_size(segments)
    rows, columns, capacity = capacities(die, gcell, tracks, blockages)
    usage = demands(segments, gcell, rows, columns)
    print(f"Congestion: {len(segments)} segments on {columns} x {rows} gcells of {gcell / dbu:.3f} um")

    # Report each layer's use and the edges over their tracks
    for layer in HORIZONTAL + VERTICAL:
        excess = np.maximum(usage[layer] - capacity[layer], 0.0)
        used = usage[layer].sum() / max(1.0, capacity[layer].sum())
        print(f"Congestion: {layer} {100.0 * used:5.1f}% of its tracks, {int((excess > 0).sum())} edges over, "
              f"{int(excess.sum())} tracks short")

    # Sum each direction's layers as the first routing pass does, and tell how much lies over the macros
    over_macros = np.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in macros:
        over_macros[y1 // gcell:y2 // gcell, x1 // gcell:x2 // gcell] = True
    for name, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        short = np.maximum(sum(usage[layer] - capacity[layer] for layer in layers), 0.0)
        share = 100.0 * short[over_macros].sum() / max(1.0, short.sum())
        print(f"Congestion: {name} {int(short.sum())} tracks short on {int((short > 0).sum())} gcells, "
              f"{share:.0f}% of them over the macros")

    # Tell the east-west shortfall over each macro column, where only M6 crosses below the mesh
    spans = {}
    for x1, y1, x2, y2 in macros:
        left, right = spans.get(x1, (x1, x2))
        spans[x1] = (left, max(right, x2))
    across_short = np.maximum(sum(usage[layer] - capacity[layer] for layer in HORIZONTAL), 0.0)
    for index, (x1, x2) in enumerate(sorted(spans.values())):
        band = slice(x1 // gcell, x2 // gcell)
        demand = sum(usage[layer][:, band].sum() for layer in HORIZONTAL)
        supply = sum(capacity[layer][:, band].sum() for layer in HORIZONTAL)
        print(f"Congestion: column {index} at {x1 / dbu:6.1f} to {x2 / dbu:6.1f} um, horizontal "
              f"{int(across_short[:, band].sum())} tracks short on {int((across_short[:, band] > 0).sum())} gcells, "
              f"{100.0 * demand / max(1.0, supply):5.1f}% of its tracks")

    # Rate each gcell by its fuller direction
    with np.errstate(divide="ignore", invalid="ignore"):
        across = sum(usage[layer] for layer in HORIZONTAL) / sum(capacity[layer] for layer in HORIZONTAL)
        along = sum(usage[layer] for layer in VERTICAL) / sum(capacity[layer] for layer in VERTICAL)
    across = np.nan_to_num(across, nan=0.0, posinf=2.0)
    along = np.nan_to_num(along, nan=0.0, posinf=2.0)
    ratio = np.maximum(across, along)
    for share in (0.90, 1.00):
        print(f"Congestion: {100.0 * (ratio >= share).mean():.2f}% of the gcells at {100 * share:.0f}% or more")
    worst = np.argsort(ratio, axis=None)[::-1][:8]
    for flat in worst:
        row, column = divmod(int(flat), columns)
        print(f"Congestion: {100.0 * ratio[row, column]:5.1f}% at ({(column + 0.5) * gcell / dbu:6.1f}, "
              f"{(row + 0.5) * gcell / dbu:6.1f}) um, horizontal {100.0 * across[row, column]:5.1f}%, "
              f"vertical {100.0 * along[row, column]:5.1f}%")

    # Draw north up, with the macros outlined
    scale = args.scale
    pixels = np.repeat(np.repeat(color(ratio)[::-1], scale, axis=0), scale, axis=1)
    height = rows * scale
    for x1, y1, x2, y2 in macros:
        left, right = x1 * scale // gcell, min(columns * scale - 1, x2 * scale // gcell)
        top, bottom = height - 1 - min(height - 1, y2 * scale // gcell), height - 1 - y1 * scale // gcell
        pixels[top, left:right + 1] = pixels[bottom, left:right + 1] = (200, 200, 200)
        pixels[top:bottom + 1, left] = pixels[top:bottom + 1, right] = (200, 200, 200)
    write_png(args.png, pixels.astype(np.uint8))
    print(f"Congestion: map written to {args.png}")


if __name__ == "__main__":
    main()
