#!/usr/bin/env python3
"""Copies the top's netlist with one plane input wired straight to its port register."""

import re
import sys

BIT = 6

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The port register's data input is taken off its input buffer and mux and put on the port itself,
# so that the hold check of that port, counted from the port budget's reference, must fail.
register = r"\\u_plane_input\.port_data\[%d\]\$_DFFE_PP0P_ " % BIT
found = re.search(register + r"\s*\((?:[^;]*?)\.D\(([^)]*)\)", text)
if found is None:
    sys.exit("port shortcut: no register u_plane_input.port_data[%d] with a D pin in %s" % (BIT, source))
start, end = found.span(1)
text = text[:start] + "plane_data[%d]" % BIT + text[end:]
open(target, "w").write(text)

open(target + ".expect", "w").write("flat: worst hold path from plane_data[%d] to " % BIT)
print("port shortcut: u_plane_input.port_data[%d] D moved from %s to plane_data[%d]" % (BIT, found.group(1), BIT))
