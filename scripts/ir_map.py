#!/usr/bin/env python3
"""Maps the static drop of one level's sign-off run, scaled from virus power, and lists hot spots."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

import numpy as np

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


class ReportError(Exception):
    pass


# SIGN-OFF REPORTS
def finished_run(folder):
    """The design name of a sign-off folder whose run has written its report."""
    report = os.path.join(folder, "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("%s is not a finished sign-off run (%s)" % (folder, error))
    if "verdict" not in data or "top" not in data:
        raise ReportError("%s has no verdict" % report)
    return data["top"]


def supply_voltage(folder, rail):
    log = os.path.join(folder, "ir", rail + ".log")
    try:
        text = open(log).read()
    except OSError as error:
        raise ReportError("no IR log %s (%s)" % (log, error.strerror))
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.M)
    if not found or "SCRIPT FINISHED" not in text:
        raise ReportError("%s does not show a finished IR run with its supply voltage" % log)
    return float(found.group(1))


def read_pins(folder, rail):
    """Every supply pin of the rail as instance names and arrays of x, y (um) and drop (V)."""
    supply = supply_voltage(folder, rail)
    path = os.path.join(folder, "ir", rail + ".voltage.csv")
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError("no voltage report %s (%s)" % (path, error.strerror))
    names, xs, ys, volts = [], [], [], []
    with handle:
        header = handle.readline().strip()
        if not header:
            raise ReportError("%s is empty" % path)
        if header != VOLTAGE_HEADER:
            raise ReportError("%s: unexpected header %r" % (path, header[:80]))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise ValueError
            except ValueError:
                raise ReportError("%s line %d: cannot parse %r" % (path, number, line.strip()[:80]))
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise ReportError("%s holds no pins" % path)
    volts = np.array(volts)
    drop = supply - volts if supply > 0 else volts - supply
    return names, np.array(xs), np.array(ys), drop


def level_share_mv(limits, nominal):
    with open(limits, "rb") as handle:
        data = tomllib.load(handle)
    try:
        return data["limits"]["ir_drop_pct"] / 100.0 * nominal * 1000.0
    except KeyError:
        raise ReportError("%s has no [limits] ir_drop_pct" % limits)


# LAYOUT OUTLINE
def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_outline(path, sizes):
    die, rows, masters, macros = None, [], {}, []
    dbu = 1000.0
    statement = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    rows.append([float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), float(words[11]) / dbu])
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, master = statement[1].replace("\\", ""), statement[2]
            masters[name] = master
            if master in sizes and "(" in statement:
                at = statement.index("(")
                x, y = float(statement[at + 1]) / dbu, float(statement[at + 2]) / dbu
                orient = statement[at + 4]
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, master, (x, y, x + width, y + height)))
            statement = []
    if die is None:
        raise ReportError("%s has no DIEAREA" % path)

    # Core from the rows, one row height above the highest row
    core = die
    if rows:
        heights = sorted(set(row[1] for row in rows))
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + pitch)
    return die, core, masters, macros


def short_name(name):
    return re.sub(r"\.u_bank\.u_sram$", "", name)


def nearest_macro(x, y, macros):
    best = None
    for name, _, (x0, y0, x1, y1) in macros:
        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None:
        return "-"
    if best[0] == 0:
        return "in " + short_name(best[1])
    return "%.0f um from %s" % (best[0], short_name(best[1]))


# TILES
def tile_map(xs, ys, drop, origin, tile, shape):
    columns = np.clip(((xs - origin[0]) // tile).astype(int), 0, shape[0] - 1)
    rows = np.clip(((ys - origin[1]) // tile).astype(int), 0, shape[1] - 1)
    worst = np.full(shape, -np.inf)
    total = np.zeros(shape)
    count = np.zeros(shape, dtype=int)
    np.maximum.at(worst, (columns, rows), drop)
    np.add.at(total, (columns, rows), drop)
    np.add.at(count, (columns, rows), 1)
    mean = np.where(count > 0, total / np.maximum(count, 1), np.nan)
    return columns, rows, worst, mean, count


def neighbour_means(worst, count):
    filled = count > 0
    values = np.where(filled, worst, 0.0)
    padded_values = np.pad(values, 1)
    padded_filled = np.pad(filled, 1).astype(int)
    total = np.zeros(worst.shape)
    number = np.zeros(worst.shape, dtype=int)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            window = (slice(1 + dx, 1 + dx + worst.shape[0]), slice(1 + dy, 1 + dy + worst.shape[1]))
            total += padded_values[window]
            number += padded_filled[window]
    return np.where(number > 0, total / np.maximum(number, 1), np.nan)


# PICTURE
PALETTE = ["313695", "4575b4", "74add1", "abd9e9", "e0f3f8", "ffffbf", "fee090", "fdae61", "f46d43", "d73027", "a50026"]
BINS = 20


def bin_colour(index):
    position = index / (BINS - 1) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    fraction = position - low
    start = [int(PALETTE[low][i:i + 2], 16) for i in (0, 2, 4)]
    end = [int(PALETTE[low + 1][i:i + 2], 16) for i in (0, 2, 4)]
    red, green, blue = [round(a + (b - a) * fraction) for a, b in zip(start, end)]
    return (red << 16) | (green << 8) | blue


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(value))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value:
            return step * power
    return 10 * power


def draw(png, title_lines, die, core, labels, tiles, tile, top_mv, hot, pixels):
    import klayout.db as db
    import klayout.lay as lay

    width, height = die[2] - die[0], die[3] - die[1]
    size = max(width, height)
    bar_x = die[2] + size * 0.03
    bar_width = size * 0.03
    frame_width = bar_x + size * 0.1 - die[0]

    # Font 2 advances about 0.85 of its size a character, so the title is sized to fit the frame.
    text_size = size * 0.016
    title_size = min(text_size * 1.2, frame_width / (0.85 * max(len(line) for line in title_lines)))

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    layer_outline = layout.layer(1, 0)
    layer_core = layout.layer(2, 0)
    layer_macro = layout.layer(3, 0)
    layer_text = layout.layer(4, 0)
    layer_hot = layout.layer(5, 0)
    layer_bins = [layout.layer(100 + index, 0) for index in range(BINS + 1)]

    def text(string, x, y, text_height, valign=db.VAlign.VAlignBottom):
        item = db.DText(string, db.DTrans(db.DVector(x, y)))
        item.size = text_height
        item.font = 2
        item.valign = valign
        cell.shapes(layer_text).insert(item)

    # Tiles by worst drop, past the scale in the last bin
    for (x, y), value in tiles:
        index = BINS if value > top_mv else min(int(value / top_mv * BINS), BINS - 1)
        cell.shapes(layer_bins[index]).insert(db.DBox(x, y, x + tile, y + tile))

    # Outlines and names
    cell.shapes(layer_outline).insert(db.DBox(*die))
    cell.shapes(layer_core).insert(db.DBox(*core))
    for lines, box in labels:
        cell.shapes(layer_macro).insert(db.DBox(*box))
        fitted = min(text_size, (box[2] - box[0]) * 0.9 / (0.85 * max(len(line) for line in lines)))
        for number, line in enumerate(lines):
            text(line, box[0] + fitted * 0.4, box[3] - fitted * (0.4 + 1.8 * number), fitted, db.VAlign.VAlignTop)
    for x, y in hot:
        margin = tile * 0.6
        cell.shapes(layer_hot).insert(db.DBox(x - margin, y - margin, x + tile + margin, y + tile + margin))

    # Colour bar with the over-range box set apart at its top
    bar_height = height * 0.8
    bar_y = die[1] + (height - bar_height) / 2
    step = bar_height / (BINS + 2)
    for index in range(BINS):
        box = db.DBox(bar_x, bar_y + index * step, bar_x + bar_width, bar_y + (index + 1) * step)
        cell.shapes(layer_bins[index]).insert(box)
    over = db.DBox(bar_x, bar_y + (BINS + 1) * step, bar_x + bar_width, bar_y + (BINS + 2) * step)
    cell.shapes(layer_bins[BINS]).insert(over)
    cell.shapes(layer_outline).insert(db.DBox(bar_x, bar_y, bar_x + bar_width, bar_y + BINS * step))
    cell.shapes(layer_outline).insert(over)
    for index in range(0, BINS + 1, 5):
        text("%.3g" % (top_mv * index / BINS), bar_x + bar_width * 1.3, bar_y + index * step, text_size,
             db.VAlign.VAlignCenter)
    text("over", bar_x + bar_width * 1.3, over.center().y, text_size, db.VAlign.VAlignCenter)
    text("mV", bar_x, over.top + text_size * 0.6, text_size)

    # Title
    for number, line in enumerate(reversed(title_lines)):
        text(line, die[0], die[3] + title_size * (0.6 + 2.1 * number), title_size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_number, fill, frame, hollow, line_width):
        properties = lay.LayerProperties()
        properties.source = "%d/0" % layer_number
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    for index in range(BINS + 1):
        colour = 0x800080 if index == BINS else bin_colour(index)
        show(100 + index, colour, colour, False, 0)
    show(2, 0, 0x909090, True, 1)
    show(3, 0, 0x202020, True, 2)
    show(1, 0, 0x000000, True, 1)
    show(5, 0, 0x00c000, True, 2)
    show(4, 0x000000, 0x000000, False, 1)
    view.max_hier()

    frame = db.DBox(die[0] - size * 0.02, die[1] - size * 0.02, die[0] + frame_width,
                    die[3] + title_size * (2.1 * len(title_lines) + 0.3))
    scale = pixels / max(frame.width(), frame.height())
    view.zoom_box(frame)
    view.save_image(png, round(frame.width() * scale), round(frame.height() * scale))


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a finished sign-off folder")
    parser.add_argument("--out", required=True, help="folder for the pictures and tables")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", help="layout (default: the run's layout/final.def)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views that give macro and partition sizes")
    parser.add_argument("--limits", help="file with the level's ir_drop_pct (default: signoff/DESIGN.limits.toml)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--scale", type=float, default=1.25, help="power relative to the virus run")
    parser.add_argument("--nominal", type=float, default=1.2, help="supply in V that the limit is a share of")
    parser.add_argument("--hot-share", type=float, default=0.5,
                        help="a hot spot's worst drop is above this fraction of the level's scaled share")
    parser.add_argument("--hot-contrast", type=float, default=0.2,
                        help="and above its neighbours' mean worst drop by more than this fraction")
    parser.add_argument("--range", type=float, help="top of the colour scale in mV (default: the worst drop)")
    parser.add_argument("--pixels", type=int, default=1400, help="longer edge of the picture")
    options = parser.parse_args()

    try:
        design = finished_run(options.signoff)
        limits = options.limits or os.path.join("signoff", design + ".limits.toml")
        share_mv = level_share_mv(limits, options.nominal) * options.scale
        threshold_mv = options.hot_share * share_mv
        def_file = options.def_file or os.path.join(options.signoff, "layout", "final.def")
        sizes = macro_sizes(options.lef)
        die, core, masters, macros = read_outline(def_file, sizes)
        rails = {rail: read_pins(options.signoff, rail) for rail in options.rails}
    except (ReportError, OSError) as error:
        print("ir map: %s" % error)
        return 1

    os.makedirs(options.out, exist_ok=True)
    run = os.path.normpath(options.signoff)
    shape = (max(1, math.ceil((die[2] - die[0]) / options.tile)), max(1, math.ceil((die[3] - die[1]) / options.tile)))
    print("ir map: %s from %s, %.0f um tiles, %g x virus power, level share %.2f mV, hot spots above %.2f mV "
          "and %.0f%% above their neighbours" % (design, run, options.tile, options.scale, share_mv, threshold_mv,
                                                  options.hot_contrast * 100))

    for rail, (names, xs, ys, drop) in rails.items():
        drop_mv = drop * 1000.0 * options.scale
        worst_pin = int(np.argmax(drop_mv))
        columns, rows, worst, mean, count = tile_map(xs, ys, drop_mv, die[:2], options.tile, shape)
        around = neighbour_means(worst, count)
        stem = os.path.join(options.out, "%s_%s" % (design, rail))

        # Map table
        with open(stem + "_map.csv", "w") as handle:
            handle.write("x_um,y_um,worst_mv,mean_mv,pins\n")
            for column, row in zip(*np.nonzero(count)):
                handle.write("%.2f,%.2f,%.4f,%.4f,%d\n" % (die[0] + column * options.tile, die[1] + row * options.tile,
                                                             worst[column, row], mean[column, row], count[column, row]))

        # Hot spots. A tile whose neighbours hold no pins is compared with the share alone.
        rows_out = []
        for column, row in zip(*np.nonzero(count)):
            value = worst[column, row]
            neighbours = around[column, row]
            if value <= threshold_mv:
                continue
            if not math.isnan(neighbours) and value <= (1 + options.hot_contrast) * neighbours:
                continue
            x, y = die[0] + column * options.tile, die[1] + row * options.tile
            candidates = np.nonzero((columns == column) & (rows == row))[0]
            pin = candidates[np.argmax(drop_mv[candidates])]
            instance = names[pin].replace("\\", "")
            rows_out.append((value, x, y, neighbours, count[column, row], instance, masters.get(instance, "-"),
                             nearest_macro(x + options.tile / 2, y + options.tile / 2, macros)))
        rows_out.sort(reverse=True)
        with open(stem + "_hotspots.csv", "w") as handle:
            handle.write("x_um,y_um,worst_mv,neighbour_mean_mv,pins,worst_instance,cell,near\n")
            for value, x, y, neighbours, pins, instance, master, near in rows_out:
                around_text = "" if math.isnan(neighbours) else "%.4f" % neighbours
                handle.write("%.2f,%.2f,%.4f,%s,%d,%s,%s,%s\n" % (x, y, value, around_text, pins, instance, master, near))

        worst_name = names[worst_pin].replace("\\", "")
        print("%s %s: worst %.3f mV at %s (%.1f, %.1f), %d pins, %d tiles, %d hot spots" % (
            design, rail, drop_mv[worst_pin], worst_name, xs[worst_pin], ys[worst_pin], len(names),
            int(np.count_nonzero(count)), len(rows_out)))
        if rows_out:
            print("  %9s %9s %9s %10s %5s  %-28s %-20s %s" % ("x um", "y um", "drop mV", "around mV", "pins",
                                                              "worst pin", "cell", "near"))
        for value, x, y, neighbours, pins, instance, master, near in rows_out:
            around_text = "-" if math.isnan(neighbours) else "%.3f" % neighbours
            print("  %9.1f %9.1f %9.3f %10s %5d  %-28s %-20s %s" % (x, y, value, around_text, pins, instance[:28],
                                                                  master, near))

        # Picture
        top_mv = options.range or nice_ceiling(float(drop_mv[worst_pin]))
        tiles = [((die[0] + column * options.tile, die[1] + row * options.tile), worst[column, row])
                 for column, row in zip(*np.nonzero(count))]
        by_instance = {}
        for index, name in enumerate(names):
            by_instance.setdefault(name.replace("\\", ""), []).append(index)
        labels = []
        for name, master, box in macros:
            lines = [short_name(name)]
            if name in by_instance and not master.startswith("RM_"):
                lines.append("%.2f mV" % max(drop_mv[index] for index in by_instance[name]))
            labels.append((lines, box))
        title = ["%s %s static drop at %g x virus power" % (design, rail, options.scale),
                 "worst %.2f mV at %s, level share %.1f mV, hot spots boxed in green" % (
                     drop_mv[worst_pin], worst_name, share_mv),
                 "sign-off run %s, %g um tiles coloured by their worst pin" % (run, options.tile)]
        draw(stem + ".png", title, die, core, labels, tiles, options.tile, top_mv,
             [(x, y) for _, x, y, *_ in rows_out], options.pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
