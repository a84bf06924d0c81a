// Checks that no control output of the top is unknown once the three resets have been applied.
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real REG_PERIOD  = 40.0;
  localparam real TEST_PERIOD = 100.0;
  localparam real RESET_START = 10.0;
  localparam real CORE_RESET  = 200.0;           // minimum lengths of the specification
  localparam real REG_RESET   = 200.0;
  localparam real TAP_RESET   = 300.0;
  localparam int  CYCLES      = 800;             // core cycles checked after the last release

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        tap_trst_n = 1'b1;

  logic [63:0] plane_data = '0;
  logic        plane_valid = 1'b0;
  logic        plane_first = 1'b0;
  logic        plane_last = 1'b0;
  logic        plane_ready;
  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        pix_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tap_tms = 1'b0;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lourmarin_vr dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TEST_PERIOD / 2) tap_tck = ~tap_tck;

  // RESETS
  // All three are asserted together, each for its minimum length.
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
  end
  initial begin
    #(RESET_START + CORE_RESET) rst_n = 1'b1;
  end
  initial begin
    #(RESET_START + REG_RESET) reg_rst_n = 1'b1;
  end
  initial begin
    #(RESET_START + TAP_RESET) tap_trst_n = 1'b1;
  end

  // CHECK
  // Every control output is sampled on both edges of the core clock, from the last release on.
  int unknown [string];
  int checks = 0;

  task automatic sample(string name, logic [7:0] value, int width = 1);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $error("xcheck: %s is %s at %0t ns", name, $sformatf("%b", value).substr(8 - width, 7), $time);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endtask

  initial begin
    #(RESET_START + TAP_RESET);
    repeat (2 * CYCLES) begin
      @(clk);
      #1;
      sample("plane_ready", plane_ready);
      sample("pix_tvalid", pix_tvalid);
      sample("pix_tlast", pix_tlast);
      sample("pix_tuser", pix_tuser);
      sample("reg_ack", reg_ack);
      sample("tap_tdo", tap_tdo);
      sample("scan_out", scan_out, 8);
      checks++;
    end

    foreach (unknown[name]) begin
      $display("xcheck: %s unknown in %0d of %0d samples", name, unknown[name], checks);
    end
    $display("XCHECK %s (%0d samples of 7 outputs over %0d core cycles after the resets)",
             unknown.num() || checks != 2 * CYCLES ? "FAIL" : "PASS", checks, CYCLES);
    $finish;
  end

endmodule
