// Ray-state banks with the step read and write ports, the drain port and memory-test access.
module ray_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // STEP PORT
  input  logic        advance,
  input  logic        read_request,     // step in the first stage wants its state
  input  logic [10:0] read_ray,
  input  logic        write_request,    // step in the last stage writes back
  input  logic [10:0] write_ray,
  input  logic [63:0] write_data,
  output logic [63:0] read_data_even,   // read register of bank 0
  output logic [63:0] read_data_odd,    // read register of bank 1

  // DRAIN PORT
  input  logic        drain_req_valid,
  input  logic [10:0] drain_req_ray,
  output logic        drain_resp_valid,
  output logic [39:0] drain_resp_data,

  // MEMORY TEST
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        drain_valid;
  logic [10:0] drain_ray;
  logic        drain_read;
  logic        drain_read_odd;
  logic        drain_out;
  logic        drain_out_odd;

  logic        step_read;
  logic        step_write;
  logic        read_enable   [2];
  logic        write_enable  [2];
  logic [9:0]  bank_address  [2];
  logic [63:0] bank_dout     [2];
  logic [63:0] read_register [2];
  logic        read_clock_enable;
  logic        read_clk;
  logic        memory_enable;

  // DRAIN REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid    <= 1'b0;
      drain_ray      <= 11'd0;
      drain_read     <= 1'b0;
      drain_read_odd <= 1'b0;
      drain_out      <= 1'b0;
      drain_out_odd  <= 1'b0;
    end else begin
      drain_valid    <= drain_req_valid;
      drain_ray      <= drain_req_ray;
      drain_read     <= drain_valid;
      drain_read_odd <= drain_ray[0];
      drain_out      <= drain_read;
      drain_out_odd  <= drain_read_odd;
    end
  end

  // BANK CONTROL
  // Functional enables stay low in test mode so that scan shifting never
  // writes the banks. The drain only runs while the step pipeline is idle.
  assign memory_enable = !test_mode;
  assign step_read     = advance && read_request && memory_enable;
  assign step_write    = advance && write_request && memory_enable;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_enable[bank]  = (step_read && (read_ray[0] == bank[0]))
                              || (drain_valid && memory_enable && (drain_ray[0] == bank[0]));
    assign write_enable[bank] = step_write && (write_ray[0] == bank[0]);
    assign bank_address[bank] = write_enable[bank] ? write_ray[10:1]
                              : (drain_valid ? drain_ray[10:1] : read_ray[10:1]);

    ray_state_bank u_bank (
      .clk       (clk),
      .men       (read_enable[bank] || write_enable[bank]),
      .wen       (write_enable[bank]),
      .ren       (read_enable[bank]),
      .addr      (bank_address[bank]),
      .din       (write_data),
      .dout      (bank_dout[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men && memory_enable),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // READ REGISTERS
  // Placed beside the macro pins with nothing in front of them, because the
  // macro output arrives 7.3 ns after the clock at the slow corner. They load
  // on a gated clock so that a stall holds them.
  assign read_clock_enable = advance || drain_read || bist_busy;

  cell_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register[0] <= bank_dout[0];
    read_register[1] <= bank_dout[1];
  end

  assign read_data_even = read_register[0];
  assign read_data_odd  = read_register[1];

  // DRAIN RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_resp_valid <= 1'b0;
      drain_resp_data  <= 40'd0;
    end else begin
      drain_resp_valid <= drain_out;
      if (drain_out) begin
        drain_resp_data <= drain_out_odd ? read_register[1][63:24] : read_register[0][63:24];
      end
    end
  end

  // BANK CONFLICT CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable[0] && write_enable[0]))
        else $error("ray bank 0 read and written in one cycle");
      assert (!(read_enable[1] && write_enable[1]))
        else $error("ray bank 1 read and written in one cycle");
    end
  end

endmodule
