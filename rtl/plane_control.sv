// Plane sequencing, drain start and the memory-test request of the top level.
module plane_control (
  input  logic            clk,
  input  logic            rst_n,

  // halves
  input  logic [1:0][1:0] half_state,
  input  logic [1:0]      half_plane_valid,
  input  logic [1:0]      half_plane_first,
  input  logic [1:0]      half_plane_last,
  output logic            read_half,
  output logic            start_read,
  output logic            free_half,

  // plane input
  input  logic            volume_begin,
  input  logic            volume_end,
  input  logic            volume_abandon,
  input  logic            receiving,
  input  logic            stream_idle,
  output logic            hold_ready,

  // partitions
  output logic            cfg_load,
  output logic            ctl_plane_start,
  output logic            ctl_first_plane,
  input  logic [3:0]      ctl_plane_done,

  // drain
  output logic            drain_start,
  input  logic            drain_reads_done,
  input  logic            drain_image_sent,

  // status
  output logic            volume_active,
  output logic            draining,
  output logic            mbist_running,

  // memory test
  input  logic            mbist_request,
  output logic [4:0]      mbist_word,
  output logic            mbist_word_toggle,
  input  logic            mbist_word_taken,
  output logic            bist_start,
  input  logic            slab_bist_busy,
  input  logic            slab_bist_done,
  input  logic            slab_bist_fail,
  input  logic [3:0]      partition_bist_done,
  input  logic [3:0]      partition_bist_fail
);

  localparam logic [1:0] HALF_FULL    = 2'd2;
  localparam logic [1:0] HALF_READING = 2'd3;

  localparam logic [1:0] SEQUENCE_IDLE   = 2'd0;
  localparam logic [1:0] SEQUENCE_SETTLE = 2'd1;
  localparam logic [1:0] SEQUENCE_BUSY   = 2'd2;

  localparam logic [1:0] TEST_IDLE  = 2'd0;
  localparam logic [1:0] TEST_CHECK = 2'd1;
  localparam logic [1:0] TEST_RUN   = 2'd2;

  logic [1:0] sequence_state;
  logic       settle_count;
  logic       cfg_ready;
  logic       plane_is_last;
  logic [3:0] done_seen;
  logic [3:0] plane_done;
  logic       drain_wanted;
  logic       drain_reading;
  logic       end_hold;

  logic       head_full;
  logic       head_valid;
  logic       head_first;
  logic       head_last;
  logic       test_block;
  logic       free_skip;
  logic       want_load;
  logic       start_now;
  logic       all_done;

  logic [1:0] test_phase;
  logic [1:0] test_wait;
  logic [3:0] test_guard;
  logic       test_busy;
  logic       test_done;
  logic       test_fail;
  logic       test_refused;
  logic       bist_hold;
  logic [3:0] bist_done_seen;
  logic [3:0] bist_fail_seen;
  logic       new_request;
  logic       system_idle;
  logic       mbist_ack;
  logic [4:0] status_now;
  logic       word_returned;

  // PARTITION PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_done     <= '0;
      bist_done_seen <= '0;
      bist_fail_seen <= '0;
    end else begin
      plane_done     <= ctl_plane_done;
      bist_done_seen <= partition_bist_done;
      bist_fail_seen <= partition_bist_fail;
    end
  end

  // PLANE SEQUENCE
  // A plane of an abandoned volume is freed without a render. Plane 0 of a volume first loads the
  // partitions' configuration and waits two cycles, so cfg_* are settled before the start.
  assign head_full  = (half_state[read_half] == HALF_FULL);
  assign head_valid = half_plane_valid[read_half];
  assign head_first = half_plane_first[read_half];
  assign head_last  = half_plane_last[read_half];
  assign test_block = (test_phase != TEST_IDLE);

  assign free_skip  = (sequence_state == SEQUENCE_IDLE) && head_full && !head_valid;
  assign want_load  = (sequence_state == SEQUENCE_IDLE) && head_full && head_valid && head_first && !cfg_ready && !drain_reading && !test_block;
  assign start_now  = (sequence_state == SEQUENCE_IDLE) && head_full && head_valid && (!head_first || cfg_ready) && !drain_reading && !test_block;
  assign all_done   = (sequence_state == SEQUENCE_BUSY) && ((done_seen | plane_done) == 4'hF);

  assign start_read = start_now;
  assign free_half  = free_skip || all_done;
  assign cfg_load   = want_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state  <= SEQUENCE_IDLE;
      settle_count    <= 1'b0;
      cfg_ready       <= 1'b0;
      plane_is_last   <= 1'b0;
      done_seen       <= '0;
      read_half       <= 1'b0;
      ctl_plane_start <= 1'b0;
      ctl_first_plane <= 1'b0;
    end else begin
      ctl_plane_start <= start_now;
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (start_now) begin
            sequence_state  <= SEQUENCE_BUSY;
            ctl_first_plane <= head_first;
            plane_is_last   <= head_last;
            done_seen       <= '0;
          end else if (want_load) begin
            sequence_state <= SEQUENCE_SETTLE;
            settle_count   <= 1'b1;
          end else if (free_skip) begin
            read_half <= !read_half;
          end
        end
        SEQUENCE_SETTLE: begin
          settle_count <= 1'b0;
          if (!settle_count) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
        SEQUENCE_BUSY: begin
          done_seen <= done_seen | plane_done;
          if (all_done) begin
            sequence_state <= SEQUENCE_IDLE;
            read_half      <= !read_half;
          end
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
      if (volume_begin || volume_abandon || start_now) begin
        cfg_ready <= 1'b0;
      end else if (want_load) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // DRAIN AND READY HOLD
  // The ready hold runs from the last word of a volume until the drain has read every ray,
  // because plane 0 of the next volume rewrites the ray state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_wanted  <= 1'b0;
      drain_start   <= 1'b0;
      drain_reading <= 1'b0;
      draining      <= 1'b0;
      end_hold      <= 1'b0;
      volume_active <= 1'b0;
    end else begin
      drain_start <= drain_wanted && !draining;
      if (drain_wanted && !draining) begin
        drain_wanted <= 1'b0;
      end else if (all_done && plane_is_last) begin
        drain_wanted <= 1'b1;
      end
      if (drain_wanted && !draining) begin
        draining      <= 1'b1;
        drain_reading <= 1'b1;
      end else begin
        if (drain_image_sent) begin
          draining <= 1'b0;
        end
        if (drain_reads_done) begin
          drain_reading <= 1'b0;
        end
      end
      if (volume_end) begin
        end_hold <= 1'b1;
      end else if (drain_reads_done) begin
        end_hold <= 1'b0;
      end
      volume_active <= receiving || volume_end || end_hold || drain_wanted || draining;
    end
  end

  assign hold_ready = end_hold || bist_hold;

  // MEMORY TEST
  // A request holds plane_ready low, waits two cycles for words in flight to settle, and then
  // starts the test only when nothing of a volume is left in the block.
  assign new_request = mbist_request && !mbist_ack;
  assign system_idle = !receiving && stream_idle && !end_hold && !drain_wanted && !draining && (sequence_state == SEQUENCE_IDLE) &&
                       (half_state[0] != HALF_FULL) && (half_state[0] != HALF_READING) &&
                       (half_state[1] != HALF_FULL) && (half_state[1] != HALF_READING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_phase   <= TEST_IDLE;
      test_wait    <= '0;
      test_guard   <= '0;
      test_busy    <= 1'b0;
      test_done    <= 1'b0;
      test_fail    <= 1'b0;
      test_refused <= 1'b0;
      bist_hold    <= 1'b0;
      bist_start   <= 1'b0;
      mbist_ack    <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (mbist_ack && !mbist_request) begin
        mbist_ack <= 1'b0;
      end
      case (test_phase)
        TEST_IDLE: begin
          if (new_request) begin
            test_phase   <= TEST_CHECK;
            test_wait    <= 2'd2;
            test_done    <= 1'b0;
            test_fail    <= 1'b0;
            test_refused <= 1'b0;
            bist_hold    <= 1'b1;
          end
        end
        TEST_CHECK: begin
          if (test_wait != 2'd0) begin
            test_wait <= test_wait - 2'd1;
          end else if (system_idle) begin
            test_phase <= TEST_RUN;
            test_guard <= 4'd15;
            test_busy  <= 1'b1;
            bist_start <= 1'b1;
            mbist_ack  <= 1'b1;
          end else begin
            test_phase   <= TEST_IDLE;
            test_refused <= 1'b1;
            bist_hold    <= 1'b0;
            mbist_ack    <= 1'b1;
          end
        end
        TEST_RUN: begin
          // The done flags hold from the previous test until the controllers see the new start,
          // so they are ignored for the first 16 cycles.
          if (new_request) begin
            test_refused <= 1'b1;
            mbist_ack    <= 1'b1;
          end
          if (test_guard != 4'd0) begin
            test_guard <= test_guard - 4'd1;
          end else if (slab_bist_done && !slab_bist_busy && (bist_done_seen == 4'hF)) begin
            test_phase <= TEST_IDLE;
            test_busy  <= 1'b0;
            test_done  <= 1'b1;
            test_fail  <= slab_bist_fail || (bist_fail_seen != 4'd0);
            bist_hold  <= 1'b0;
          end
        end
        default: begin
          test_phase <= TEST_IDLE;
        end
      endcase
    end
  end

  assign mbist_running = test_busy;

  // STATUS TO THE TAP
  // The acknowledge and the four flags cross as one word, held stable under a toggle. Each time
  // the TAP has returned the last toggle, the word is loaded again and the toggle flips, so the
  // TAP loads only a word that this domain held as a whole, and after its own reset it has a
  // fresh word within one round.
  assign status_now = {mbist_ack, test_refused, test_fail, test_done, test_busy};

  cell_sync u_word_taken_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_word_taken),
    .data_out (word_returned)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_word        <= '0;
      mbist_word_toggle <= 1'b0;
    end else if (word_returned == mbist_word_toggle) begin
      mbist_word        <= status_now;
      mbist_word_toggle <= !mbist_word_toggle;
    end
  end

endmodule
