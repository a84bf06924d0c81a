#!/usr/bin/env python3
"""Copies the RTL file of a source list that the memory-test status crossing depends on with one fault, and the list with the copy in place.

no_mask: the TAP shows the last word's flags while a request is in flight.
core_no_wait: the core loads the status word on every cycle, not only after the TAP has returned the toggle.
rising_toggle: the TAP returns every toggle but loads the word only when the toggle rises, so a change can wait a round more.
round_on_change: the core starts a round only when its status differs from the last word, so after a core reset the TAP can keep the word from before it.
"""

import os
import re
import sys

source_list, out, fault = sys.argv[1], sys.argv[2], sys.argv[3]
sources = [line.strip() for line in open(source_list) if line.strip()]

if fault == "no_mask":
    name = "tap_controller.sv"
    pattern = re.compile(r"assign status_seen = request_in_flight \? \{3'b000, word_seen\[0\]\} : (word_seen\[3:0\]);")
    replacement = "assign status_seen = \\1;"
elif fault == "core_no_wait":
    name = "plane_control.sv"
    pattern = re.compile(r"end else if \((word_returned == mbist_word_toggle)\) begin\s*"
                         r"(mbist_word\s*<= status_now;)\s*(mbist_word_toggle <= !mbist_word_toggle;)\s*end")
    replacement = "end else begin\n      \\2\n      if (\\1) begin\n        \\3\n      end\n    end"
elif fault == "round_on_change":
    name = "plane_control.sv"
    pattern = re.compile(r"end else if \((word_returned == mbist_word_toggle)\) begin(\s*mbist_word\s*<= status_now;)")
    replacement = "end else if (\\1 && status_now != mbist_word) begin\\2"
elif fault == "rising_toggle":
    name = "tap_controller.sv"
    pattern = re.compile(r"(end else if \(toggle_seen != mbist_word_taken\) begin)\s*word_seen\s*<= mbist_word;")
    replacement = "\\1\n      if (toggle_seen) begin\n        word_seen <= mbist_word;\n      end"
else:
    sys.exit("tap status fault: unknown fault %s" % fault)

found = [path for path in sources if os.path.basename(path) == name]
if len(found) != 1:
    sys.exit("tap status fault: %d %s in %s" % (len(found), name, source_list))
text, count = pattern.subn(replacement, open(found[0]).read())
if count != 1:
    sys.exit("tap status fault: %d places for %s in %s" % (count, fault, found[0]))

os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
copy = os.path.join(out, "rtl", name)
open(copy, "w").write(text)
open(os.path.join(out, "sources.f"), "w").write("\n".join(copy if path == found[0] else path for path in sources) + "\n")
print("tap status fault: %s in %s" % (fault, copy))
