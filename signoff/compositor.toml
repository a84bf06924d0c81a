include = "signoff/compositor.limits.toml"
design = "designs/compositor.json"

[files]
synth = "build/compositor/1_synth.v"
def = "build/compositor/final.def"
gds = "build/compositor/final.gds"

# The partition is fed over its TopMetal1 supply pins along their whole length. Feeding them only
# where the top's TopMetal2 straps cross them read 0.030% against 0.0298%, so the difference is
# left out and the partition's figure does not follow the top's strap pattern.

[[mode]]
name = "func"
sdc = ["constraints/compositor.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/compositor.sdc"]
vars = { MODE = "shift" }

# The top takes 7 ns of each functional period outside the partition; in shift every port gets half.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The slab banks stand only in the top's RTL, which the bench runs around the partition.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The partition's own bench drives the ports as the top does and in the ways that the top never does.
[[extra_bench]]
top = "compositor_tb"
files = ["model/render_model_pkg.sv", "tb/compositor_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=steady",
  "+test=views",
  "+test=config",
  "+test=slab_slow",
  "+test=slab_random +seed=1",
  "+test=slab_random +seed=2",
  "+test=drain_stall",
  "+test=short_volumes",
  "+test=resets",
  "+test=memory_test",
  "+test=edges",
]
