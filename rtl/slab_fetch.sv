// Slab word windows: request decision, request queues, credits and response buffers.
module slab_fetch (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic        plane_init,
  input  logic        advance,

  // DECIDE STAGE
  input  logic        decide_valid,     // step in stage 3 with a sample inside the plane
  input  logic [7:0]  decide_line,      // first line of the pair, signed
  input  logic [5:0]  decide_word,      // window base word, signed
  output logic        decide_stall,
  output logic        consume_stall,

  // WINDOWS OF THE STEP IN STAGE 11
  output logic [63:0] window_even_low,
  output logic [63:0] window_even_high,
  output logic [63:0] window_odd_low,
  output logic [63:0] window_odd_high,

  // SLAB PORTS
  output logic        slab_even_req_valid,
  output logic [8:0]  slab_even_req_addr,
  input  logic        slab_even_credit,
  input  logic        slab_even_resp_valid,
  input  logic [63:0] slab_even_resp_data,
  output logic        slab_odd_req_valid,
  output logic [8:0]  slab_odd_req_addr,
  input  logic        slab_odd_credit,
  input  logic        slab_odd_resp_valid,
  input  logic [63:0] slab_odd_resp_data
);

  // The queue and the buffer together hold both words of every step from the
  // decide stage to the consume stage (eight steps), so the step in the consume
  // stage, which owns the oldest words, always gets them and a full queue never
  // deadlocks the frozen pipeline.
  localparam int QUEUE_DEPTH  = 12;
  localparam int BUFFER_DEPTH = 4;
  localparam int FIRST_OP     = 4;
  localparam int CONSUME      = 10;

  logic [6:0]  word_next;
  logic        low_in_plane;
  logic        high_in_plane;
  logic        port_ready   [2];
  logic        port_consume [2];
  logic        pin_credit    [2];
  logic        pin_resp_valid [2];
  logic [63:0] pin_resp_data  [2];
  logic        request_valid [2];
  logic [8:0]  request_addr  [2];
  logic [63:0] window_low  [2];
  logic [63:0] window_high [2];

  assign pin_credit[0]     = slab_even_credit;
  assign pin_credit[1]     = slab_odd_credit;
  assign pin_resp_valid[0] = slab_even_resp_valid;
  assign pin_resp_valid[1] = slab_odd_resp_valid;
  assign pin_resp_data[0]  = slab_even_resp_data;
  assign pin_resp_data[1]  = slab_odd_resp_data;

  assign slab_even_req_valid = request_valid[0];
  assign slab_even_req_addr  = request_addr[0];
  assign slab_odd_req_valid  = request_valid[1];
  assign slab_odd_req_addr   = request_addr[1];

  assign window_even_low  = window_low[0];
  assign window_even_high = window_high[0];
  assign window_odd_low   = window_low[1];
  assign window_odd_high  = window_high[1];

  // WINDOW WORDS
  assign word_next     = {decide_word[5], decide_word} + 7'd1;
  assign low_in_plane  = (decide_word[5:4] == 2'b00);
  assign high_in_plane = (word_next[6:4] == 3'b000);

  assign decide_stall  = !(port_ready[0] && port_ready[1]);
  assign consume_stall = !(port_consume[0] && port_consume[1]);

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic        credit_in;
    logic        resp_valid_in;
    logic [63:0] resp_data_in;

    logic [8:0]  line;
    logic        line_in_plane;
    logic        need;
    logic        same_line;
    logic        hold;
    logic        shift;
    logic        need_low;
    logic        need_high;
    logic        pending_low;
    logic        pending_high;
    logic [1:0]  push_count;
    logic        push_room;
    logic        push;
    logic [8:0]  push_first;
    logic [8:0]  push_second;
    logic        pushed;

    logic        tag_valid;
    logic [5:0]  tag_line;
    logic [5:0]  tag_word;
    logic [6:0]  tag_word_next;

    logic [QUEUE_DEPTH-1:0][8:0] queue;
    logic [3:0]  queue_count;
    logic [3:0]  queue_tail;
    logic        queue_nonempty;
    logic        issue;
    logic        direct;
    logic        enqueue_first;
    logic        enqueue_second;
    logic        dequeue;
    logic [8:0]  issue_addr;
    logic [2:0]  credits;
    logic [2:0]  reserved;

    logic        op_load  [FIRST_OP:CONSUME];
    logic        op_shift [FIRST_OP:CONSUME];
    logic        op_low   [FIRST_OP:CONSUME];
    logic        op_high  [FIRST_OP:CONSUME];

    logic [63:0] buffer [BUFFER_DEPTH];
    logic [1:0]  buffer_read;
    logic [1:0]  buffer_write;
    logic [2:0]  buffer_count;
    logic [1:0]  pops;
    logic [1:0]  pops_taken;
    logic [2:0]  words_ready;
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [63:0] next_low;
    logic [63:0] next_high;

    // PORT INPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_in     <= 1'b0;
        resp_valid_in <= 1'b0;
      end else begin
        credit_in     <= pin_credit[port];
        resp_valid_in <= pin_resp_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      resp_data_in <= pin_resp_data[port];
    end

    // DECIDE
    // The even port carries the even line of the pair and the odd port the
    // odd line, whichever of the two is the first.
    assign line          = (decide_line[0] == 1'(port)) ? {decide_line[7], decide_line}
                         : ({decide_line[7], decide_line} + 9'd1);
    assign line_in_plane = (line[8:6] == 3'b000);
    assign need          = decide_valid && line_in_plane;
    assign tag_word_next = {tag_word[5], tag_word} + 7'd1;
    assign same_line     = tag_valid && (tag_line == line[5:0]);
    assign hold          = same_line && (tag_word == decide_word);
    assign shift         = same_line && (tag_word_next == {decide_word[5], decide_word});
    assign need_low      = need && !hold && !shift && low_in_plane;
    assign need_high     = need && !hold && high_in_plane;
    assign pending_low   = need_low && !pushed;
    assign pending_high  = need_high && !pushed;

    // Both words of a jump go into the queue in one cycle or not at all.
    assign push_count    = 2'(pending_low) + 2'(pending_high);
    assign push_room     = ({1'b0, queue_count} + 5'(push_count)) <= 5'(QUEUE_DEPTH);
    assign push          = (push_count != 2'd0) && push_room;
    assign push_first    = {line[5:1], pending_low ? decide_word[3:0] : word_next[3:0]};
    assign push_second   = {line[5:1], word_next[3:0]};
    assign port_ready[port] = (push_count == 2'd0) || push_room;

    // A step held by a stall has pushed its requests once already.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pushed <= 1'b0;
      end else if (advance) begin
        pushed <= 1'b0;
      end else if (push) begin
        pushed <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid <= 1'b0;
        tag_line  <= 6'd0;
        tag_word  <= 6'd0;
      end else if (plane_init) begin
        tag_valid <= 1'b0;
      end else if (advance && need) begin
        tag_valid <= 1'b1;
        tag_line  <= line[5:0];
        tag_word  <= decide_word;
      end
    end

    // REQUEST QUEUE
    // A request goes straight to the port register when the queue is empty
    // and a credit and a buffer entry are free. The queue shifts towards
    // entry 0, which is always the oldest request.
    assign queue_nonempty = (queue_count != 4'd0);
    assign issue          = (queue_nonempty || push) && (credits != 3'd0)
                          && (reserved != 3'(BUFFER_DEPTH));
    assign issue_addr     = queue_nonempty ? queue[0] : push_first;
    assign direct         = push && !queue_nonempty && issue;
    assign enqueue_first  = push && !direct;
    assign enqueue_second = push && pending_low && pending_high;
    assign dequeue        = queue_nonempty && issue;
    assign queue_tail     = dequeue ? (queue_count - 4'd1) : queue_count;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (enqueue_first && (queue_tail == 4'(entry))) begin
          queue[entry] <= push_first;
        end else if (enqueue_second && ((queue_tail + 4'(enqueue_first)) == 4'(entry))) begin
          queue[entry] <= push_second;
        end else if (dequeue && (entry < QUEUE_DEPTH - 1)) begin
          queue[entry] <= queue[(entry < QUEUE_DEPTH - 1) ? entry + 1 : entry];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count <= 4'd0;
      end else begin
        queue_count <= queue_count + 4'(enqueue_first) + 4'(enqueue_second) - 4'(dequeue);
      end
    end

    // PORT OUTPUT REGISTERS AND COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[port] <= 1'b0;
        request_addr[port]  <= 9'd0;
        credits             <= 3'd4;
        reserved            <= 3'd0;
      end else begin
        request_valid[port] <= issue;
        if (issue) begin
          request_addr[port] <= issue_addr;
        end
        credits  <= credits - 3'(issue) + 3'(credit_in);
        reserved <= reserved + 3'(issue) - 3'(pops_taken);
      end
    end

    // OPERATIONS IN FLIGHT
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = FIRST_OP; stage <= CONSUME; stage++) begin
          op_load[stage]  <= 1'b0;
          op_shift[stage] <= 1'b0;
          op_low[stage]   <= 1'b0;
          op_high[stage]  <= 1'b0;
        end
      end else begin
        op_load[FIRST_OP]  <= need && !hold && !shift;
        op_shift[FIRST_OP] <= need && shift;
        op_low[FIRST_OP]   <= need_low;
        op_high[FIRST_OP]  <= need_high;
        for (int stage = FIRST_OP + 1; stage <= CONSUME; stage++) begin
          op_load[stage]  <= op_load[stage-1];
          op_shift[stage] <= op_shift[stage-1];
          op_low[stage]   <= op_low[stage-1];
          op_high[stage]  <= op_high[stage-1];
        end
      end
    end

    // RESPONSE BUFFER
    // A word that arrives in the consume cycle is taken from the input
    // register, and is also written to the buffer, which the read pointer
    // then passes.
    assign pops        = 2'(op_low[CONSUME]) + 2'(op_high[CONSUME]);
    assign pops_taken  = advance ? pops : 2'd0;
    assign words_ready = buffer_count + 3'(resp_valid_in);
    assign first_word  = (buffer_count != 3'd0) ? buffer[buffer_read] : resp_data_in;
    assign second_word = (buffer_count > 3'd1) ? buffer[buffer_read + 2'd1] : resp_data_in;
    assign port_consume[port] = ({1'b0, pops} <= words_ready);

    always_ff @(posedge clk) begin
      if (resp_valid_in) begin
        buffer[buffer_write] <= resp_data_in;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_read  <= 2'd0;
        buffer_write <= 2'd0;
        buffer_count <= 3'd0;
      end else begin
        buffer_write <= buffer_write + 2'(resp_valid_in);
        buffer_read  <= buffer_read + pops_taken;
        buffer_count <= buffer_count + 3'(resp_valid_in) - 3'(pops_taken);
      end
    end

    // WINDOW UPDATE
    // A word outside the plane is not fetched and reads as zero.
    always_comb begin
      next_low  = window_low[port];
      next_high = window_high[port];
      if (op_load[CONSUME]) begin
        next_low  = op_low[CONSUME] ? first_word : 64'd0;
        next_high = op_high[CONSUME] ? (op_low[CONSUME] ? second_word : first_word) : 64'd0;
      end else if (op_shift[CONSUME]) begin
        next_low  = window_high[port];
        next_high = op_high[CONSUME] ? first_word : 64'd0;
      end
    end

    // The windows start at zero, so that a step whose ray never fetched reads known data.
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_low[port]  <= 64'd0;
        window_high[port] <= 64'd0;
      end else begin
        window_low[port]  <= next_low;
        window_high[port] <= next_high;
      end
    end

  end

endmodule
