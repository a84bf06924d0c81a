// Ping-pong slab of eight SRAM banks with request queues, bank arbiters and read registers.
module slab (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // partition requests, indexed [partition][parity]
  input  logic [3:0][1:0]      request_valid,
  input  logic [3:0][1:0][8:0] request_address,
  output logic [3:0][1:0]      request_credit,

  // bank read registers
  output logic [7:0]           read_valid,
  output logic [7:0][1:0]      read_partition,
  output logic [7:0][63:0]     read_data,

  // write queue head
  input  logic                 write_valid,
  input  logic [63:0]          write_data,
  input  logic                 write_half,
  input  logic [9:0]           write_word,
  input  logic                 write_last,
  output logic                 write_pop,

  // halves
  input  logic                 read_half,
  input  logic                 start_read,
  input  logic                 free_half,
  input  logic                 drop_plane,
  input  logic                 drop_half,
  output logic [1:0][1:0]      half_state,

  // memory test
  input  logic                 bist_start,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic                 bist_fail
);

  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FULL    = 2'd2;
  localparam logic [1:0] HALF_READING = 2'd3;

  logic [3:0][1:0][3:0][8:0] queue_entry;
  logic [3:0][1:0][2:0]      queue_count;
  logic [3:0][1:0][3:0][8:0] queue_entry_next;
  logic [3:0][1:0][2:0]      queue_count_next;
  logic [3:0][1:0]           queue_pop;

  logic [7:0][3:0]           bank_request;
  logic [7:0][3:0]           bank_grant;
  logic [7:0][1:0]           grant_index;
  logic [7:0][1:0]           last_grant;
  logic [7:0]                read_grant;
  logic [7:0]                write_grant;

  logic [2:0]                write_bank;
  logic [7:0]                write_address;
  logic                      write_open;

  logic [7:0]                bank_men;
  logic [7:0][7:0]           bank_address;
  logic [7:0][63:0]          bank_dout;
  logic [7:0]                tag_valid;
  logic [7:0][1:0]           tag_partition;
  logic [7:0]                capture;
  logic [7:0]                read_clock;

  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic [63:0]               bist_din;
  logic                      bist_read;

  // REQUEST QUEUES
  // Entry 0 is the head, so the arbiters see a register with no pointer mux.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic [2:0] push_index;
        push_index = queue_count[p][k] - {2'b00, queue_pop[p][k]};
        for (int i = 0; i < 3; i++) begin
          queue_entry_next[p][k][i] = queue_pop[p][k] ? queue_entry[p][k][i + 1] : queue_entry[p][k][i];
        end
        queue_entry_next[p][k][3] = queue_pop[p][k] ? 9'd0 : queue_entry[p][k][3];
        for (int i = 0; i < 4; i++) begin
          if (request_valid[p][k] && (push_index == 3'(i))) begin
            queue_entry_next[p][k][i] = request_address[p][k];
          end
        end
        queue_count_next[p][k] = queue_count[p][k] + {2'b00, request_valid[p][k]} - {2'b00, queue_pop[p][k]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry    <= '0;
      queue_count    <= '0;
      request_credit <= '0;
    end else begin
      queue_entry    <= queue_entry_next;
      queue_count    <= queue_count_next;
      request_credit <= queue_pop;
    end
  end

  // BANK ARBITERS
  // Partition reads win over the write queue, and reads rotate from the partition after the last one granted.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = (queue_count[p][b % 2] != 3'd0) && (queue_entry[p][b % 2][0][8:7] == 2'(b / 2));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] candidate;
      bank_grant[b]  = 4'd0;
      grant_index[b] = 2'd0;
      read_grant[b]  = 1'b0;
      for (int offset = 1; offset <= 4; offset++) begin
        candidate = last_grant[b] + 2'(offset);
        if (!read_grant[b] && bank_request[b][candidate]) begin
          bank_grant[b][candidate] = 1'b1;
          grant_index[b]           = candidate;
          read_grant[b]            = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        queue_pop[p][k] = bank_grant[k][p] || bank_grant[k + 2][p] || bank_grant[k + 4][p] || bank_grant[k + 6][p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (read_grant[b]) begin
          last_grant[b] <= grant_index[b];
        end
      end
    end
  end

  // WRITE QUEUE HEAD
  assign write_bank    = {write_word[9:8], write_word[4]};
  assign write_address = {write_half, write_word[7:5], write_word[3:0]};
  assign write_open    = write_valid && !bist_busy && ((half_state[write_half] == HALF_FREE) || (half_state[write_half] == HALF_FILLING));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_grant[b] = write_open && (write_bank == 3'(b)) && !read_grant[b];
    end
  end

  assign write_pop = |write_grant;

  // SRAM ADDRESS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_men[b] = read_grant[b] || write_grant[b];
      if (read_grant[b]) begin
        bank_address[b] = {read_half, queue_entry[grant_index[b]][b % 2][0][6:0]};
      end else begin
        bank_address[b] = write_address;
      end
    end
  end

  // BANKS AND READ REGISTERS
  // The bank output goes straight into its read register, which loads only after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= '0;
      tag_partition  <= '0;
      read_valid     <= '0;
      read_partition <= '0;
      bist_read      <= 1'b0;
    end else begin
      tag_valid      <= read_grant;
      tag_partition  <= grant_index;
      read_valid     <= tag_valid;
      read_partition <= tag_partition;
      bist_read      <= bist_en && bist_men && bist_ren;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    slab_bank u_bank (
      .clk       (clk),
      .men       (bank_men[b]),
      .wen       (write_grant[b]),
      .ren       (read_grant[b]),
      .addr      (bank_address[b]),
      .din       (write_data),
      .dout      (bank_dout[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    assign capture[b] = tag_valid[b] || bist_read;

    cell_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture[b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clock[b])
    );

    logic [63:0] read_register;

    always_ff @(posedge read_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        read_register <= '0;
      end else begin
        read_register <= bank_dout[b];
      end
    end

    assign read_data[b] = read_register;
  end

  // HALF STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state <= {HALF_FREE, HALF_FREE};
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (start_read && (read_half == 1'(h))) begin
          half_state[h] <= HALF_READING;
        end else if (free_half && (read_half == 1'(h))) begin
          half_state[h] <= HALF_FREE;
        end else if (write_pop && (write_half == 1'(h)) && write_last) begin
          half_state[h] <= HALF_FULL;
        end else if (write_pop && (write_half == 1'(h)) && (half_state[h] == HALF_FREE)) begin
          half_state[h] <= HALF_FILLING;
        end else if (drop_plane && (drop_half == 1'(h)) && (half_state[h] == HALF_FILLING)) begin
          half_state[h] <= HALF_FREE;
        end
      end
    end
  end

  // MEMORY TEST
  mbist_controller #(
    .ADDR_WIDTH (8),
    .BANKS      (8)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (read_data)
  );

endmodule
