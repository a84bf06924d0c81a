{
  "top": "lourmarin_vr",
  "files": [
    "rtl/cell_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/mbist_controller.sv",
    "rtl/ray_state_bank.sv",
    "rtl/ray_state.sv",
    "rtl/ray_walker.sv",
    "rtl/slab_fetch.sv",
    "rtl/sampler.sv",
    "rtl/classifier.sv",
    "rtl/blender.sv",
    "rtl/step_control.sv",
    "rtl/compositor.sv",
    "rtl/clock_reset.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/tap_controller.sv",
    "rtl/slab_bank.sv",
    "rtl/slab.sv",
    "rtl/slab_crossbar.sv",
    "rtl/plane_input.sv",
    "rtl/view_setup.sv",
    "rtl/plane_control.sv",
    "rtl/pixel_drain.sv",
    "rtl/lourmarin_vr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tap_tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lourmarin_vr_tb",
    "files": [
      "model/render_model_pkg.sv",
      "tb/compositor_ports_pkg.sv",
      "tb/lourmarin_vr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=views",
      "+test=backpressure +seed=1",
      "+test=edges",
      "+test=plane_gaps",
      "+test=registers",
      "+test=framing",
      "+test=tap",
      "+test=resets",
      "+test=reset_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/render_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "compositor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lourmarin_vr/setup.tcl",
    "sdc": [
      "constraints/lourmarin_vr.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
