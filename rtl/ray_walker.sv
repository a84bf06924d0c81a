// Walks the strip column by column and feeds one ray a slot into the step pipeline.
module ray_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        plane_init,       // load the first ray of a plane
  input  logic        advance,
  input  logic        slot_parity,      // parity of the slot filled at this advance
  input  logic [11:0] start_line,
  input  logic [11:0] start_sample,
  input  logic [11:0] col_line,
  input  logic [11:0] col_sample,
  input  logic [11:0] row_line,
  input  logic [11:0] row_sample,
  output logic        ray_valid,
  output logic [10:0] ray_index,
  output logic [11:0] ray_line,
  output logic [11:0] ray_sample
);

  logic        pending;                 // rays of the plane still to enter
  logic [10:0] next_ray;
  logic [11:0] next_line;
  logic [11:0] next_sample;
  logic [11:0] column_line;             // row 0 of the current column
  logic [11:0] column_sample;
  logic        enter;
  logic        column_end;

  assign enter      = advance && pending && (slot_parity == next_ray[0]);
  assign column_end = (next_ray[5:0] == 6'd63);

  // NEXT RAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      next_ray <= 11'd0;
    end else if (plane_init) begin
      pending  <= 1'b1;
      next_ray <= 11'd0;
    end else if (enter) begin
      next_ray <= next_ray + 11'd1;
      if (next_ray == 11'd2047) begin
        pending <= 1'b0;
      end
    end
  end

  // START POSITIONS
  always_ff @(posedge clk) begin
    if (plane_init) begin
      next_line     <= start_line;
      next_sample   <= start_sample;
      column_line   <= start_line;
      column_sample <= start_sample;
    end else if (enter) begin
      if (column_end) begin
        next_line     <= column_line + col_line;
        next_sample   <= column_sample + col_sample;
        column_line   <= column_line + col_line;
        column_sample <= column_sample + col_sample;
      end else begin
        next_line     <= next_line + row_line;
        next_sample   <= next_sample + row_sample;
      end
    end
  end

  // FIRST STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
    end else if (advance) begin
      ray_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      ray_index  <= next_ray;
      ray_line   <= next_line;
      ray_sample <= next_sample;
    end
  end

endmodule
