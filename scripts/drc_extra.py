#!/usr/bin/env python3
"""The kit's extra DRC rules (its maximal deck) on a level's final GDS, cut into tiles.

Sign-off leaves the kit's extra rules out of every release of a design over 10,000 cells, which
both levels are, and out of the top's working runs too (its extra_rules setting). This check runs
the kit's extra-rules deck, unchanged, on the whole GDS. The die is cut into tiles, each with a margin of the layout around
it, and the tiles run side by side. A marker counts in the tile whose core holds its centre, so
that a shape cut at a tile's outer edge, which the margin keeps away from the core, makes no
false marker, and a marker seen by two tiles counts once.

The check fails on any marker, on a deck that stops or leaves no report, and on a report that
cannot be read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb


class CheckError(Exception):
    pass


def tiles_of(box, tile, margin):
    """Core and clip boxes of the tiles that cover box, in database units."""
    columns = max(1, -(-box.width() // tile))
    rows = max(1, -(-box.height() // tile))
    step_x = -(-box.width() // columns)
    step_y = -(-box.height() // rows)
    result = []
    for row in range(rows):
        for column in range(columns):
            core = db.Box(box.left + column * step_x, box.bottom + row * step_y,
                          min(box.right, box.left + (column + 1) * step_x),
                          min(box.top, box.bottom + (row + 1) * step_y))
            result.append((f"r{row}c{column}", core, core.enlarged(margin, margin)))
    return result


def run_deck(deck, gds, top, report, log, threads):
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", f"threads={threads}",
               "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def read_markers(report):
    """(rule, description, box in um) of every item in a report, in the tile's top cell.

    The deck runs hierarchically and reports a marker in the cell where it finds it, in that
    cell's coordinates, so each marker is placed once for every path from its cell to the top.
    """
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"cannot read {report}: {error}")
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = (category.name(), category.description)
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    paths = {}

    def to_top(cell_id, depth=0):
        if cell_id not in paths:
            if depth > 100:
                raise CheckError(f"{report}: cell references form a loop")
            references = list(cells[cell_id].each_reference())
            if not references:
                paths[cell_id] = [db.DCplxTrans()]
            else:
                paths[cell_id] = [upper * reference.trans for reference in references
                                  for upper in to_top(reference.parent_cell_id, depth + 1)]
        return paths[cell_id]

    markers = []
    items = 0
    for item in database.each_item():
        items += 1
        rule, description = names[item.category_id()]
        box = db.DBox()
        for value in item.each_value():
            for getter in ("box", "polygon", "edge", "edge_pair", "path"):
                test = getattr(value, f"is_{getter}")
                if test():
                    box += getattr(value, getter)().bbox()
                    break
        if box.empty():
            raise CheckError(f"{report}: an item of {rule} has no shape")
        if item.cell_id() not in cells:
            raise CheckError(f"{report}: an item of {rule} lies in an unknown cell")
        for trans in to_top(item.cell_id()):
            markers.append((rule, description, box.transformed(trans)))
    return markers, items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=800.0, help="core side of a tile, um")
    parser.add_argument("--margin", type=float, default=60.0, help="layout kept round a tile's core, um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="check only this part of the die, um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="threads of each deck run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    for path in (args.gds, args.deck):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"no file {path}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    extent = top.bbox()
    if args.window:
        window = db.DBox(*args.window).to_itype(dbu)
        extent = extent & window
        if extent.empty():
            raise CheckError("the window lies outside the layout")
    tiles = tiles_of(extent, int(round(args.tile / dbu)), int(round(args.margin / dbu)))
    say(f"drc extra {args.top}: {len(tiles)} tiles of up to {args.tile:g} um and a margin of "
        f"{args.margin:g} um over ({extent.left * dbu:.2f}, {extent.bottom * dbu:.2f}) to "
        f"({extent.right * dbu:.2f}, {extent.top * dbu:.2f}) um, deck {os.path.basename(args.deck)}")

    # Each tile is its own GDS, whose top cell holds the clipped layout and everything below it.
    jobs = []
    for name, core, clip in tiles:
        cell = layout.cell(layout.clip(top.cell_index(), clip))
        cell.name = f"{args.top}_{name}"
        path = os.path.join(args.out, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.add_cell(cell.cell_index())
        layout.write(path, options)
        jobs.append((name, core, path, cell.name))
    del layout

    markers = []
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {pool.submit(run_deck, os.path.abspath(args.deck), os.path.abspath(path), cell,
                            os.path.abspath(os.path.join(args.out, f"{name}.lyrdb")),
                            os.path.abspath(os.path.join(args.out, f"{name}.log")), args.threads):
                (name, core) for name, core, path, cell in jobs}
        for run in concurrent.futures.as_completed(runs):
            name, core = runs[run]
            status, seconds = run.result()
            report = os.path.join(args.out, f"{name}.lyrdb")
            if status != 0 or not os.path.isfile(report):
                failed.append(f"{name}: the deck stopped (exit {status}), see {args.out}/{name}.log")
                continue
            # The deck prints its count of markers last; a run without it did not finish.
            with open(os.path.join(args.out, f"{name}.log"), errors="replace") as log:
                counts = re.findall(r"^Number of DRC errors for maximum rule set: (\d+)$", log.read(), re.M)
            if len(counts) != 1:
                failed.append(f"{name}: the deck printed no count of its markers, see {args.out}/{name}.log")
                continue
            kept = 0
            tile_markers, items = read_markers(report)
            if items != int(counts[0]):
                failed.append(f"{name}: the report holds {items} markers and the deck counted {counts[0]}")
                continue
            for rule, description, box in tile_markers:
                centre = box.center()
                core_um = core.to_dtype(dbu)
                # The core's lower and left edges belong to it, the upper and right to the next tile.
                if core_um.left <= centre.x < core_um.right and core_um.bottom <= centre.y < core_um.top \
                        or (centre.x == core_um.right == extent.right * dbu and core_um.bottom <= centre.y <= core_um.top) \
                        or (centre.y == core_um.top == extent.top * dbu and core_um.left <= centre.x <= core_um.right):
                    markers.append((rule, description, box))
                    kept += 1
            print(f"drc extra {args.top}: tile {name} done in {seconds:.0f} s, {len(tile_markers)} markers, "
                  f"{kept} in its core", flush=True)

    rules = {}
    for rule, description, box in markers:
        rules.setdefault((rule, description), []).append(box)
    for (rule, description), boxes in sorted(rules.items()):
        boxes.sort(key=lambda box: (box.left, box.bottom))
        places = "; ".join(f"({box.center().x:.2f}, {box.center().y:.2f})" for box in boxes[:5])
        say(f"  {rule}: {len(boxes)} markers ({description}), first at {places} um")
    for line in failed:
        say(f"  {line}")
    if failed:
        say(f"DRC EXTRA FAIL {args.top}: {len(failed)} of {len(tiles)} tiles did not finish")
    elif markers:
        say(f"DRC EXTRA FAIL {args.top}: {len(markers)} markers of {len(rules)} rules in {len(tiles)} tiles")
    else:
        say(f"DRC EXTRA PASS {args.top}: no marker in {len(tiles)} tiles")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failed or markers else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"DRC EXTRA FAIL: {error}", flush=True)
        sys.exit(1)
