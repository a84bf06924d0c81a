#!/usr/bin/env python3
"""Track use of the global route in a box of the top, by routing layer."""
import argparse
import collections
import re
import sys

LAYERS = {  # direction, track pitch (um), clearance each side of a supply shape (um)
    "Metal2": ("V", 0.48, 0.21),
    "Metal3": ("H", 0.42, 0.21),
    "Metal4": ("V", 0.48, 0.21),
    "Metal5": ("H", 0.42, 0.21),
    "TopMetal1": ("V", 2.28, 2.46),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="layout with the supply grid")
parser.add_argument("--guides", required=True, help="guides written by the global route")
parser.add_argument("--box", required=True, help="x0 y0 x1 y1 in um, or 'channel' for the slab channel")
parser.add_argument("--adjust", required=True, help="layer and reserved share pairs, as in setup.tcl")
parser.add_argument("--gcell", type=float, default=7.2)
parser.add_argument("--name", default="box")
args = parser.parse_args()

adjust = dict(zip(args.adjust.split()[::2], (float(v) for v in args.adjust.split()[1::2])))

# DEF: units, slab banks, via definitions and supply shapes
units = None
banks = []
vias = {}
shapes = collections.defaultdict(list)
section = None
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("VIAS"):
            section = "vias"
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "supplies"
        elif line.startswith("END "):
            section = None
        elif section == "vias" and "VIARULE" in line:
            name = line.split()[1]
            cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", line).groups()]
            spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", line).groups()]
            bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", line).groups()
            enclosure = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line).groups()]
            rows, columns = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", line).groups()]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            vias[name] = {bottom: (width / 2 + enclosure[0], height / 2 + enclosure[1]),
                          top: (width / 2 + enclosure[2], height / 2 + enclosure[3])}
        elif section == "components" and "RM_IHPSG13_1P_256x64" in line:
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
            banks.append((int(match.group(1)), int(match.group(2)), match.group(3)))
        elif section == "supplies":
            match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\d+) (\d+) \)(.*)", line)
            if not match:
                continue
            layer, width, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5)
            end = re.match(r" \( (\S+) (\S+) \)", rest)
            if end:
                x1 = x if end.group(1) == "*" else int(end.group(1))
                y1 = y if end.group(2) == "*" else int(end.group(2))
                half = width / 2
                if y1 == y:
                    shapes[layer].append((min(x, x1), y - half, max(x, x1), y + half))
                else:
                    shapes[layer].append((x - half, min(y, y1), x + half, max(y, y1)))
            else:
                via = rest.split()[0] if rest.split() else ""
                for via_layer, (half_x, half_y) in vias.get(via, {}).items():
                    shapes[via_layer].append((x - half_x, y - half_y, x + half_x, y + half_y))
if units is None or not banks:
    sys.exit("channel tracks: cannot parse " + args.def_file)

bank_height = 118.78 * units
if args.box == "channel":
    lower = [y for x, y, orient in banks if orient == "FS"]
    upper = [y for x, y, orient in banks if orient == "N"]
    box = (0, max(lower) + bank_height, 10 ** 12, min(upper))
else:
    box = tuple(float(v) * units for v in args.box.split())
gcell = args.gcell * units
columns = range(int(box[0] // gcell), int(min(box[2], 10 ** 11) // gcell) + 1)
rows = range(int(box[1] // gcell), int((box[3] - 1) // gcell) + 1)


def inside(column, row):
    return (column * gcell >= box[0] and (column + 1) * gcell <= box[2] and row * gcell >= box[1]
            and (row + 1) * gcell <= box[3])


# DEMAND
# A guide that spans gcells along its layer's direction takes one track on every gcell edge that
# it crosses, counted at the gcell below or west of the edge. Guides of one gcell are pin access
# and cross no edge.
demand = {layer: collections.Counter() for layer in LAYERS}
last_column = 0
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in LAYERS:
            continue
        x0, y0, x1, y1 = (int(v) for v in fields[:4])
        first_column, last = int(x0 // gcell), int((x1 - 1) // gcell)
        first_row, top = int(y0 // gcell), int((y1 - 1) // gcell)
        last_column = max(last_column, last)
        if LAYERS[fields[4]][0] == "H":
            for column in range(first_column, last):
                for row in range(first_row, top + 1):
                    demand[fields[4]][column, row] += 1
        else:
            for column in range(first_column, last + 1):
                for row in range(first_row, top):
                    demand[fields[4]][column, row] += 1
if not any(demand.values()):
    sys.exit("channel tracks: no guides in " + args.guides)
columns = range(columns.start, min(columns.stop, last_column + 1))

# CAPACITY: tracks after the reserve, less those that supply shapes cover
print(f"channel tracks: {args.name}, {len([1 for c in columns for r in rows if inside(c, r)])} gcells of {args.gcell} um, "
      f"y {box[1] / units:.2f} to {box[3] / units:.2f} um")
print(f"{'layer':10s} {'tracks':>9s} {'grid':>8s} {'demand':>9s} {'use':>6s}")
for layer, (direction, pitch, clearance) in LAYERS.items():
    per_gcell = args.gcell / pitch * (1 - adjust.get(layer, 0.0))
    blocked = collections.Counter()
    for x0, y0, x1, y1 in shapes[layer]:
        across = (x0, x1) if direction == "V" else (y0, y1)
        along = (y0, y1) if direction == "V" else (x0, x1)
        tracks = (across[1] - across[0] + 2 * clearance * units) / (pitch * units)
        for column in range(int(x0 // gcell), int((x1 - 1) // gcell) + 1):
            for row in range(int(y0 // gcell), int((y1 - 1) // gcell) + 1):
                cell_along = (row * gcell, (row + 1) * gcell) if direction == "V" else (column * gcell, (column + 1) * gcell)
                cell_across = (column * gcell, (column + 1) * gcell) if direction == "V" else (row * gcell, (row + 1) * gcell)
                share_along = max(0.0, min(along[1], cell_along[1]) - max(along[0], cell_along[0])) / gcell
                share_across = max(0.0, min(across[1], cell_across[1]) - max(across[0], cell_across[0])) / (across[1] - across[0])
                blocked[column, row] += tracks * share_along * share_across
    capacity = grid = used = 0.0
    for column in columns:
        for row in rows:
            if not inside(column, row):
                continue
            free = max(0.0, per_gcell - blocked[column, row])
            capacity += free
            grid += min(per_gcell, blocked[column, row])
            used += demand[layer][column, row]
    use = 100 * used / capacity if capacity else 0.0
    print(f"{layer:10s} {capacity:9.0f} {grid:8.0f} {used:9.0f} {use:5.1f}%")
