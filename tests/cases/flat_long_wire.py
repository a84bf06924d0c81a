#!/usr/bin/env python3
"""Copies a SPEF with one register-to-register net stretched into a long wire."""

import re
import sys

EXTRA_CAP_PF = 2.0                               # about 10 mm of Metal2
RES_SCALE = 500.0

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
names = {}
for line in lines:
    found = re.match(r"(\*\d+) (\S+)$", line)
    if found:
        names[found.group(1)] = found.group(2)

# A net from a flop's output straight to another flop's data input
chosen = None
for index, line in enumerate(lines):
    if not line.startswith("*D_NET"):
        continue
    block = []
    for inner in lines[index + 1:]:
        if inner.startswith("*END"):
            break
        block.append(inner)
    driven = any(re.match(r"\*I \S+:Q O \*D sg13g2_sdfrbp", item) for item in block)
    loaded = any(re.match(r"\*I \S+:D I \*D sg13g2_sdfrbp", item) for item in block)
    if driven and loaded and "*RES" in block:
        chosen = index
        break
if chosen is None:
    sys.exit("long wire: no register-to-register net in %s" % source)

net, total = lines[chosen].split()[1:3]
lines[chosen] = "*D_NET %s %g" % (net, float(total) + EXTRA_CAP_PF)
def after(keyword, start):
    return next(index for index in range(start, len(lines)) if lines[index].split()[:1] == [keyword])


end = after("*END", chosen)
cap_at = after("*CAP", chosen)
res_at = after("*RES", chosen)

# The extra capacitance goes on the node next to the driver.
near = lines[res_at + 1].split()[2]
for index in range(cap_at + 1, res_at):
    fields = lines[index].split()
    if len(fields) == 3 and fields[1] == near:
        lines[index] = "%s %s %g" % (fields[0], near, float(fields[2]) + EXTRA_CAP_PF)
        break
else:
    lines.insert(res_at, "%d %s %g" % (res_at - cap_at, near, EXTRA_CAP_PF))
    res_at += 1
    end += 1
for index in range(res_at + 1, end):
    fields = lines[index].split()
    if len(fields) == 4:
        lines[index] = "%s %s %s %g" % (fields[0], fields[1], fields[2], float(fields[3]) * RES_SCALE)
open(target, "w").write("\n".join(lines))

# The flat timing must then name this net's driver as the start of its worst setup path.
driver = re.match(r"\*I (\S+):Q O", [line for line in lines[chosen:] if ":Q O" in line][0]).group(1)
driver = names.get(driver, driver).replace("\\", "")
open(target + ".expect", "w").write("/%s/Q to " % driver)
print("long wire: net %s stretched, resistance times %g, driven by %s" % (names.get(net, net), RES_SCALE, driver))
