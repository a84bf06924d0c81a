#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ARRAY_LIMIT = 64                         # array members transformed one by one


class CheckError(Exception):
    pass


# KIT LAYER TABLE
def layer_table():
    candidates = []
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                       "sg13g2.lyp"))
    if os.environ.get("FLOW_HOME"):
        candidates.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    existing = [path for path in candidates if os.path.isfile(path)]
    if not existing:
        raise CheckError("no layer table of the kit among: " + (" ".join(candidates) or "PDK_ROOT and FLOW_HOME unset"))
    path = existing[0]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        found = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name

    # Every metal and via name must have one layer number, which no other name uses.
    metal_numbers = {}
    for metal in METALS:
        numbers = {key[0] for key, name in names.items() if name.split(".")[0] == metal}
        if not numbers:
            raise CheckError(f"layer table {path} has no {metal}")
        if len(numbers) > 1:
            raise CheckError(f"layer table {path} gives {metal} {len(numbers)} layer numbers")
        metal_numbers[numbers.pop()] = metal
    for key, name in names.items():
        if key[0] in metal_numbers and name.split(".")[0] != metal_numbers[key[0]]:
            raise CheckError(f"layer table {path}: {name} shares layer {key[0]} with {metal_numbers[key[0]]}")
    return path, names, metal_numbers


# SHAPE KEYS
# Boxes, paths and polygons compare by their normalized outline, texts by string, placement,
# size, font and alignment.
def shape_key(shape, trans=None):
    if shape.is_text():
        return shape.text if trans is None else shape.text.transformed(trans)
    polygon = shape.polygon
    if polygon is None:
        return ("other", shape.to_s())
    return polygon if trans is None else polygon.transformed(trans)


def key_box(key):
    if isinstance(key, tuple):
        return db.Box()
    return key.bbox()


def local_keys(cell, index):
    keys = Counter()
    for shape in cell.shapes(index).each():
        keys[shape_key(shape)] += 1
    return keys


# ONE SIDE
class Side:
    def __init__(self, label, path, top_name, metal_numbers):
        self.label = label
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {label} {path}: {str(error).splitlines()[0]}")
        tops = sorted(cell.name for cell in self.layout.top_cells())
        if tops != [top_name]:
            raise CheckError(f"{label} {path} has top cells {' '.join(tops) or 'none'}, not {top_name} alone")
        self.top = self.layout.cell(top_name)

        self.indexes = {}
        self.left_out = set()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if info.layer in metal_numbers:
                self.left_out.add(key)
            else:
                self.indexes[key] = index

        # Local counts and the layers that each cell carries with its children
        self.local = {}
        self.carries = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            counts = {key: cell.shapes(index).size() for key, index in self.indexes.items()}
            self.local[cell_index] = {key: count for key, count in counts.items() if count}
            carried = set(self.local[cell_index])
            for child in cell.each_child_cell():
                carried |= self.carries[child]
            self.carries[cell_index] = frozenset(carried)

        # Instances of carrying children by placement, and placements of each cell in the top
        self.instances = {}
        self.placements = defaultdict(int)
        self.placements[self.top.cell_index()] = 1
        for cell_index in self.layout.each_cell_top_down():
            if not self.placements[cell_index]:
                continue
            by_key = defaultdict(list)
            for instance in self.layout.cell(cell_index).each_inst():
                if not self.carries[instance.cell_index]:
                    continue
                self.placements[instance.cell_index] += self.placements[cell_index] * instance.size()
                by_key[self.instance_key(instance)].append(instance)
            self.instances[cell_index] = by_key

        self.counts = Counter()
        for cell_index, count in self.placements.items():
            for key, local in self.local[cell_index].items():
                self.counts[key] += count * local

    def instance_key(self, instance):
        trans = instance.cplx_trans
        key = (self.layout.cell(instance.cell_index).name, trans.angle, trans.is_mirror(), trans.mag,
               trans.disp.x, trans.disp.y)
        if instance.is_regular_array():
            key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        return key

    def cell(self, name):
        return self.layout.cell(name)

    def flat_shapes(self, key, region):
        if key not in self.indexes:
            return
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.indexes[key], region, False)
        while not iterator.at_end():
            yield shape_key(iterator.shape(), iterator.trans())
            iterator.next()


# HIERARCHICAL COMPARISON
# A cell differs where its local shapes or its instances of carrying children differ, or where
# a child that both place alike differs. The areas of those differences, per layer and in the
# cell's own coordinates, are returned. Every flat shape outside them comes from a part that
# is equal in both files, so the flat comparison needs to look only inside them.
class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.done = {}

    def areas(self, name):
        if name in self.done:
            return self.done[name]
        before = self.before.cell(name)
        after = self.after.cell(name)
        found = defaultdict(list)

        layers = set(self.before.local[before.cell_index()]) | set(self.after.local[after.cell_index()])
        for key in layers:
            before_keys = local_keys(before, self.before.indexes[key]) if key in self.before.indexes else Counter()
            after_keys = local_keys(after, self.after.indexes[key]) if key in self.after.indexes else Counter()
            if before_keys != after_keys:
                for shape in (before_keys - after_keys) + (after_keys - before_keys):
                    found[key].append(key_box(shape))

        before_instances = self.before.instances[before.cell_index()]
        after_instances = self.after.instances[after.cell_index()]
        for instance_key in set(before_instances) | set(after_instances):
            before_list = before_instances.get(instance_key, [])
            after_list = after_instances.get(instance_key, [])
            matched = min(len(before_list), len(after_list))
            for side, extra in ((self.before, before_list[matched:]), (self.after, after_list[matched:])):
                for instance in extra:
                    for key in side.carries[instance.cell_index]:
                        found[key].append(instance.bbox())
            if not matched:
                continue
            inner = self.areas(instance_key[0])
            for key, boxes in inner.items():
                for instance, twin in zip(before_list[:matched], after_list[:matched]):
                    if instance.size() == 1:
                        found[key].extend(box.transformed(instance.cplx_trans) for box in boxes)
                    elif instance.size() <= ARRAY_LIMIT:
                        for trans in instance.cell_inst.each_cplx_trans():
                            found[key].extend(box.transformed(trans) for box in boxes)
                    else:
                        found[key].extend([instance.bbox(), twin.bbox()])

        self.done[name] = dict(found)
        return self.done[name]


def shapes(count):
    return f"{count} shape" + ("" if count == 1 else "s")


def microns(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the metal-only change")
    parser.add_argument("--after", required=True, help="GDS after it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="copy of the printed lines")
    args = parser.parse_args()

    lines = []

    def emit(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    status = 1
    try:
        table, names, metal_numbers = layer_table()
        emit(f"layer table {table}, metal and via layers {' '.join(str(number) for number in sorted(metal_numbers))}")

        before = Side("before", args.before, args.top, metal_numbers)
        after = Side("after", args.after, args.top, metal_numbers)
        if before.layout.dbu != after.layout.dbu:
            raise CheckError(f"database units differ, {before.layout.dbu} um before and {after.layout.dbu} um after")
        dbu = before.layout.dbu
        read_time = time.time() - start
        emit(f"read {args.before} and {args.after} in {read_time:.0f} s, top {args.top}, dbu {dbu} um")

        comparison = Comparison(before, after)
        areas = comparison.areas(args.top)
        keys = sorted(key for key in set(before.counts) | set(after.counts)
                      if before.counts[key] or after.counts[key])
        emit(f"{'layer':<9} {'kit name':<22} {'before':>10} {'after':>10}  result")
        failed = []
        one_sided = []
        for key in keys:
            label = f"{key[0]}/{key[1]}"
            name = names.get(key, "-")
            counts = f"{label:<9} {name:<22} {before.counts[key]:>10} {after.counts[key]:>10}"
            if not before.counts[key] or not after.counts[key]:
                one_sided.append(label)
                side = "after" if before.counts[key] == 0 else "before"
                emit(f"{counts}  FAIL, only in the {side} file")
                continue
            if key not in areas:
                emit(f"{counts}  PASS")
                continue

            window = db.Region()
            for box in areas[key]:
                window.insert(box.enlarged(1, 1))
            window.merge()
            # Only one side is held, to halve the memory where a change spreads over the die
            before_only = Counter(before.flat_shapes(key, window))
            after_only = Counter()
            for shape in after.flat_shapes(key, window):
                if before_only[shape]:
                    before_only[shape] -= 1
                else:
                    after_only[shape] += 1
            before_only = +before_only
            if not before_only and not after_only:
                emit(f"{counts}  PASS, same flat shapes where the hierarchy changed")
                continue
            failed.append(label)
            first = min([(key_box(shape).left, key_box(shape).bottom, "before", shape) for shape in before_only] +
                        [(key_box(shape).left, key_box(shape).bottom, "after", shape) for shape in after_only],
                        key=lambda item: item[:3])
            emit(f"{counts}  FAIL, {shapes(sum(before_only.values()))} only before and {sum(after_only.values())} "
                 f"only after, first {microns(key_box(first[3]), dbu)} um {first[2]}")

        left_out = sorted(before.left_out | after.left_out)
        by_metal = defaultdict(list)
        for key in left_out:
            by_metal[metal_numbers[key[0]]].append(f"{key[0]}/{key[1]}")
        emit(f"left out by name: {len(left_out)} metal and via layers, " +
             ", ".join(f"{metal} {' '.join(by_metal[metal])}" for metal in METALS if metal in by_metal))
        emit(f"compared in {time.time() - start - read_time:.0f} s, {time.time() - start:.0f} s in all")

        if one_sided or failed:
            reasons = []
            if failed:
                reasons.append(f"{len(failed)} of {len(keys)} layers differ: {' '.join(failed)}")
            if one_sided:
                reasons.append(f"in one file only: {' '.join(one_sided)}")
            emit(f"base layers: FAIL ({'; '.join(reasons)})")
        elif not keys:
            emit("base layers: FAIL (no layer below the metal stack has a shape)")
        else:
            emit(f"base layers: PASS ({len(keys)} layers compared)")
            status = 0
    except CheckError as error:
        emit(f"base layers: FAIL ({error})")
    except Exception as error:
        traceback.print_exc()
        emit(f"base layers: FAIL (the check stopped on {type(error).__name__}: {error})")
    finally:
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as writer:
                writer.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
