// Probes into the top's RTL for the drift run of its testbench.
module lourmarin_vr_probes;

  logic [3:0] running;
  logic [3:0] advance;
  logic [3:0] consume_stall;

  assign running = {lourmarin_vr_tb.dut.u_compositor_3.u_step_control.running, lourmarin_vr_tb.dut.u_compositor_2.u_step_control.running,
                    lourmarin_vr_tb.dut.u_compositor_1.u_step_control.running, lourmarin_vr_tb.dut.u_compositor_0.u_step_control.running};
  assign advance = {lourmarin_vr_tb.dut.u_compositor_3.advance, lourmarin_vr_tb.dut.u_compositor_2.advance,
                    lourmarin_vr_tb.dut.u_compositor_1.advance, lourmarin_vr_tb.dut.u_compositor_0.advance};
  assign consume_stall = {lourmarin_vr_tb.dut.u_compositor_3.consume_stall, lourmarin_vr_tb.dut.u_compositor_2.consume_stall,
                          lourmarin_vr_tb.dut.u_compositor_1.consume_stall, lourmarin_vr_tb.dut.u_compositor_0.consume_stall};

  always @(negedge lourmarin_vr_tb.clk) begin
    lourmarin_vr_tb.probe_cycle(lourmarin_vr_tb.dut.u_slab.bank_request, lourmarin_vr_tb.dut.u_slab.bank_grant, running, advance,
                                consume_stall, lourmarin_vr_tb.dut.ctl_plane_start, lourmarin_vr_tb.dut.ctl_plane_done);
  end

endmodule

bind lourmarin_vr_tb lourmarin_vr_probes u_probes ();
