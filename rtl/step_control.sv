// Plane sequencing, stall and slot-parity control of the step pipeline.
module step_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        plane_start,      // port register of ctl_plane_start
  input  logic        first_plane,      // port register of ctl_first_plane
  input  logic        decide_stall,
  input  logic        consume_stall,
  input  logic        write_request,    // last stage holds a step
  output logic        config_enable,    // loads the volume configuration
  output logic        plane_init,
  output logic        first_plane_active,
  output logic        advance,
  output logic        slot_parity,
  output logic [10:0] write_ray,
  output logic        plane_done
);

  logic init_pending;
  logic running;
  logic last_write;

  // PLANE START
  // The configuration registers load on the cycle after the start and again
  // with the derived offsets, so the walker starts one cycle later still.
  assign config_enable = (plane_start && first_plane) || (init_pending && first_plane_active);
  assign plane_init    = init_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending       <= 1'b0;
      first_plane_active <= 1'b0;
    end else begin
      init_pending <= plane_start;
      if (plane_start) begin
        first_plane_active <= first_plane;
      end
    end
  end

  // ADVANCE
  assign advance    = running && !decide_stall && !consume_stall;
  assign last_write = advance && write_request && (write_ray == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      slot_parity <= 1'b0;
      write_ray   <= 11'd0;
      plane_done  <= 1'b0;
    end else begin
      plane_done <= last_write;
      if (init_pending) begin
        running   <= 1'b1;
        write_ray <= 11'd0;
      end else if (last_write) begin
        running <= 1'b0;
      end
      if (advance) begin
        slot_parity <= !slot_parity;
        if (write_request) begin
          write_ray <= write_ray + 11'd1;
        end
      end
    end
  end

endmodule
