// Performs register-port accesses in the core domain and holds the view registers.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_req,
  input  logic        xfer_we,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic [11:0] view_origin_line,
  output logic [11:0] view_origin_sample,
  output logic [11:0] view_col_line,
  output logic [11:0] view_col_sample,
  output logic [11:0] view_row_line,
  output logic [11:0] view_row_sample,
  output logic [11:0] view_adv_line,
  output logic [11:0] view_adv_sample,
  output logic [7:0]  ramp_low,
  output logic [7:0]  ramp_slope,
  output logic [23:0] tint,
  output logic [9:0]  stop_level,
  output logic [6:0]  volume_planes,
  input  logic        framing_error,
  input  logic        volume_active,
  input  logic        draining,
  input  logic        mbist_running,
  input  logic        image_last_beat
);

  // REGISTER MAP
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] VOLUME_PLANES_ADDRESS = 8'h02;
  localparam logic [7:0] ORIGIN_LINE_ADDRESS = 8'h10;
  localparam logic [7:0] ORIGIN_SAMPLE_ADDRESS = 8'h11;
  localparam logic [7:0] COL_LINE_ADDRESS = 8'h12;
  localparam logic [7:0] COL_SAMPLE_ADDRESS = 8'h13;
  localparam logic [7:0] ROW_LINE_ADDRESS = 8'h14;
  localparam logic [7:0] ROW_SAMPLE_ADDRESS = 8'h15;
  localparam logic [7:0] ADV_LINE_ADDRESS = 8'h16;
  localparam logic [7:0] ADV_SAMPLE_ADDRESS = 8'h17;
  localparam logic [7:0] VIEW_COMMIT_ADDRESS = 8'h18;
  localparam logic [7:0] RAMP_ADDRESS = 8'h19;
  localparam logic [7:0] TINT_ADDRESS = 8'h1A;
  localparam logic [7:0] STOP_LEVEL_ADDRESS = 8'h1B;

  localparam logic [31:0] ID_VALUE = 32'h4C56_5201;

  // RESET VALUES
  localparam logic [6:0]  VOLUME_PLANES_RESET = 7'd64;
  localparam logic [11:0] COL_LINE_RESET = 12'h008;
  localparam logic [11:0] ROW_SAMPLE_RESET = 12'h010;
  localparam logic [7:0]  RAMP_LOW_RESET = 8'h00;
  localparam logic [7:0]  RAMP_SLOPE_RESET = 8'h04;
  localparam logic [23:0] TINT_RESET = 24'hFF_FFFF;
  localparam logic [9:0]  STOP_LEVEL_RESET = 10'd1020;

  logic        request_seen;
  logic        access;
  logic        write;
  logic        commit;
  logic [31:0] read_data;
  logic        framing_error_seen;
  logic        image_done;

  logic [11:0] pending_origin_line;
  logic [11:0] pending_origin_sample;
  logic [11:0] pending_col_line;
  logic [11:0] pending_col_sample;
  logic [11:0] pending_row_line;
  logic [11:0] pending_row_sample;
  logic [11:0] pending_adv_line;
  logic [11:0] pending_adv_sample;
  logic [7:0]  pending_ramp_low;
  logic [7:0]  pending_ramp_slope;
  logic [23:0] pending_tint;
  logic [9:0]  pending_stop_level;

  // HANDSHAKE
  cell_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(xfer_req),
    .data_out(request_seen)
  );

  // An access is made once for each rising request, and again if a core reset came before the port saw the acknowledge.
  assign access = request_seen && !xfer_ack;
  assign write = access && xfer_we;
  assign commit = write && (xfer_addr == VIEW_COMMIT_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (!request_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  // READ
  always_comb begin
    case (xfer_addr)
      ID_ADDRESS:            read_data = ID_VALUE;
      STATUS_ADDRESS:        read_data = {27'd0, image_done, mbist_running, draining, volume_active, framing_error_seen};
      VOLUME_PLANES_ADDRESS: read_data = {25'd0, volume_planes};
      ORIGIN_LINE_ADDRESS:   read_data = {{20{pending_origin_line[11]}}, pending_origin_line};
      ORIGIN_SAMPLE_ADDRESS: read_data = {{20{pending_origin_sample[11]}}, pending_origin_sample};
      COL_LINE_ADDRESS:      read_data = {{20{pending_col_line[11]}}, pending_col_line};
      COL_SAMPLE_ADDRESS:    read_data = {{20{pending_col_sample[11]}}, pending_col_sample};
      ROW_LINE_ADDRESS:      read_data = {{20{pending_row_line[11]}}, pending_row_line};
      ROW_SAMPLE_ADDRESS:    read_data = {{20{pending_row_sample[11]}}, pending_row_sample};
      ADV_LINE_ADDRESS:      read_data = {{20{pending_adv_line[11]}}, pending_adv_line};
      ADV_SAMPLE_ADDRESS:    read_data = {{20{pending_adv_sample[11]}}, pending_adv_sample};
      RAMP_ADDRESS:          read_data = {16'd0, pending_ramp_slope, pending_ramp_low};
      TINT_ADDRESS:          read_data = {8'd0, pending_tint};
      STOP_LEVEL_ADDRESS:    read_data = {22'd0, pending_stop_level};
      default:               read_data = 32'd0;
    endcase
  end

  // Read data has no reset and is held from the access until the next one.
  always_ff @(posedge clk) begin
    if (access) begin
      xfer_rdata <= read_data;
    end
  end

  // STATUS
  // A new framing error wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_seen <= 1'b0;
    end else if (framing_error) begin
      framing_error_seen <= 1'b1;
    end else if (write && (xfer_addr == STATUS_ADDRESS) && xfer_wdata[0]) begin
      framing_error_seen <= 1'b0;
    end
  end

  // An image's last accepted beat wins over a clear in the same cycle, so that no completion is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_done <= 1'b0;
    end else if (image_last_beat) begin
      image_done <= 1'b1;
    end else if (write && (xfer_addr == STATUS_ADDRESS) && xfer_wdata[4]) begin
      image_done <= 1'b0;
    end
  end

  // VOLUME PLANES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume_planes <= VOLUME_PLANES_RESET;
    end else if (write && (xfer_addr == VOLUME_PLANES_ADDRESS)) begin
      volume_planes <= xfer_wdata[6:0];
    end
  end

  // PENDING VIEW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_origin_line <= 12'd0;
      pending_origin_sample <= 12'd0;
      pending_col_line <= COL_LINE_RESET;
      pending_col_sample <= 12'd0;
      pending_row_line <= 12'd0;
      pending_row_sample <= ROW_SAMPLE_RESET;
      pending_adv_line <= 12'd0;
      pending_adv_sample <= 12'd0;
      pending_ramp_low <= RAMP_LOW_RESET;
      pending_ramp_slope <= RAMP_SLOPE_RESET;
      pending_tint <= TINT_RESET;
      pending_stop_level <= STOP_LEVEL_RESET;
    end else if (write) begin
      case (xfer_addr)
        ORIGIN_LINE_ADDRESS:   pending_origin_line <= xfer_wdata[11:0];
        ORIGIN_SAMPLE_ADDRESS: pending_origin_sample <= xfer_wdata[11:0];
        COL_LINE_ADDRESS:      pending_col_line <= xfer_wdata[11:0];
        COL_SAMPLE_ADDRESS:    pending_col_sample <= xfer_wdata[11:0];
        ROW_LINE_ADDRESS:      pending_row_line <= xfer_wdata[11:0];
        ROW_SAMPLE_ADDRESS:    pending_row_sample <= xfer_wdata[11:0];
        ADV_LINE_ADDRESS:      pending_adv_line <= xfer_wdata[11:0];
        ADV_SAMPLE_ADDRESS:    pending_adv_sample <= xfer_wdata[11:0];
        RAMP_ADDRESS: begin
          pending_ramp_low <= xfer_wdata[7:0];
          pending_ramp_slope <= xfer_wdata[15:8];
        end
        TINT_ADDRESS:          pending_tint <= xfer_wdata[23:0];
        STOP_LEVEL_ADDRESS:    pending_stop_level <= xfer_wdata[9:0];
        default: begin
        end
      endcase
    end
  end

  // COMMITTED VIEW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_origin_line <= 12'd0;
      view_origin_sample <= 12'd0;
      view_col_line <= COL_LINE_RESET;
      view_col_sample <= 12'd0;
      view_row_line <= 12'd0;
      view_row_sample <= ROW_SAMPLE_RESET;
      view_adv_line <= 12'd0;
      view_adv_sample <= 12'd0;
      ramp_low <= RAMP_LOW_RESET;
      ramp_slope <= RAMP_SLOPE_RESET;
      tint <= TINT_RESET;
      stop_level <= STOP_LEVEL_RESET;
    end else if (commit) begin
      view_origin_line <= pending_origin_line;
      view_origin_sample <= pending_origin_sample;
      view_col_line <= pending_col_line;
      view_col_sample <= pending_col_sample;
      view_row_line <= pending_row_line;
      view_row_sample <= pending_row_sample;
      view_adv_line <= pending_adv_line;
      view_adv_sample <= pending_adv_sample;
      ramp_low <= pending_ramp_low;
      ramp_slope <= pending_ramp_slope;
      tint <= pending_tint;
      stop_level <= pending_stop_level;
    end
  end

endmodule
