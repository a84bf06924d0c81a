// Implements the IEEE 1149.1 test access port with IDCODE, BYPASS and the memory-test register.
module tap_controller (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_req,
  input  logic [4:0] mbist_word,
  input  logic       mbist_word_toggle,
  output logic       mbist_word_taken
);

  // STATES AND INSTRUCTIONS
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST = 4'h8;
  localparam logic [3:0] IR_CAPTURE_VALUE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        idcode_selected;
  logic        mbist_selected;
  logic [4:0]  word_seen;          // {acknowledge, refused, fail, done, busy}
  logic        toggle_seen;
  logic        acknowledge_seen;
  logic        request_in_flight;
  logic [3:0]  status_seen;        // {refused, fail, done, busy}
  logic        request_pending;
  logic        issue;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE_VALUE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE_VALUE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign idcode_selected = (instruction == IDCODE);
  assign mbist_selected = (instruction == MBIST);

  // DATA REGISTERS
  // IDCODE uses all 32 bits, MBIST the low four and BYPASS bit 0 alone.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (idcode_selected) begin
        data_shift <= IDCODE_VALUE;
      end else if (mbist_selected) begin
        data_shift[3:0] <= status_seen;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (idcode_selected) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (mbist_selected) begin
        data_shift[3:0] <= {tdi, data_shift[3:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // MEMORY TEST HANDSHAKE
  // The core sends its acknowledge and status as one word held stable under a toggle. A new
  // toggle loads the word, and the toggle goes back as taken, after which the core may send
  // the next word.
  cell_sync u_word_toggle_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(mbist_word_toggle),
    .data_out(toggle_seen)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      word_seen        <= '0;
      mbist_word_taken <= 1'b0;
    end else if (toggle_seen != mbist_word_taken) begin
      word_seen        <= mbist_word;
      mbist_word_taken <= toggle_seen;
    end
  end

  assign acknowledge_seen = word_seen[4];

  // From the Update-DR of a request until the word that carries its acknowledge, the last
  // outcome is not this request's, so a capture reads refused, fail and done as 0.
  assign request_in_flight = request_pending || mbist_req;
  assign status_seen = request_in_flight ? {3'b000, word_seen[0]} : word_seen[3:0];

  // A request made while the last one is still in its handshake waits for the acknowledge to fall.
  assign issue = request_pending && !mbist_req && !acknowledge_seen;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_pending <= 1'b0;
    end else if ((state == UPDATE_DR) && mbist_selected && data_shift[0]) begin
      request_pending <= 1'b1;
    end else if (issue) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
    end else if (issue) begin
      mbist_req <= 1'b1;
    end else if (acknowledge_seen) begin
      mbist_req <= 1'b0;
    end
  end

endmodule
