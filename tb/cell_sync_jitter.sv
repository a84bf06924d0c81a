// Two-stage synchronizer whose first stage may take a change one clock edge late.
module cell_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // INSTANCES WITH JITTER
  // Only the memory-test crossing between the TAP and the core gets the late edge, in the design
  // with the status word and in the one with a synchronizer for each status bit.
  localparam int PATTERNS = 3;
  string patterns [PATTERNS] = '{".u_tap_controller.", ".u_mbist_request_sync", ".u_word_taken_sync"};

  string  path;
  bit     jitter = 1'b0;
  int     random_state;
  int     seed = 1;
  logic   stage1;
  logic   stage2;
  logic   held;              // the last edge left a change in stage1 undone

  function automatic bit path_contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int index = 0; index < PATTERNS; index++) begin
      if (path_contains(path, patterns[index])) begin
        jitter = 1'b1;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    for (int index = 0; index < path.len(); index++) begin
      random_state = random_state * 31 + int'(path[index]);
    end
    if (jitter) begin
      lourmarin_vr_tb.sync_jitter_attach(path);
    end
  end

  // SYNCHRONIZER
  // A change that stage1 would take is left for the next edge at random, once, as a first stage
  // that resolves late would do. A change that goes away again before that edge is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      held   <= 1'b0;
    end else begin
      stage2 <= stage1;
      if (jitter && !held && (data_in != stage1) && $random(random_state) % 2 != 0) begin
        held <= 1'b1;
        lourmarin_vr_tb.sync_jitter_delay();
      end else begin
        stage1 <= data_in;
        held   <= 1'b0;
      end
    end
  end

  assign data_out = stage2;

endmodule
