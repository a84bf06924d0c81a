#!/usr/bin/env python3
"""Copies the slab fetch of a source list with its window registers left without reset, and the list with the copy in place."""

import os
import re
import sys

source_list, out = sys.argv[1], sys.argv[2]
sources = [line.strip() for line in open(source_list) if line.strip()]
fetch = [path for path in sources if os.path.basename(path) == "slab_fetch.sv"]
if len(fetch) != 1:
    sys.exit("window reset: %d slab_fetch.sv in %s" % (len(fetch), source_list))

text = open(fetch[0]).read()
reset = re.compile(r"always_ff @\(posedge step_clk or negedge rst_n\) begin\s*"
                   r"if \(!rst_n\) begin\s*window_low\[port\]\s*<= 64'd0;\s*window_high\[port\]\s*<= 64'd0;\s*"
                   r"end else begin\s*(window_low\[port\]\s*<= next_low;)\s*(window_high\[port\]\s*<= next_high;)\s*end\s*end")
plain = "always_ff @(posedge step_clk) begin\n      \\1\n      \\2\n    end"
text, count = reset.subn(plain, text)
if count != 1:
    sys.exit("window reset: %d reset blocks of the window registers in %s" % (count, fetch[0]))

os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
copy = os.path.join(out, "rtl", "slab_fetch.sv")
open(copy, "w").write(text)
open(os.path.join(out, "sources.f"), "w").write("\n".join(copy if path == fetch[0] else path for path in sources) + "\n")
print("window reset: window registers without reset in %s" % copy)
