// Pixel drain that reads every ray in raster order and sends the image on AXI4-Stream.
module pixel_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             drain_start,
  output logic             reads_done,
  output logic             image_sent,
  output logic             image_last_beat,

  // partition drain ports
  output logic [3:0]       drain_req_valid,
  output logic [3:0][10:0] drain_req_ray,
  input  logic [3:0]       drain_resp_valid,
  input  logic [3:0][39:0] drain_resp_data,

  // pixel stream
  output logic [31:0]      pix_tdata,
  output logic             pix_tvalid,
  output logic             pix_tlast,
  output logic             pix_tuser,
  input  logic             pix_tready
);

  localparam int          FIFO_DEPTH = 8;
  localparam logic [12:0] LAST_PIXEL = 13'd8191;

  logic             issuing;
  logic [12:0]      issue_count;
  logic [3:0]       credits;
  logic             issue;
  logic [6:0]       column;
  logic [5:0]       row;
  logic             issue_clock;

  logic [3:0]       response_valid;
  logic [3:0][39:0] response_data;
  logic             push;
  logic [39:0]      response_selected;
  logic [31:0]      pixel;
  logic [12:0]      push_count;
  logic             push_clock;

  logic [FIFO_DEPTH-1:0][34:0] fifo_entry;
  logic [FIFO_DEPTH-1:0]       fifo_load;
  logic [FIFO_DEPTH-1:0]       fifo_clock;
  logic [2:0]                  fifo_write;
  logic [2:0]                  fifo_read;
  logic [3:0]                  fifo_count;
  logic [34:0]                 fifo_head;
  logic                        advance;
  logic                        pop;
  logic                        output_final;

  // READ ISSUE
  // A read is issued only against a free FIFO entry, so back-pressure never drops a pixel in flight.
  assign issue  = issuing && (credits != 4'd0);
  assign column = issue_count[6:0];
  assign row    = issue_count[12:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing         <= 1'b0;
      drain_req_valid <= '0;
      drain_req_ray   <= '0;
    end else begin
      if (drain_start) begin
        issuing <= 1'b1;
      end else if (issue && (issue_count == LAST_PIXEL)) begin
        issuing <= 1'b0;
      end
      for (int p = 0; p < 4; p++) begin
        drain_req_valid[p] <= issue && (column[6:5] == 2'(p));
        if (issue && (column[6:5] == 2'(p))) begin
          drain_req_ray[p] <= {column[4:0], row};
        end
      end
    end
  end

  cell_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (drain_start || issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (drain_start) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(FIFO_DEPTH);
    end else begin
      credits <= credits + {3'd0, pop} - {3'd0, issue};
    end
  end

  // RESPONSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      response_data  <= '0;
    end else begin
      response_valid <= drain_resp_valid;
      for (int p = 0; p < 4; p++) begin
        if (drain_resp_valid[p]) begin
          response_data[p] <= drain_resp_data[p];
        end
      end
    end
  end

  always_comb begin
    response_selected = 40'd0;
    for (int p = 0; p < 4; p++) begin
      if (response_valid[p]) begin
        response_selected = response_selected | response_data[p];
      end
    end
  end

  assign push  = (response_valid != 4'd0);
  assign pixel = {response_selected[9:2], response_selected[39:32], response_selected[29:22], response_selected[19:12]};

  cell_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (drain_start || push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
    end else if (drain_start) begin
      push_count <= '0;
    end else begin
      push_count <= push_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= push && (push_count == LAST_PIXEL);
    end
  end

  // OUTPUT FIFO
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    assign fifo_load[i] = push && (fifo_write == 3'(i));

    cell_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock[i])
    );

    logic [34:0] stored;

    always_ff @(posedge fifo_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {(push_count == LAST_PIXEL), (push_count == 13'd0), (push_count[6:0] == 7'd127), pixel};
      end
    end

    assign fifo_entry[i] = stored;
  end

  assign fifo_head = fifo_entry[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // PIXEL STREAM
  // pix_tready is the only input that reaches a register enable without a port register,
  // because the source must move to the next beat on the edge of the transfer.
  assign advance = !pix_tvalid || pix_tready;
  // The image's last beat is accepted in this cycle.
  assign image_last_beat = pix_tvalid && pix_tready && output_final;
  assign pop     = advance && (fifo_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid   <= 1'b0;
      pix_tdata    <= '0;
      pix_tlast    <= 1'b0;
      pix_tuser    <= 1'b0;
      output_final <= 1'b0;
      image_sent   <= 1'b0;
    end else begin
      image_sent <= image_last_beat;
      if (advance) begin
        pix_tvalid <= (fifo_count != 4'd0);
      end
      if (pop) begin
        output_final <= fifo_head[34];
        pix_tuser    <= fifo_head[33];
        pix_tlast    <= fifo_head[32];
        pix_tdata    <= fifo_head[31:0];
      end
    end
  end

endmodule
