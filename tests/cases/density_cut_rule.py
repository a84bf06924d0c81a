#!/usr/bin/env python3
"""Copies the density deck's log and report without one rule's output, or without its markers alone."""

import argparse
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--markers-only", action="store_true", help="keep the rule's line in the log")
parser.add_argument("log")
parser.add_argument("report")
parser.add_argument("rule")
parser.add_argument("prefix", help="the copies are PREFIX.log and PREFIX.lyrdb")
args = parser.parse_args()

# LOG
with open(args.log, encoding="utf-8") as reader:
    lines = reader.read().splitlines(keepends=True)
kept = [line for line in lines if args.markers_only or not line.rstrip().endswith(f": Executing rule {args.rule}")]
if not args.markers_only and len(kept) != len(lines) - 1:
    raise SystemExit(f"cut rule: {args.log} has {len(lines) - len(kept)} lines for {args.rule}, not one")
with open(args.prefix + ".log", "w", encoding="utf-8") as writer:
    writer.writelines(kept)

# REPORT
tree = ElementTree.parse(args.report)
root = tree.getroot()
items = root.find("items")
cut = [item for item in items if item.findtext("category") == f"'{args.rule}'"]
if args.markers_only and not cut:
    raise SystemExit(f"cut rule: {args.report} has no marker of {args.rule}")
for item in cut:
    items.remove(item)
categories = root.find("categories")
for category in list(categories):
    if category.findtext("name") == args.rule:
        categories.remove(category)
tree.write(args.prefix + ".lyrdb", encoding="utf-8", xml_declaration=True)
print(f"cut rule: {args.rule} {'markers' if args.markers_only else 'log line and markers'} "
      f"({len(cut)}) left out of {args.prefix}.log and {args.prefix}.lyrdb")
