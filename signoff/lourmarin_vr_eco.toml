include = "signoff/lourmarin_vr.toml"
name = "lourmarin_vr"

# METAL-ONLY ECO
# Release 1.2 widens TopMetal2 straps of release 1.1's routed top, which is the start. Every other
# layer stays as it was.
[frozen]
start = "build/lourmarin_vr/7_eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "a metal-only ECO for IR drop, on TopMetal2 alone: no cell is added, removed, resized or moved"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
