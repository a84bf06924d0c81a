// Probes into the top's RTL for the image_done and image_count runs of its testbench.
module lourmarin_vr_register_probes;

  always @(negedge lourmarin_vr_tb.clk) begin
    lourmarin_vr_tb.register_probe_cycle(lourmarin_vr_tb.dut.u_reg_file.access, lourmarin_vr_tb.dut.volume_active);
  end

endmodule

bind lourmarin_vr_tb lourmarin_vr_register_probes u_register_probes ();
