#!/usr/bin/env python3
"""Copies the RTL file of a source list that STATUS bit 4 depends on with one fault, and the list with the copy in place.

clear_wins: a clear of bit 4 wins over an image's last beat on the same edge.
late_set: bit 4 is set one cycle after the last beat, from the drain's image_sent.
"""

import os
import re
import sys

source_list, out, fault = sys.argv[1], sys.argv[2], sys.argv[3]
sources = [line.strip() for line in open(source_list) if line.strip()]

if fault == "clear_wins":
    name = "reg_file.sv"
    pattern = re.compile(r"end else if \(image_last_beat\) begin\s*(image_done <= 1'b1;)\s*"
                         r"end else if (\(write && \(xfer_addr == STATUS_ADDRESS\) && xfer_wdata\[4\]\)) begin\s*(image_done <= 1'b0;)")
    replacement = "end else if \\2 begin\n      \\3\n    end else if (image_last_beat) begin\n      \\1"
elif fault == "late_set":
    name = "lourmarin_vr.sv"
    pattern = re.compile(r"(\.mbist_running\s*\(mbist_running\),\s*\.image_last_beat\s*)\(drain_last_beat\)")
    replacement = "\\1(drain_image_sent)"
else:
    sys.exit("image_done fault: unknown fault %s" % fault)

found = [path for path in sources if os.path.basename(path) == name]
if len(found) != 1:
    sys.exit("image_done fault: %d %s in %s" % (len(found), name, source_list))
text, count = pattern.subn(replacement, open(found[0]).read())
if count != 1:
    sys.exit("image_done fault: %d places for %s in %s" % (count, fault, found[0]))

os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
copy = os.path.join(out, "rtl", name)
open(copy, "w").write(text)
open(os.path.join(out, "sources.f"), "w").write("\n".join(copy if path == found[0] else path for path in sources) + "\n")
print("image_done fault: %s in %s" % (fault, copy))
