// Plane stream input with its framing and the write queue toward the slab.
module plane_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // stream port
  input  logic [63:0]     plane_data,
  input  logic            plane_valid,
  input  logic            plane_first,
  input  logic            plane_last,
  output logic            plane_ready,

  // control
  input  logic [6:0]      volume_planes,
  input  logic            hold_ready,
  input  logic [1:0][1:0] half_state,

  // write queue head
  output logic            write_valid,
  output logic [63:0]     write_data,
  output logic            write_half,
  output logic [9:0]      write_word,
  output logic            write_last,
  input  logic            write_pop,

  // plane attributes by half
  output logic [1:0]      half_plane_valid,
  output logic [1:0]      half_plane_first,
  output logic [1:0]      half_plane_last,

  // events and status
  output logic            volume_begin,
  output logic            volume_end,
  output logic            volume_abandon,
  output logic            framing_error,
  output logic            drop_plane,
  output logic            drop_half,
  output logic            receiving,
  output logic            stream_idle
);

  localparam logic [1:0] FRAME_DISCARD      = 2'd0;
  localparam logic [1:0] FRAME_EXPECT_FIRST = 2'd1;
  localparam logic [1:0] FRAME_IN_VOLUME    = 2'd2;

  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;

  localparam logic [9:0] LAST_WORD = 10'd1023;

  logic             port_valid;
  logic [63:0]      port_data;
  logic             port_first;
  logic             port_last;
  logic [1:0]       startup;

  logic [1:0]       frame_state;
  logic [9:0]       word_count;
  logic [6:0]       plane_count;
  logic [6:0]       last_plane;
  logic             fill_half;

  logic [9:0]       word_index;
  logic [6:0]       plane_index;
  logic [6:0]       final_plane;
  logic [6:0]       planes_limit;
  logic             in_frame;
  logic             framing_ok;
  logic             accept;
  logic             error;
  logic             abandon;
  logic             begin_now;
  logic             plane_complete;
  logic             volume_complete;

  logic [15:0][75:0] queue_entry;
  logic [15:0]       entry_load;
  logic [15:0]       entry_clock;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        queue_count;
  logic [75:0]       queue_head;

  logic [5:0]        words_in_flight;
  logic              room;
  logic              half_open;
  logic              plane_end_near;
  logic              next_half_free;
  logic              end_near;
  logic              ready_next;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= plane_valid && plane_ready;
      if (plane_valid && plane_ready) begin
        port_data  <= plane_data;
        port_first <= plane_first;
        port_last  <= plane_last;
      end
    end
  end

  // FRAMING
  // A word with plane_first always starts a new volume, even in the middle of one.
  assign planes_limit = (volume_planes == 7'd0) ? 7'd0 : (volume_planes - 7'd1);
  assign word_index   = port_first ? 10'd0 : word_count;
  assign plane_index  = port_first ? 7'd0 : plane_count;
  assign final_plane  = port_first ? planes_limit : last_plane;
  assign in_frame     = port_first || (frame_state == FRAME_IN_VOLUME);
  assign framing_ok   = (port_last == (word_index == LAST_WORD));

  assign accept          = port_valid && in_frame && framing_ok;
  assign begin_now       = accept && port_first;
  assign plane_complete  = accept && (word_index == LAST_WORD);
  assign volume_complete = plane_complete && (plane_index == final_plane);
  assign abandon         = port_valid && (frame_state == FRAME_IN_VOLUME) && (port_first || !framing_ok);
  assign error           = port_valid && (((frame_state == FRAME_EXPECT_FIRST) && !port_first) || (in_frame && !framing_ok) || (port_first && (frame_state == FRAME_IN_VOLUME)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_DISCARD;
      word_count  <= '0;
      plane_count <= '0;
      last_plane  <= '0;
      fill_half   <= 1'b0;
    end else if (accept) begin
      if (begin_now) begin
        last_plane <= planes_limit;
      end
      if (plane_complete) begin
        word_count <= '0;
        fill_half  <= !fill_half;
        if (volume_complete) begin
          frame_state <= FRAME_EXPECT_FIRST;
          plane_count <= '0;
        end else begin
          frame_state <= FRAME_IN_VOLUME;
          plane_count <= plane_index + 7'd1;
        end
      end else begin
        frame_state <= FRAME_IN_VOLUME;
        word_count  <= word_index + 10'd1;
        plane_count <= plane_index;
      end
    end else if (error) begin
      frame_state <= FRAME_DISCARD;
      word_count  <= '0;
      plane_count <= '0;
    end
  end

  // PLANE ATTRIBUTES
  // Abandoning a volume invalidates its planes still in the slab, so they are freed without a render.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_plane_valid <= '0;
      half_plane_first <= '0;
      half_plane_last  <= '0;
    end else if (abandon) begin
      half_plane_valid <= '0;
    end else if (plane_complete) begin
      half_plane_valid[fill_half] <= 1'b1;
      half_plane_first[fill_half] <= (plane_index == 7'd0);
      half_plane_last[fill_half]  <= volume_complete;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume_begin   <= 1'b0;
      volume_end     <= 1'b0;
      volume_abandon <= 1'b0;
      framing_error  <= 1'b0;
      drop_plane     <= 1'b0;
      drop_half      <= 1'b0;
    end else begin
      volume_begin   <= begin_now;
      volume_end     <= volume_complete;
      volume_abandon <= abandon;
      framing_error  <= error;
      drop_plane     <= abandon && (word_count != 10'd0);
      drop_half      <= fill_half;
    end
  end

  assign receiving   = (frame_state == FRAME_IN_VOLUME);
  assign stream_idle = (frame_state != FRAME_IN_VOLUME) && (queue_count == 5'd0) && !port_valid;

  // WRITE QUEUE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign entry_load[i] = accept && (write_pointer == 4'(i));

    cell_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [75:0] stored;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {plane_complete, fill_half, word_index, port_data};
      end
    end

    assign queue_entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (write_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count + {4'd0, accept} - {4'd0, write_pop};
    end
  end

  assign queue_head  = queue_entry[read_pointer];
  assign write_valid = (queue_count != 5'd0);
  assign write_last  = queue_head[75];
  assign write_half  = queue_head[74];
  assign write_word  = queue_head[73:64];
  assign write_data  = queue_head[63:0];

  // READY
  // plane_ready is a register, so it assumes that a word is taken on every edge where it was 1.
  // Near the last word of a plane it falls early when the next plane's half is not free, and near
  // the last word of a volume always, so that no word of the next plane or volume is taken early.
  assign words_in_flight = {1'b0, queue_count} + {5'd0, port_valid} + {5'd0, plane_ready};
  assign room            = (words_in_flight <= 6'd15);
  assign half_open       = (half_state[fill_half] == HALF_FREE) || (half_state[fill_half] == HALF_FILLING);
  assign plane_end_near  = (port_valid && (word_count == LAST_WORD)) || (plane_ready && ((word_count + {9'd0, port_valid}) >= LAST_WORD));
  assign next_half_free  = (half_state[!fill_half] == HALF_FREE);
  assign end_near        = (frame_state == FRAME_IN_VOLUME) && plane_end_near && ((plane_count == last_plane) || !next_half_free);
  assign ready_next      = startup[1] && room && half_open && !end_near && !hold_ready && !volume_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup     <= 2'b00;
      plane_ready <= 1'b0;
    end else begin
      startup     <= {startup[0], 1'b1};
      plane_ready <= ready_next;
    end
  end

endmodule
