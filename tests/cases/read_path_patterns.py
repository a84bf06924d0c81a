#!/usr/bin/env python3
import sys
from pathlib import Path

RAYS = 2048
STRIPS = 4
LIMIT = 9                 # advance at the 30-degree limit, in 1/16 line and 1/8 sample
HALF_LINE = 8


def wrap(value):
    return value % 4096


def one_in_eight():
    # every ray but rows 0, 8, ..., 56 of each column
    return [ray % 8 != 0 for ray in range(RAYS)]


def live():
    return [False] * RAYS


def write(path, patterns):
    with open(path, "w") as out:
        out.write(f"{len(patterns)}\n")
        for index, (name, view, pace, strips) in enumerate(patterns):
            start_line, start_sample, adv_line, adv_sample = view
            out.write(f"pattern {index} {wrap(start_line)} {wrap(start_sample)} {wrap(adv_line)} {wrap(adv_sample)} {pace} {name}\n")
            for stopped in strips:
                for first in range(0, RAYS, 32):
                    bits = sum(1 << bit for bit in range(32) if stopped[first + bit])
                    out.write(f"{bits:08x}\n")


def sparse(indices):
    return [one_in_eight() if strip in indices else live() for strip in range(STRIPS)]


# DRIFT RUN
# The four volumes of the top bench's drift run after its sparse-plane volume: the strip, the
# advances and the plane count of each. The first has eight planes, the others four.
drift = [(2, LIMIT, LIMIT), (1, -LIMIT, -LIMIT), (1, LIMIT, -LIMIT), (2, -LIMIT, LIMIT)]

# OWN PATTERNS
directions = [("up", LIMIT, LIMIT), ("down", -LIMIT, -LIMIT)]
cases = [("all_live_normal", (0, 0, 0, 0), 0, sparse([])),
         ("all_live_limit", (HALF_LINE, 0, LIMIT, LIMIT), 0, sparse([]))]
for label, adv_line, adv_sample in directions:
    view = (HALF_LINE, 0, adv_line, adv_sample)
    for strip in range(STRIPS):
        cases.append((f"sparse_{strip}_{label}", view, 0, sparse([strip])))
    for strip in range(STRIPS - 1):
        cases.append((f"sparse_{strip}{strip + 1}_{label}", view, 0, sparse([strip, strip + 1])))
cases.append(("all_live_limit_slow", (HALF_LINE, 0, LIMIT, LIMIT), 1463, sparse([])))
cases.append(("sparse_2_up_slow", (HALF_LINE, 0, LIMIT, LIMIT), 1463, sparse([2])))

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "cases.txt", cases)
write(out / "drift_first.txt", [(f"drift_{drift[0][0]}", (HALF_LINE, 0, drift[0][1], drift[0][2]), 0, sparse([drift[0][0]]))])
write(out / "drift_rest.txt", [(f"drift_{strip}", (HALF_LINE, 0, adv_line, adv_sample), 0, sparse([strip]))
                              for strip, adv_line, adv_sample in drift[1:]])
