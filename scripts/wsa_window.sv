// Marks the steady stepping phase of the first volume of a testbench run.
`timescale 1ns / 1ps

module wsa_window;
  localparam int PLANE_WORDS = 1024;

  bit word_pending = 1'b0;                     // a word is taken on the next rising edge
  bit first_pending = 1'b0;
  bit counting = 1'b0;
  int words = 0;
  bit started = 1'b0;
  bit ended = 1'b0;
  real start_ns = 0.0;

  // The testbench drives a little after the rising edge, so handshakes are sampled at the
  // falling edge, as the testbench itself judges them.
  always @(negedge lourmarin_vr_tb.clk) begin
    word_pending = lourmarin_vr_tb.rst_n === 1'b1 && lourmarin_vr_tb.plane_valid === 1'b1 && lourmarin_vr_tb.plane_ready === 1'b1;
    first_pending = lourmarin_vr_tb.plane_first === 1'b1;
    if (started && !ended && lourmarin_vr_tb.rst_n === 1'b1 && lourmarin_vr_tb.pix_tvalid === 1'b1
        && lourmarin_vr_tb.pix_tready === 1'b1 && lourmarin_vr_tb.pix_tuser === 1'b1) begin
      ended = 1'b1;
      $display("WSA WINDOW end_ns %0.1f", $realtime);
    end
  end

  // Word 0 of plane 2 starts the window, at the time the testbench gives a taken word.
  always @(posedge lourmarin_vr_tb.clk) begin
    if (word_pending && !started) begin
      if (first_pending && !counting) begin
        counting = 1'b1;
        words = 0;
        $display("WSA WINDOW volume_ns %0.1f", $realtime + lourmarin_vr_tb.core_drive_delay);
      end
      if (counting) begin
        if (words == 2 * PLANE_WORDS) begin
          started = 1'b1;
          start_ns = $realtime + lourmarin_vr_tb.core_drive_delay;
          $display("WSA WINDOW start_ns %0.1f", start_ns);
        end
        words++;
      end
    end
  end
endmodule
