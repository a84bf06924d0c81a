include = "signoff/compositor.toml"
name = "compositor"

# FUNCTIONAL ECO
# Release 1.3 resets the slab fetch's window registers. The ECO connects their reset pins to a
# new buffer tree on the reset and removes the tie-off buffers left without a load, on release
# 1.2's routed partition, which is the start.
[frozen]
start = "build/compositor/7_eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a functional ECO: 256 window registers take the reset, through 36 new buffers, and 27 tie-off buffers and inverters go"

# What the ECO changed, as make check-eco-changes lists it from the DEF before and after: its own
# cells and nets, the window registers, the tie-off buffers and inverters it removed, and the nets
# that the router took up again, the reset and tie-off nets with new or lost pins and the
# neighbours it moved to clear shorts.
except = [
  "eco_*", "u_slab_fetch.window_*",
  "fanout5498", "fanout5500", "rebuffer153", "rebuffer154", "rebuffer164", "rebuffer165",
  "rebuffer187", "rebuffer188", "rebuffer189", "rebuffer193", "rebuffer194", "rebuffer238",
  "rebuffer242", "rebuffer243", "rebuffer277", "rebuffer278", "rebuffer297", "rebuffer298",
  "rebuffer299", "rebuffer300", "rebuffer301", "rebuffer302", "rebuffer303", "rebuffer304",
  "rebuffer305", "rebuffer306", "rebuffer309",
  "_00295_", "_06067_", "_08385_", "_08758_", "_09559_", "_09661_", "_13708_", "net1134", "net116",
  "net118", "net120", "net153", "net154", "net158", "net164", "net165", "net166", "net167",
  "net176", "net184", "net187", "net188", "net189", "net190", "net193", "net194", "net196",
  "net220", "net222", "net228", "net229", "net230", "net231", "net232", "net233", "net234",
  "net235", "net237", "net238", "net239", "net242", "net243", "net244", "net245", "net246",
  "net247", "net266", "net274", "net275", "net276", "net277", "net278", "net295", "net297",
  "net298", "net299", "net300", "net3004", "net301", "net302", "net303", "net304", "net305",
  "net306", "net308", "net309", "net348", "net352", "net3581", "net366", "net4147", "net4256",
  "net4277", "net4434", "net4487", "net4774", "net4789", "net4973", "net5303", "net5488",
  "net5489", "net5490", "net5492", "ramp_low[1]", "u_ray_walker.next_sample[3]",
]

[[goal]]
figure = "cells_added"
min = 36
max = 36

[[goal]]
figure = "cells_removed"
min = 27
max = 27

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0
