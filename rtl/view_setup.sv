// Active view of a volume and the four partitions' configuration registers.
module view_setup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             volume_begin,
  input  logic             cfg_load,

  // committed set
  input  logic [11:0]      view_origin_line,
  input  logic [11:0]      view_origin_sample,
  input  logic [11:0]      view_col_line,
  input  logic [11:0]      view_col_sample,
  input  logic [11:0]      view_row_line,
  input  logic [11:0]      view_row_sample,
  input  logic [11:0]      view_adv_line,
  input  logic [11:0]      view_adv_sample,
  input  logic [7:0]       ramp_low,
  input  logic [7:0]       ramp_slope,
  input  logic [23:0]      tint,
  input  logic [9:0]       stop_level,

  // partition configuration, one copy per partition
  output logic [3:0][11:0] cfg_start_line,
  output logic [3:0][11:0] cfg_start_sample,
  output logic [3:0][11:0] cfg_col_line,
  output logic [3:0][11:0] cfg_col_sample,
  output logic [3:0][11:0] cfg_row_line,
  output logic [3:0][11:0] cfg_row_sample,
  output logic [3:0][11:0] cfg_adv_line,
  output logic [3:0][11:0] cfg_adv_sample,
  output logic [3:0][7:0]  cfg_ramp_low,
  output logic [3:0][7:0]  cfg_ramp_slope,
  output logic [3:0][23:0] cfg_tint,
  output logic [3:0][9:0]  cfg_stop_level
);

  logic             active_clock;
  logic             cfg_clock;

  logic [11:0]      active_origin_line;
  logic [11:0]      active_origin_sample;
  logic [11:0]      active_col_line;
  logic [11:0]      active_col_sample;
  logic [11:0]      active_row_line;
  logic [11:0]      active_row_sample;
  logic [11:0]      active_adv_line;
  logic [11:0]      active_adv_sample;
  logic [7:0]       active_ramp_low;
  logic [7:0]       active_ramp_slope;
  logic [23:0]      active_tint;
  logic [9:0]       active_stop_level;

  logic [3:0][6:0]  strip_line;
  logic [3:0][6:0]  strip_sample;
  logic [3:0][11:0] start_line;
  logic [3:0][11:0] start_sample;

  // ACTIVE SET
  cell_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (volume_begin || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_origin_line   <= '0;
      active_origin_sample <= '0;
      active_col_line      <= '0;
      active_col_sample    <= '0;
      active_row_line      <= '0;
      active_row_sample    <= '0;
      active_adv_line      <= '0;
      active_adv_sample    <= '0;
      active_ramp_low      <= '0;
      active_ramp_slope    <= '0;
      active_tint          <= '0;
      active_stop_level    <= '0;
    end else begin
      active_origin_line   <= view_origin_line;
      active_origin_sample <= view_origin_sample;
      active_col_line      <= view_col_line;
      active_col_sample    <= view_col_sample;
      active_row_line      <= view_row_line;
      active_row_sample    <= view_row_sample;
      active_adv_line      <= view_adv_line;
      active_adv_sample    <= view_adv_sample;
      active_ramp_low      <= ramp_low;
      active_ramp_slope    <= ramp_slope;
      active_tint          <= tint;
      active_stop_level    <= stop_level;
    end
  end

  // STRIP STARTS
  // Partition p starts 32*p columns along, so only the low seven bits of p*col survive the shift.
  assign strip_line[0]   = 7'd0;
  assign strip_line[1]   = active_col_line[6:0];
  assign strip_line[2]   = {active_col_line[5:0], 1'b0};
  assign strip_line[3]   = active_col_line[6:0] + {active_col_line[5:0], 1'b0};
  assign strip_sample[0] = 7'd0;
  assign strip_sample[1] = active_col_sample[6:0];
  assign strip_sample[2] = {active_col_sample[5:0], 1'b0};
  assign strip_sample[3] = active_col_sample[6:0] + {active_col_sample[5:0], 1'b0};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start_line[p]   = active_origin_line + {strip_line[p], 5'd0};
      start_sample[p] = active_origin_sample + {strip_sample[p], 5'd0};
    end
  end

  // PARTITION CONFIGURATION
  cell_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_start_line   <= '0;
      cfg_start_sample <= '0;
      cfg_col_line     <= '0;
      cfg_col_sample   <= '0;
      cfg_row_line     <= '0;
      cfg_row_sample   <= '0;
      cfg_adv_line     <= '0;
      cfg_adv_sample   <= '0;
      cfg_ramp_low     <= '0;
      cfg_ramp_slope   <= '0;
      cfg_tint         <= '0;
      cfg_stop_level   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_start_line[p]   <= start_line[p];
        cfg_start_sample[p] <= start_sample[p];
        cfg_col_line[p]     <= active_col_line;
        cfg_col_sample[p]   <= active_col_sample;
        cfg_row_line[p]     <= active_row_line;
        cfg_row_sample[p]   <= active_row_sample;
        cfg_adv_line[p]     <= active_adv_line;
        cfg_adv_sample[p]   <= active_adv_sample;
        cfg_ramp_low[p]     <= active_ramp_low;
        cfg_ramp_slope[p]   <= active_ramp_slope;
        cfg_tint[p]         <= active_tint;
        cfg_stop_level[p]   <= active_stop_level;
      end
    end
  end

endmodule
