// Selects each domain's clock and synchronizes the release of its reset.
module clock_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic tap_tck,
  input  logic test_mode,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic tap_trst_n,
  output logic core_clock,
  output logic reg_clock,
  output logic core_rst_n_sync,
  output logic reg_rst_n_sync,
  output logic tap_rst_n_sync
);

  logic core_reset_release;
  logic reg_reset_release;
  logic tap_reset_release;

  // CLOCK ROOTS
  cell_clock_mux u_core_clock_mux (
    .clk0(clk),
    .clk1(tap_tck),
    .select(test_mode),
    .clk_out(core_clock)
  );

  cell_clock_mux u_reg_clock_mux (
    .clk0(reg_clk),
    .clk1(tap_tck),
    .select(test_mode),
    .clk_out(reg_clock)
  );

  // RESET SYNCHRONIZERS
  cell_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(core_reset_release)
  );

  cell_sync u_reg_reset_sync (
    .clk(reg_clock),
    .rst_n(reg_rst_n),
    .data_in(1'b1),
    .data_out(reg_reset_release)
  );

  cell_sync u_tap_reset_sync (
    .clk(tap_tck),
    .rst_n(tap_trst_n),
    .data_in(1'b1),
    .data_out(tap_reset_release)
  );

  // TEST MODE BYPASS
  assign core_rst_n_sync = test_mode ? rst_n : core_reset_release;
  assign reg_rst_n_sync  = test_mode ? reg_rst_n : reg_reset_release;
  assign tap_rst_n_sync  = test_mode ? tap_trst_n : tap_reset_release;

endmodule
