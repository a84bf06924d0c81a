include = "signoff/lourmarin_vr.limits.toml"
design = "design.json"
# The router's checker took 28 minutes on the first tiling of the top with its 185,000 decap
# cells, and passed its 30-minute time-out on the second.
patience = 3

# The IR analysis of the grid before the hot-spot repair reads the final layout without the
# repair's shapes: -D layout=final_before_repair.
[vars]
layout = "final"

[files]
synth = "build/lourmarin_vr/1_synth.v"
def = "build/lourmarin_vr/$layout.def"
gds = "build/lourmarin_vr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lourmarin_vr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lourmarin_vr.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "compositor"
lef = "build/compositor_views/compositor.lef"
lib = { slow = "build/compositor_views/compositor_slow.lib", typical = "build/compositor_views/compositor_typ.lib", fast = "build/compositor_views/compositor_fast.lib" }
gds = "build/compositor/final.gds"
report = "build/signoff_compositor/report.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# EXTRA BENCH RUNS
# Sign-off allows twelve runs in design.json. The run at the plane's edges took the second
# backpressure seed's place there, and that seed still counts here for coverage and mutants. The
# run of STATUS bit 4 around an image's last beat came with release 2.2, when the twelve were taken.
[[extra_bench]]
top = "lourmarin_vr_tb"
files = ["model/render_model_pkg.sv", "tb/compositor_ports_pkg.sv", "tb/lourmarin_vr_tb.sv"]
inc = ["tb"]
plusargs = ["+test=backpressure +seed=2", "+test=image_done", "+test=tap_status"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_compositor_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's segments of the eight chains are stitched by location after global placement, ahead of the partitions' chains, whose scan inputs the RTL takes straight from the top's scan inputs"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes more than 24 bits of write data (the tint is the widest), so bits 31 to 24 are read by nothing"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "tap_trst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer on its own domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "tap_trst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets on the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_reg_file.xfer_ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.stage2"]
to = ["u_reg_port.u_core_reset_sync.stage1"]
reason = "the register port sees the core domain's reset as data, through a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.mbist_req", "u_plane_control.mbist_word_toggle", "u_tap_controller.mbist_word_taken"]
reason = "memory-test request from the TAP, the toggle that marks a new status word from the core, and the toggle that the TAP returns once it has taken the word, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_plane_control.mbist_word"]
reason = "acknowledge and memory-test status as one word, loaded with the toggle and held until the returned toggle shows that the TAP has taken it, and loaded by the TAP only on a new synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_reg_file.xfer_rdata"]
reason = "access and read data held stable from before the synchronized request or acknowledge that enables their use until the handshake ends"

# DECKS
# Sign-off leaves the kit's extra rules out of every release of a design over 10,000 cells, and
# both levels are. At the top, whose die is 13.9 mm2, they would take over an hour of each working
# run as well, so they are off there too, and make drc-extra runs the kit's extra-rules deck on
# both levels' GDS in tiles in every make signoff (signoff/pending, drc_extra_rules).
[decks]
extra_rules = false

# POWER
# Each rail enters the TopMetal2 straps at the four corners and in the middle of the south edge.
[power]
sources.VDD = [["TopMetal2", 5.00, 63.34], ["TopMetal2", 2275.92, 63.34], ["TopMetal2", 4546.84, 63.34], ["TopMetal2", 5.00, 3023.34], ["TopMetal2", 4546.84, 3023.34]]
sources.VSS = [["TopMetal2", 5.00, 31.34], ["TopMetal2", 2275.92, 31.34], ["TopMetal2", 4546.84, 31.34], ["TopMetal2", 5.00, 2991.34], ["TopMetal2", 4546.84, 2991.34]]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "blender"
text = ["saturate = sum[10] ? 10'd1023 : sum[9:0];"]
reason = "a colour channel never exceeds the opacity, which stays below 1023, because each weight is (1023 - opacity) x alpha / 1024 and a sample colour is at most 1016, so no sum reaches 1024"

[[coverage.exclude]]
module = "mbist_controller"
text = ["end else if (check_second && mismatch) begin"]
reason = "the fail path needs a faulty SRAM; the memory models never return wrong data and no port can inject a fault"

[[coverage.exclude]]
module = "plane_control"
text = ["default: begin"]
reason = "the sequence and memory-test state machines use three codes each, and the fourth is never entered"
