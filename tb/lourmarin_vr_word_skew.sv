// Path delays of the memory-test status word on its way from the core to the TAP.
module lourmarin_vr_word_skew;

  // Each bit of the word reaches the TAP up to 150 ns after it changes, by a delay drawn for every
  // change, while the toggle that announces it goes without delay. The TAP may load the word no
  // sooner than two tap_tck edges after it sees the toggle, so a design that waits for the
  // synchronized toggle never takes a bit in flight.
  localparam int SKEW_PS = 150_000;

  logic [4:0] source;
  logic [4:0] skewed;
  int random_state = 7;

  assign source = lourmarin_vr_tb.dut.u_plane_control.mbist_word;

  function automatic real bit_delay();
    return real'($unsigned($random(random_state)) % SKEW_PS) / 1000.0;
  endfunction

  initial begin
    lourmarin_vr_tb.word_skew_attached = 1'b1;
    void'($value$plusargs("seed=%d", random_state));
    skewed = source;
    force lourmarin_vr_tb.dut.u_tap_controller.mbist_word = skewed;
  end

  for (genvar b = 0; b < 5; b++) begin : g_bit
    always @(source[b]) begin
      skewed[b] <= #(bit_delay()) source[b];
    end
  end

endmodule

bind lourmarin_vr_tb lourmarin_vr_word_skew u_word_skew ();
