#!/usr/bin/env python3
"""Copies a netlist with the scan enable of one chain flop tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"sg13g2_sdfrbp\w*\s+(\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit("scan enable: no scan flops in %s" % source)

chosen = flops[len(flops) // 2]
body = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", chosen.group(0), count=1)
if body == chosen.group(0):
    sys.exit("scan enable: %s has no scan enable" % chosen.group(1))
open(target, "w").write(text[:chosen.start()] + body + text[chosen.end():])
print("scan enable: %s tied low" % chosen.group(1))
