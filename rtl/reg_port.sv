// Takes host accesses on reg_clk and hands each to the core by a four-phase handshake.
module reg_port (
  input  logic        reg_clock,
  input  logic        reg_rst_n_sync,
  input  logic        core_rst_n_sync,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  logic request_in;
  logic acknowledge_seen;
  logic core_running;
  logic start;
  logic answer;
  logic release_request;
  logic finish;

  // REQUEST PORT REGISTER
  always_ff @(posedge reg_clock or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // CORE SYNCHRONIZERS
  cell_sync u_acknowledge_sync (
    .clk(reg_clock),
    .rst_n(reg_rst_n_sync),
    .data_in(xfer_ack),
    .data_out(acknowledge_seen)
  );

  // The core reset is taken as data, so a core reset changes nothing here until it is seen on reg_clk.
  cell_sync u_core_reset_sync (
    .clk(reg_clock),
    .rst_n(reg_rst_n_sync),
    .data_in(core_rst_n_sync),
    .data_out(core_running)
  );

  // HANDSHAKE
  // The pair {xfer_req, reg_ack} is the state: idle, request, answered, released.
  assign start = request_in && core_running && !acknowledge_seen && !xfer_req && !reg_ack;
  assign answer = xfer_req && !reg_ack && acknowledge_seen;
  assign release_request = xfer_req && reg_ack && !request_in;
  assign finish = !xfer_req && reg_ack && !acknowledge_seen;

  always_ff @(posedge reg_clock or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      xfer_req <= 1'b0;
    end else if (start) begin
      xfer_req <= 1'b1;
    end else if (release_request) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clock or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // These have no reset, so a request cut short by a register-port reset can only carry the host's own values.
  always_ff @(posedge reg_clock) begin
    if (start) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clock) begin
    if (answer) begin
      reg_rdata <= xfer_rdata;
    end
  end

endmodule
