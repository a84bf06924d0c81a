#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time
import traceback

import klayout.db as db
import klayout.rdb as rdb


class CheckError(Exception):
    pass


# LAYERS AS THE DECK DERIVES THEM
# Each entry is (drawn and filler layers joined, layers taken away).
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE": ([(157, 0)], []),
}
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)

# Slit rules take plates from the drawn metal alone.
SLIT_METALS = [("M1", "Metal1", 8), ("M2", "Metal2", 10), ("M3", "Metal3", 30), ("M4", "Metal4", 50),
               ("M5", "Metal5", 67), ("TM1", "TopMetal1", 126), ("TM2", "TopMetal2", 134)]
SLIT = 24

# RULES OF THE DECK
# (name, kind, layer, value key, min or max, window key). A window rule takes its window's side
# from the window key and steps by half of it.
RULES = [
    ("AFil.g", "global", "Activ", "AFil_g", "min", None),
    ("AFil.g1", "global", "Activ", "AFil_g1", "max", None),
    ("AFil.g2", "window", "Activ", "AFil_g2", "min", "AFil_g_w"),
    ("AFil.g3", "window", "Activ", "AFil_g3", "max", "AFil_g_w"),
    ("GFil.g", "global", "GatPoly", "GFil_g", "min", None),
    ("M1.j", "global", "Metal1", "M1_j", "min", None),
    ("M1.k", "global", "Metal1", "M1_k", "max", None),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", "global", f"Metal{number}", "Mn_j", "min", None),
              (f"M{number}.k", "global", f"Metal{number}", "Mn_k", "max", None)]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", "window", f"Metal{number}", "MFil_h", "min", "MFil_h_w"),
              (f"M{number}Fil.k", "window", f"Metal{number}", "MFil_k", "max", "MFil_h_w")]
RULES += [
    ("TM1.c", "global", "TopMetal1", "TM1_c", "min", None),
    ("TM1.d", "global", "TopMetal1", "TM1_d", "max", None),
    ("TM2.c", "global", "TopMetal2", "TM2_c", "min", None),
    ("TM2.d", "global", "TopMetal2", "TM2_d", "max", None),
    ("LBE.i", "global", "LBE", "LBE_i", "max", None),
]
RULES += [(f"Slt.i_{short}", "slit", metal, "Slt_i", "min", "Slt_i_w") for short, metal, _ in SLIT_METALS]

AREA_TOLERANCE = 0.01                    # um2, the deck prints areas to 0.01
PERCENT_TOLERANCE = 0.0015               # the deck prints marker figures to 0.001%


# RULE VALUES
# The deck lays the tech file's values over its defaults, and so does this.
def rule_values(default_path, tech_path):
    values = {}
    for path in (default_path, tech_path):
        try:
            with open(path) as reader:
                values.update(json.load(reader)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read rule values from {path}: {error}")
    missing = sorted(({rule[3] for rule in RULES} | {rule[5] for rule in RULES if rule[5]}) - set(values))
    if missing:
        raise CheckError(f"no value for {' '.join(missing)} in {tech_path} or {default_path}")
    return {key: float(value) for key, value in values.items() if isinstance(value, (int, float))}


# DECK LOG
LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
REPORT_AREA = re.compile(r"^(\w+)\s+Area\s+=\s+([\d.]+) µm²$")
REPORT_DENSITY = re.compile(r"^(\w+)\s+Density % =\s+([\d.]+)%\s+\[(.*)\]$")
REPORT_LIMIT = re.compile(r"^(Min|Max) = ([\d.]+)%$")
CHIP_LINE = re.compile(r"^(No prBoundary found\. Using layout extent|Using prBoundary \(189/0\)|"
                       r"Using EdgeSeal\.boundary \(39/4\)) for chip area: ([\d.eE+-]+) um\^2\.$")
CHIP_SOURCES = {"No prBoundary found. Using layout extent": "extent", "Using prBoundary (189/0)": "prboundary",
                "Using EdgeSeal.boundary (39/4)": "edgeseal"}


def read_log(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as reader:
            lines = reader.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the deck's log {path}: {error}")

    log = {"executed": [], "areas": {}, "densities": {}, "limits": {}, "seconds": None, "bbox": None,
           "chip_area": None, "chip_source": None, "warnings": [], "input": None, "rules": None,
           "threads": None}
    messages = []
    for line in lines:
        if line.startswith("ERROR"):
            raise CheckError(f"the deck stopped: {line.strip()}")
        found = LOG_LINE.match(line)
        if found:
            messages.append(found.group(1).strip())

    in_report = False
    for message in messages:
        found = re.match(r"Starting running IHP-SG13G2 Klayout DRC Density runset on (.+)$", message)
        if found:
            log["input"] = found.group(1)
            continue
        found = re.match(r"Loaded TECH DRC rules values from (.+)$", message)
        if found:
            log["rules"] = found.group(1)
            continue
        found = re.match(r"Configured KLayout worker thread\(s\): (\d+)\.$", message)
        if found:
            log["threads"] = int(found.group(1))
            continue
        found = re.match(r"Executing rule (\S+)$", message)
        if found:
            log["executed"].append(found.group(1))
            continue
        found = re.match(r"Using bbox \((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\) for density window origin\.$", message)
        if found:
            log["bbox"] = tuple(float(value) for value in found.groups())
            continue
        found = CHIP_LINE.match(message)
        if found:
            log["chip_source"] = CHIP_SOURCES[found.group(1)]
            log["chip_area"] = float(found.group(2))
            continue
        if message.startswith("Layout extent") or message.startswith("Sanity check"):
            log["warnings"].append(message)
            continue
        if re.match(r"Density Report\s+#$", message):
            in_report = True
            continue
        found = re.match(r"KLayout DRC run for density table completed in ([\d.]+) seconds$", message)
        if found:
            log["seconds"] = float(found.group(1))
            in_report = False
            continue
        if not in_report:
            continue

        # Every line of the density report must be read
        if not message or set(message) <= {"#", "-"} or message == "Layer areas and percentages (units: um^2)":
            continue
        found = re.match(r"Total Area\s+=\s+([\d.]+) um\^2$", message)
        if found:
            log["areas"]["Total"] = float(found.group(1))
            continue
        found = REPORT_AREA.match(message)
        if found:
            log["areas"][found.group(1)] = float(found.group(2))
            continue
        found = REPORT_DENSITY.match(message)
        if found:
            log["densities"][found.group(1)] = float(found.group(2))
            limits = {}
            for part in found.group(3).split(","):
                limit = REPORT_LIMIT.match(part.strip())
                if not limit:
                    raise CheckError(f"cannot parse the limits in the deck's density report: {message}")
                limits[limit.group(1).lower()] = float(limit.group(2))
            log["limits"][found.group(1)] = limits
            continue
        raise CheckError(f"cannot parse a line of the deck's density report: {message}")

    if log["seconds"] is None:
        raise CheckError(f"the deck did not finish: no run time in {path}")
    if log["input"] is None or log["rules"] is None:
        raise CheckError(f"the deck's log {path} names no input or no rule values")
    if log["bbox"] is None or log["chip_area"] is None:
        raise CheckError(f"the deck's log {path} names no chip area or window origin")
    if not log["executed"]:
        raise CheckError(f"the deck's log {path} names no rule")
    return log


# DECK REPORT
def read_report(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"the deck wrote no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the deck's report {path}: {str(error).splitlines()[0]}")
    if database.top_cell_name != top_name:
        raise CheckError(f"the deck's report {path} is of {database.top_cell_name or 'no cell'}, not {top_name}")

    markers = {}
    for category in database.each_category():
        items = []
        for item in database.each_item_per_category(category.rdb_id()):
            marker = {"box": None, "text": {}}
            for value in item.each_value():
                if value.is_polygon():
                    marker["box"] = value.polygon().bbox()
                elif value.is_box():
                    marker["box"] = value.box()
                elif value.is_string():
                    text = value.string()
                    found = re.match(r"^(\w+)\s+: (-?[\d.]+)", text)
                    if found:
                        marker["text"][found.group(1)] = float(found.group(2))
            items.append(marker)
        markers[category.name()] = items
    return markers


# LAYOUT
class Layout:
    def __init__(self, path, top_name, threads):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            tops = " ".join(sorted(cell.name for cell in self.layout.top_cells())) or "none"
            raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
        self.dbu = self.layout.dbu
        self.store = db.DeepShapeStore()
        self.store.threads = threads

    def region(self, keys):
        region = db.Region()
        for layer, datatype in keys:
            index = self.layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(self.top.begin_shapes_rec(index), self.store)
        return region

    def derived(self, name):
        joined, removed = LAYERS[name]
        region = self.region(joined)
        if removed:
            region -= self.region(removed)
        return region.merged()

    # The deck's chip: prBoundary, else the seal ring's boundary, else the top's extent
    def chip(self):
        for key, source in ((PR_BOUNDARY, "prboundary"), (SEAL_BOUNDARY, "edgeseal")):
            region = self.region([key])
            if not region.is_empty():
                return region.merged(), source
        return db.Region(self.top.bbox()), "extent"

    def um2(self, area):
        return area * self.dbu * self.dbu


# WINDOWS
# Windows step by half their side from the chip's lower left corner, with one more row and
# column flush with the top and right edges where the steps fall short of them. Windows that
# would cross the chip's edge are not checked.
def positions(low, high, side, step):
    if high - low < side:
        return []
    found = [low]
    while found[-1] + step + side <= high:
        found.append(found[-1] + step)
    if found[-1] + side < high:
        found.append(high - side)
    return found


def windows(bbox, side, step):
    xs = positions(bbox.left, bbox.right, side, step)
    ys = positions(bbox.bottom, bbox.top, side, step)
    return [db.Box(x, y, x + side, y + side) for y in ys for x in xs]


# A window's area is summed from the cells between window edges. The region is copied flat into
# a layout of its own, because a region clips every one of its shapes for each box that it is
# asked about, while a layout looks up the shapes that touch the box.
def window_areas(region, window_list, dbu):
    xs = sorted({box.left for box in window_list} | {box.right for box in window_list})
    ys = sorted({box.bottom for box in window_list} | {box.top for box in window_list})
    cells = [db.Box(left, bottom, right, top) for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])]

    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("windows")
    index = scratch.layer()
    holder.shapes(index).insert(region.merged())
    cell_areas = []
    for cell in cells:
        piece = db.Region(holder.begin_shapes_rec_touching(index, cell))
        piece.merged_semantics = False
        cell_areas.append(piece.area(cell))

    return [sum(area for cell, area in zip(cells, cell_areas) if box.contains(cell.center())) for box in window_list]


# SLIT DENSITY OF PLATES
# A plate is what is left of the drawn metal after it is shrunk and grown back by half the rule's
# width. Each comes back as its outline, its area and the area of the slits inside it.
def plates(layout, layer, width):
    half = round(width / 2 / layout.dbu)
    opened = layout.region([(layer, 0)]).sized(-half).sized(half).merged()
    opened.flatten()
    if opened.is_empty():
        return []
    slits = layout.region([(layer, SLIT)]) & opened
    slits.flatten()
    found = []
    for plate in opened.each():
        found.append((plate.bbox(), plate.area(), (slits & db.Region(plate)).area()))
    return found


def percent(value):
    return f"{value:.2f}%"


def corner(box, dbu):
    return f"({box.left * dbu:.2f},{box.bottom * dbu:.2f})"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True, help="the deck's printed log")
    parser.add_argument("--markers", required=True, help="the deck's report database")
    parser.add_argument("--rules", required=True, help="rule values given to the deck")
    parser.add_argument("--rules-default", required=True, help="default rule values given to the deck")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--report", required=True, help="the table")
    args = parser.parse_args()

    lines = []

    def emit(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    status = 1
    try:
        values = rule_values(args.rules_default, args.rules)
        log = read_log(args.log)
        for given, read in ((args.gds, log["input"]), (args.rules, log["rules"])):
            if os.path.realpath(given) != os.path.realpath(read):
                raise CheckError(f"the deck read {read}, not {given}")
        markers = read_report(args.markers, args.top)

        # Every rule that the deck ran must be in the table, and the table must hold no other
        names = [rule[0] for rule in RULES]
        unknown = [name for name in log["executed"] if name not in names]
        if unknown:
            raise CheckError(f"the deck ran rules that the table does not hold: {' '.join(unknown)}")
        not_run = [name for name in names if name not in log["executed"]]
        if not_run:
            raise CheckError(f"no output from the deck for {' '.join(not_run)}")
        unknown = sorted(name for name in markers if name not in names)
        if unknown:
            raise CheckError(f"the deck's report has markers of unknown rules: {' '.join(unknown)}")

        layout = Layout(args.gds, args.top, args.threads)
        dbu = layout.dbu
        chip, chip_source = layout.chip()
        chip_bbox = chip.bbox()
        chip_area = layout.um2(chip.area())
        deck_bbox = log["bbox"]
        if chip_source != log["chip_source"] or \
                any(abs(mine * dbu - theirs) > dbu for mine, theirs in
                    zip((chip_bbox.left, chip_bbox.bottom, chip_bbox.right, chip_bbox.top), deck_bbox)):
            raise CheckError(f"the chip differs: {chip_source} {chip_bbox.to_dtype(dbu)} here, "
                             f"{log['chip_source']} {deck_bbox} in the deck's log")
        if abs(chip_area - log["chip_area"]) > AREA_TOLERANCE:
            raise CheckError(f"the chip area differs: {chip_area:.2f} um2 here, {log['chip_area']:.2f} um2 in the deck's log")
        emit(f"density {args.top}: {args.gds}")
        emit(f"rule values {args.rules} over {args.rules_default}")
        emit(f"chip {corner(chip_bbox, dbu)} to ({chip_bbox.right * dbu:.2f},{chip_bbox.top * dbu:.2f}) um, "
             f"{chip_area:.2f} um2, taken from the {chip_source}")
        for warning in log["warnings"]:
            emit(f"deck warning: {warning}")

        rows = []
        disagreements = []
        measured = {}
        for name, kind, layer, key, bound, window_key in RULES:
            limit = values[key]
            flagged = markers.get(name, [])
            if kind != "slit" and layer not in measured:
                measured[layer] = layout.derived(layer)
            region = measured.get(layer)

            # Global density, as the deck prints it and as measured here
            if kind == "global":
                area = layout.um2(region.area())
                if layer not in log["areas"] or layer not in log["densities"]:
                    raise CheckError(f"the deck's density report has no {layer}")
                if abs(area - log["areas"][layer]) > AREA_TOLERANCE:
                    disagreements.append(f"{name}: {layer} area {area:.3f} um2 here, {log['areas'][layer]:.2f} um2 in the deck")
                printed = log["limits"][layer].get(bound)
                if printed is None or abs(printed - limit * 100) > 0.005:
                    disagreements.append(f"{name}: the deck prints the {bound} limit of {layer} as {printed}, the rules give {limit * 100:.2f}%")
                ratio = area / chip_area
                failed = ratio < limit if bound == "min" else ratio > limit
                for marker in flagged:
                    deck_ratio = marker["text"].get("ratio_percent")
                    if deck_ratio is None or abs(deck_ratio - ratio * 100) > PERCENT_TOLERANCE:
                        disagreements.append(f"{name}: {ratio * 100:.3f}% here, {deck_ratio}% in the deck's marker")
                figure = percent(log["densities"][layer])
                measures = f"global {layer} density"
                where = "die"
                source = "deck"

            # Worst window on the deck's grid
            elif kind == "window":
                side = round(values[window_key] / dbu)
                window_list = windows(chip_bbox, side, side // 2)
                if not window_list:
                    raise CheckError(f"{name}: no {values[window_key]:g} um window fits in the chip")
                denominators = window_areas(chip, window_list, dbu)
                ratios = [area / denominator for area, denominator in
                          zip(window_areas(region, window_list, dbu), denominators)]
                worst = min(range(len(ratios)), key=lambda index: ratios[index]) if bound == "min" else \
                    max(range(len(ratios)), key=lambda index: ratios[index])
                ratio = ratios[worst]
                below = {(box.left, box.bottom, box.right, box.top): value for box, value in zip(window_list, ratios)
                         if (value <= limit if bound == "min" else value >= limit)}
                failed = bool(below)
                deck_boxes = {}
                for marker in flagged:
                    if marker["box"] is None:
                        raise CheckError(f"{name}: a marker of the deck has no window")
                    box = marker["box"]
                    key_box = tuple(round(value / dbu) for value in (box.left, box.bottom, box.right, box.top))
                    deck_boxes[key_box] = marker["text"].get("ratio_percent")
                if set(deck_boxes) != set(below):
                    disagreements.append(f"{name}: {len(below)} windows past the limit here, {len(deck_boxes)} marked by the deck")
                for key_box, deck_ratio in deck_boxes.items():
                    mine = below.get(key_box)
                    if mine is not None and (deck_ratio is None or abs(deck_ratio - mine * 100) > PERCENT_TOLERANCE):
                        disagreements.append(f"{name}: window {key_box} at {mine * 100:.3f}% here, {deck_ratio}% in the deck")
                figure = percent(ratio * 100)
                measures = f"{'lowest' if bound == 'min' else 'highest'} {layer} density of " \
                    f"{len(window_list)} windows, {values[window_key]:g} um square"
                where = corner(window_list[worst], dbu)
                source = "measured"

            # Slit density of every plate wider than the rule's width
            else:
                found = plates(layout, dict((metal, number) for _, metal, number in SLIT_METALS)[layer],
                               values[window_key])
                marked = [box for box, area, slit in found if 0 < slit < limit * area]
                bare = [box for box, area, slit in found if slit == 0]
                deck_boxes = []
                for marker in flagged:
                    if marker["box"] is None:
                        raise CheckError(f"{name}: a marker of the deck has no shape")
                    deck_boxes.append(db.Box(*(round(value / dbu) for value in
                                               (marker["box"].left, marker["box"].bottom,
                                                marker["box"].right, marker["box"].top))))
                unmarked = [plate for plate in marked if not any(box.inside(plate) for box in deck_boxes)]
                stray = [box for box in deck_boxes if not any(box.inside(plate) for plate in marked)]
                if unmarked or stray:
                    disagreements.append(f"{name}: {len(marked)} plates with too few slits here, {len(unmarked)} of them "
                                         f"unmarked, and {len(stray)} of the deck's markers on no such plate")

                # The deck's check counts only plates that carry a slit
                if bare:
                    disagreements.append(f"{name}: {len(bare)} plate{'s' if len(bare) > 1 else ''} without a slit, "
                                         f"the first at {corner(bare[0], dbu)} um, which the deck cannot mark")
                if found:
                    worst = min(found, key=lambda plate: plate[2] / plate[1])
                    ratio = worst[2] / worst[1]
                    failed = ratio < limit
                    figure = percent(ratio * 100)
                    where = corner(worst[0], dbu)
                else:
                    failed = False
                    figure = "no plate"
                    where = "-"
                measures = f"lowest {layer} slit density of {len(found)} plates over {values[window_key]:g} um"
                source = "measured"

            deck_failed = bool(flagged)
            if deck_failed != failed:
                disagreements.append(f"{name}: {'FAIL' if failed else 'PASS'} by the figure, "
                                     f"{'a marker' if deck_failed else 'no marker'} from the deck")
            rows.append((name, measures, figure, f"{bound} {limit * 100:g}%", "FAIL" if failed else "PASS",
                         str(len(flagged)), source, where))

        header = ("rule", "measures", "figure", "limit", "verdict", "markers", "figure from", "where")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        emit("")
        for row in [header] + rows:
            emit("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        emit("")
        emit(f"deck {log['seconds']:.0f} s with {log['threads']} threads, measurement {time.time() - start:.0f} s")

        failures = [row[0] for row in rows if row[4] == "FAIL"]
        for disagreement in disagreements:
            emit(f"disagrees: {disagreement}")
        if disagreements:
            emit(f"density {args.top}: FAIL ({len(disagreements)} disagreement{'s' if len(disagreements) > 1 else ''} "
                 f"with the deck)")
        else:
            emit(f"density {args.top}: {len(rows)} rules, {len(failures)} over their limits "
                 f"({' '.join(failures) or 'none'}), every figure agrees with the deck's markers")
            status = 0
    except CheckError as error:
        emit(f"density {args.top}: FAIL ({error})")
    except Exception as error:
        traceback.print_exc()
        emit(f"density {args.top}: FAIL (the check stopped on {type(error).__name__}: {error})")
    finally:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as writer:
            writer.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
