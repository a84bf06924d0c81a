#!/usr/bin/env python3
"""Copies a sign-off run's IR reports with one partition instance's VDD pins pulled low, or cut short."""

import os
import shutil
import sys

if len(sys.argv) < 4 or sys.argv[3] not in ("low", "damaged"):
    sys.exit("usage: ir_partition_pins.py SIGNOFF_DIR OUT_DIR low|damaged [INSTANCE] [MILLIVOLTS]")
source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3]
instance = sys.argv[4] if len(sys.argv) > 4 else "u_compositor_2"
millivolts = float(sys.argv[5]) if len(sys.argv) > 5 else 50.0

os.makedirs(os.path.join(target, "ir"), exist_ok=True)
for name in ("VDD.log", "VSS.log", "VSS.voltage.csv"):
    shutil.copyfile(os.path.join(source, "ir", name), os.path.join(target, "ir", name))

# VDD report with the instance's pins changed
changed = 0
with open(os.path.join(source, "ir", "VDD.voltage.csv")) as reader, \
        open(os.path.join(target, "ir", "VDD.voltage.csv"), "w") as writer:
    for line in reader:
        fields = line.rstrip("\n").split(",")
        if fields[0] == instance:
            changed += 1
            if fault == "low":
                fields[-1] = "%.6f" % (1.2 - millivolts / 1000.0)
                line = ",".join(fields) + "\n"
            else:
                line = line[:len(line) // 2] + "\n"
        writer.write(line)
if not changed:
    sys.exit("partition pins: no pin of %s in %s" % (instance, source))
change = "at %.0f mV below 1.2 V" % millivolts if fault == "low" else "cut short"
print("partition pins: %s %s on %d VDD pin%s in %s" % (instance, change, changed, "s" * (changed > 1), target))
