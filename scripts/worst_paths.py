#!/usr/bin/env python3
"""Tables of the worst paths of one timing run, from the files that scripts/path_groups.tcl writes."""

import argparse
import json
import sys
from pathlib import Path

COUNT = 3
GROUPS = [
    ("setup", "func", "slow", "setup, func, slow"),
    ("setup", "shift", "slow", "setup, shift, slow"),
    ("hold", "func", "fast", "hold, func, fast"),
    ("hold", "shift", "fast", "hold, shift, fast"),
    ("sram_hold", "func", "slow", "SRAM hold, func, slow"),
    ("sram_hold", "shift", "slow", "SRAM hold, shift, slow"),
]

# LIMITER RULE
# Kept beside the function so that the table's note and the code say the same.
RULE = (
    "Depth counts the cells on the data path after the launching register or port. "
    "The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); "
    "for setup, an SRAM output at the start (SRAM access); "
    "a port of the level or a pin of a partition's timing view at either end (port budget); "
    "a clock latency difference against the path, after pessimism removal, of more than a third of "
    "the slack that the path would have without it (clock skew); "
    "for setup, wire delay over half of the data path's delay (long wire), else logic depth; "
    "for hold, short path. "
    "Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver "
    "counts as cell delay."
)


def kind(point):
    if point["instance"] == "":
        return "port"
    if point["cell"].startswith("RM_IHPSG13_"):
        return "sram"
    if not point["cell"].startswith("sg13g2_"):
        return "partition"
    return "cell"


def latency(points):
    return points[-1]["arrival"] - points[0]["arrival"] if points else 0.0


def measure(check):
    points = check["source_path"]
    launch = latency(check.get("source_clock_path", []))
    capture = latency(check.get("target_clock_path", []))
    start_kind = kind(points[0])
    cell = wire = 0.0
    depth = 0
    if check.get("source_clock_path") and start_kind != "port":
        cell += points[0]["arrival"] - check["source_clock_path"][-1]["arrival"]
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] != "" and after["instance"] == before["instance"]:
            cell += step
            depth += 1
        else:
            wire += step
    skew = 0.0
    if check.get("source_clock_path") and check.get("target_clock_path"):
        # The report gives pessimism removal with the sign of its effect on the required time,
        # which is negative for hold. Either way it is a credit.
        skew = launch - capture if check["path_type"] == "max" else capture - launch
        skew -= abs(check.get("crpr", 0.0))
    return {
        "start_kind": start_kind,
        "end_kind": kind(points[-1]),
        "depth": depth,
        "cell_ns": cell * 1e9,
        "wire_ns": wire * 1e9,
        "launch_ns": launch * 1e9,
        "capture_ns": capture * 1e9,
        "skew_ns": skew * 1e9,
    }


def limiter(group, slack, path):
    setup = group == "setup"
    if path["end_kind"] == "sram":
        return "SRAM setup" if setup else "SRAM hold"
    if setup and path["start_kind"] == "sram":
        return "SRAM access"
    if {"port", "partition"} & {path["start_kind"], path["end_kind"]}:
        return "port budget"
    skew = path["skew_ns"]
    if skew > 0 and skew > (slack + skew) / 3:
        return "clock skew"
    if setup:
        return "long wire" if path["wire_ns"] > path["cell_ns"] else "logic depth"
    return "short path"


def fail(message):
    sys.exit("worst paths: %s" % message)


def read_rows(table):
    if not table.is_file():
        fail("no path table %s" % table)
    rows = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "none":
                _, group, reason = fields
                rows[group] = reason
                continue
            group, rank, slack, start, end = fields
            rows.setdefault(group, []).append((int(rank), float(slack), start, end))
        except ValueError:
            fail("cannot parse line %d of %s: %r" % (number, table, line))
    return rows


def read_checks(report):
    if not report.is_file():
        fail("no path report %s" % report)
    try:
        checks = json.loads(report.read_text())["checks"]
    except (ValueError, KeyError, TypeError) as error:
        fail("cannot parse %s: %s" % (report, error))
    for check in checks:
        points = check.get("source_path") or []
        if not points or any(key not in check for key in ("path_type", "startpoint", "endpoint", "slack")) or \
                any(key not in point for point in points for key in ("instance", "cell", "arrival")):
            fail("cannot parse %s: a path without its points, ends or slack" % report)
    return checks


def matching(checks, slack, start, end):
    for check in checks:
        if (check["startpoint"], check["endpoint"]) == (start, end) and \
                abs(check["slack"] * 1e9 - slack) <= 0.001 + 5e-4 * abs(slack):
            return check
    return None


def collect(folder):
    found = []
    for group, mode, corner, label in GROUPS:
        session = "%s_%s" % (mode, corner)
        rows = read_rows(folder / (session + ".paths.tsv")).get(group, [])
        if isinstance(rows, str):
            found.append(dict(group=group, mode=mode, corner=corner, label=label, rank=0, none=rows))
            continue
        checks = read_checks(folder / ("%s.%s.json" % (session, group)))
        if len(rows) < COUNT:
            fail("%d %s paths in %s, %d expected" % (len(rows), group, session, COUNT))
        for rank, slack, start, end in rows[:COUNT]:
            check = matching(checks, slack, start, end)
            if check is None:
                fail("%s %s path %d, %s to %s, is not in its report" % (session, group, rank, start, end))
            path = measure(check)
            found.append(dict(path, group=group, mode=mode, corner=corner, label=label, rank=rank,
                              slack_ns=slack, start=start, end=end, limiter=limiter(group, slack, path)))
    return found


def write_rst(paths, title, target):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    rows = [("Check", "Start", "End", "Depth", "Slack (ns)", "Limiter")]
    for path in paths:
        if "none" in path:
            rows.append((path["label"], "none timed", "", "", "", path["none"]))
        else:
            rows.append((path["label"], "``%s``" % path["start"], "``%s``" % path["end"], str(path["depth"]),
                         "%.3f" % path["slack_ns"], path["limiter"]))
    for cells in rows:
        lines.append("   * - %s" % cells[0])
        lines.extend("     - %s" % cell for cell in cells[1:])
    lines += ["", RULE, ""]
    target.write_text("\n".join(lines))


def write_tsv(paths, target):
    columns = ["group", "mode", "corner", "rank", "start", "end", "depth", "slack_ns", "cell_ns", "wire_ns",
               "launch_ns", "capture_ns", "skew_ns", "limiter"]
    lines = ["\t".join(columns)]
    for path in paths:
        if "none" in path:
            lines.append("\t".join([path["group"], path["mode"], path["corner"], "0", "", "", "", "", "", "", "", "", "",
                                    "none timed: " + path["none"]]))
            continue
        lines.append("\t".join("%.3f" % path[column] if isinstance(path[column], float) else str(path[column])
                               for column in columns))
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of the run's path tables and reports")
    parser.add_argument("rst", type=Path)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    paths = collect(args.folder)
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    write_rst(paths, args.title, args.rst)
    write_tsv(paths, args.rst.with_suffix(".tsv"))
    for path in paths:
        if "none" in path:
            print("worst paths: %-24s none timed, %s" % (path["label"], path["none"]))
        else:
            print("worst paths: %-24s %8.3f  %-14s %s -> %s" % (path["label"], path["slack_ns"], path["limiter"],
                                                               path["start"], path["end"]))
    print("worst paths: %s and %s written" % (args.rst, args.rst.with_suffix(".tsv")))


if __name__ == "__main__":
    main()
