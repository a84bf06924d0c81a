// Counts the stalls, waits and held requests of the step pipeline's slab fetch over stop patterns.
`timescale 1ns / 1ps

module fetch_model_tb;

  localparam int    SAMPLES      = 2;
  localparam int    SPREAD       = (SAMPLES == 1) ? 64 : ((SAMPLES == 2) ? 32 : 21);
  localparam int    RAYS         = 2048;
  localparam int    COLUMNS      = 32;
  localparam int    TOP_QUEUE    = 16;
  localparam int    PLANE_CYCLES = 20000;      // far above any plane with waits
  localparam real   PERIOD       = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // PATTERN
  logic [11:0] start_line;
  logic [11:0] start_sample;
  logic [11:0] adv_line;
  logic [11:0] adv_sample;
  logic        stopped [RAYS];
  int          grant_delay = 0;

  // STEP CONTROL AND CLOCK GATE
  logic        plane_start = 1'b0;
  logic        decide_stall;
  logic        consume_stall;
  logic        plane_init;
  logic        advance;
  logic        slot_parity;
  logic        step_clk;

  step_control u_step_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .plane_start        (plane_start),
    .first_plane        (1'b0),
    .decide_stall       (decide_stall),
    .consume_stall      (consume_stall),
    .write_request      (1'b0),
    .config_enable      (),
    .plane_init         (plane_init),
    .first_plane_active (),
    .advance            (advance),
    .slot_parity        (slot_parity),
    .write_ray          (),
    .plane_done         ()
  );

  cell_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (step_clk)
  );

  // RAY ORDER
  logic        ray_valid;
  logic [10:0] ray_index;
  logic [11:0] ray_line;
  logic [11:0] ray_sample;

  ray_walker u_ray_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .plane_init   (plane_init),
    .advance      (advance),
    .slot_parity  (slot_parity),
    .start_line   (start_line),
    .start_sample (start_sample),
    .col_line     (12'd8),
    .col_sample   (12'd0),
    .row_line     (12'd0),
    .row_sample   (12'd16),
    .ray_valid    (ray_valid),
    .ray_index    (ray_index),
    .ray_line     (ray_line),
    .ray_sample   (ray_sample)
  );

  // RAY STATE
  // Every ray is where the plane's start and the normal view put it, and a stopped ray has full
  // opacity against a stop level of 1023. The state goes to the step in stage 2, as the ray banks do.
  logic        stage_valid [1:10];
  logic [10:0] stage_ray   [1:10];
  logic [63:0] state;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 10; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= ray_valid;
      stage_ray[1]   <= ray_index;
      for (int stage = 2; stage <= 10; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_ray[stage]   <= stage_ray[stage-1];
      end
    end
  end

  always_comb begin
    logic [10:0] ray;
    ray = stage_ray[2];
    state = {30'd0, stopped[ray] ? 10'd1023 : 10'd0,
             12'(start_line + 12'd8 * 12'(ray[10:6])), 12'(start_sample + 12'd16 * 12'(ray[5:0]))};
  end

  // SAMPLE OFFSETS
  logic [SAMPLES*12-1:0] line_offsets;
  logic [SAMPLES*12-1:0] sample_offsets;

  always_comb begin
    logic signed [19:0] line_step;
    logic signed [19:0] sample_step;
    for (int k = 0; k < SAMPLES; k++) begin
      line_step   = $signed(adv_line) * $signed(20'(k * SPREAD));
      sample_step = $signed(adv_sample) * $signed(20'(k * SPREAD));
      line_offsets[12*k +: 12]   = 12'(line_step >>> 6);
      sample_offsets[12*k +: 12] = 12'(sample_step >>> 6);
    end
  end

  // SAMPLER AND SLAB FETCH
  logic        decide_valid;
  logic [7:0]  decide_line;
  logic [5:0]  decide_word;
  logic [63:0] window_even_low;
  logic [63:0] window_even_high;
  logic [63:0] window_odd_low;
  logic [63:0] window_odd_high;

  sampler #(
    .SAMPLES (SAMPLES)
  ) u_sampler (
    .step_clk         (step_clk),
    .rst_n            (rst_n),
    .first_plane      (1'b0),
    .adv_line         (adv_line),
    .adv_sample       (adv_sample),
    .line_offsets     (line_offsets),
    .sample_offsets   (sample_offsets),
    .stop_level       (10'd1023),
    .ray_valid        (ray_valid),
    .ray_odd_index    (ray_index[0]),
    .ray_line         (ray_line),
    .ray_sample       (ray_sample),
    .read_data_even   (state),
    .read_data_odd    (state),
    .decide_valid     (decide_valid),
    .decide_line      (decide_line),
    .decide_word      (decide_word),
    .window_even_low  (window_even_low),
    .window_even_high (window_even_high),
    .window_odd_low   (window_odd_low),
    .window_odd_high  (window_odd_high),
    .value_valid      (),
    .value            (),
    .value_colour     (),
    .value_opacity    (),
    .value_stopped    (),
    .value_position   ()
  );

  logic        request_valid [2];
  logic [8:0]  request_addr  [2];
  logic        slab_credit    [2];
  logic        slab_resp_valid [2];
  logic [63:0] slab_resp_data  [2];

  slab_fetch u_slab_fetch (
    .clk                  (clk),
    .step_clk             (step_clk),
    .rst_n                (rst_n),
    .plane_init           (plane_init),
    .advance              (advance),
    .decide_valid         (decide_valid),
    .decide_line          (decide_line),
    .decide_word          (decide_word),
    .decide_stall         (decide_stall),
    .consume_stall        (consume_stall),
    .window_even_low      (window_even_low),
    .window_even_high     (window_even_high),
    .window_odd_low       (window_odd_low),
    .window_odd_high      (window_odd_high),
    .slab_even_req_valid  (request_valid[0]),
    .slab_even_req_addr   (request_addr[0]),
    .slab_even_credit     (slab_credit[0]),
    .slab_even_resp_valid (slab_resp_valid[0]),
    .slab_even_resp_data  (slab_resp_data[0]),
    .slab_odd_req_valid   (request_valid[1]),
    .slab_odd_req_addr    (request_addr[1]),
    .slab_odd_credit      (slab_credit[1]),
    .slab_odd_resp_valid  (slab_resp_valid[1]),
    .slab_odd_resp_data   (slab_resp_data[1])
  );

  // TOP SIDE OF EACH PORT
  // As in the top, a request enters a queue at the edge after it leaves the partition, the head is
  // granted one edge later at the earliest, the credit register follows the grant and the word
  // comes one edge after the credit. grant_delay holds each head that many edges longer.
  int          edge_count = 0;
  logic [8:0]  top_queue   [2][TOP_QUEUE];
  int          top_arrival [2][TOP_QUEUE];
  int          top_count   [2];
  logic        read_tag_valid [2];
  logic [8:0]  read_tag       [2];
  int          errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 2; port++) begin
        top_count[port]       = 0;
        read_tag_valid[port]  = 1'b0;
        slab_credit[port]     <= 1'b0;
        slab_resp_valid[port] <= 1'b0;
        slab_resp_data[port]  <= '0;
      end
    end else begin
      edge_count++;
      for (int port = 0; port < 2; port++) begin
        logic grant;
        slab_resp_valid[port] <= read_tag_valid[port];
        slab_resp_data[port]  <= {55'd0, read_tag[port]};
        grant = (top_count[port] > 0) && (edge_count - top_arrival[port][0] > grant_delay);
        slab_credit[port]    <= grant;
        read_tag_valid[port] = grant;
        if (grant) begin
          read_tag[port] = top_queue[port][0];
          for (int entry = 1; entry < TOP_QUEUE; entry++) begin
            top_queue[port][entry-1]   = top_queue[port][entry];
            top_arrival[port][entry-1] = top_arrival[port][entry];
          end
          top_count[port]--;
        end
        if (request_valid[port]) begin
          if (top_count[port] >= 4) begin
            $display("ERROR port %0d request without a credit", port);
            errors++;
          end else begin
            top_queue[port][top_count[port]]   = request_addr[port];
            top_arrival[port][top_count[port]] = edge_count;
            top_count[port]++;
          end
        end
      end
    end
  end

  // COUNTS
  // Each cycle is read in its middle. A stall or a held request counts for the column of the step
  // in the decide stage (stage 4), a wait for the column of the step in stage 10.
  bit counting = 1'b0;
  bit decided = 1'b0;
  int consumed = 0;
  int stalls [COLUMNS];
  int waits  [COLUMNS];
  int held   [COLUMNS];

  function automatic bit port_held(int port);
    bit pending;
    bit wanted;
    if (port == 0) begin
      pending = u_slab_fetch.g_port[0].pending_low || u_slab_fetch.g_port[0].pending_high;
      wanted  = u_slab_fetch.g_port[0].queue_nonempty || u_slab_fetch.g_port[0].push;
      return (wanted && !u_slab_fetch.g_port[0].issue) || (pending && !u_slab_fetch.g_port[0].push);
    end
    pending = u_slab_fetch.g_port[1].pending_low || u_slab_fetch.g_port[1].pending_high;
    wanted  = u_slab_fetch.g_port[1].queue_nonempty || u_slab_fetch.g_port[1].push;
    return (wanted && !u_slab_fetch.g_port[1].issue) || (pending && !u_slab_fetch.g_port[1].push);
  endfunction

  always @(negedge clk) begin
    int decide_column;
    int consume_column;
    if (counting) begin
      if (stage_valid[4]) begin
        decided = 1'b1;
      end
      decide_column  = stage_valid[4] ? int'(stage_ray[4][10:6]) : (decided ? COLUMNS - 1 : 0);
      consume_column = stage_valid[10] ? int'(stage_ray[10][10:6]) : decide_column;
      if (u_step_control.running && !advance) begin
        if (consume_stall) begin
          waits[consume_column]++;
        end else begin
          stalls[decide_column]++;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (port_held(port)) begin
          held[decide_column]++;
        end
      end
      if (advance && stage_valid[10]) begin
        consumed++;
      end
    end
  end

  // PATTERNS
  int file;
  int patterns;
  int index;
  int fields;
  string name;
  string path;
  logic [31:0] bits;

  task automatic run_pattern(int pattern);
    int cycles;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 5.0);
    rst_n = 1'b1;
    for (int column = 0; column < COLUMNS; column++) begin
      stalls[column] = 0;
      waits[column] = 0;
      held[column] = 0;
    end
    consumed = 0;
    decided = 1'b0;
    repeat (2) @(posedge clk);
    #(PERIOD / 5.0);
    plane_start = 1'b1;
    counting = 1'b1;
    @(posedge clk);
    #(PERIOD / 5.0);
    plane_start = 1'b0;
    cycles = 0;
    while (consumed < RAYS && cycles < PLANE_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    #(PERIOD / 5.0);
    counting = 1'b0;
    if (consumed < RAYS) begin
      $display("ERROR pattern %0d: %0d of %0d steps consumed after %0d cycles", pattern, consumed, RAYS, cycles);
      errors++;
    end
    repeat (8) @(posedge clk);
    #(PERIOD / 5.0);
    for (int port = 0; port < 2; port++) begin
      if (top_count[port] != 0 || slab_resp_valid[port]) begin
        $display("ERROR pattern %0d: port %0d still busy after the plane", pattern, port);
        errors++;
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      $display("rtl %0d %0d %0d %0d %0d", pattern, column, stalls[column], waits[column], held[column]);
    end
    $display("rtl %0d done", pattern);
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", path)) begin
      $display("ERROR no +patterns=FILE");
      $finish;
    end
    void'($value$plusargs("grant_delay=%d", grant_delay));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    fields = $fscanf(file, "%d\n", patterns);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      fields = $fscanf(file, "pattern %d %d %d %d %d %s\n", index, start_line, start_sample, adv_line, adv_sample, name);
      if (fields != 6 || index != pattern) begin
        $display("ERROR cannot parse pattern %0d of %s", pattern, path);
        errors++;
        break;
      end
      for (int word = 0; word < RAYS / 32; word++) begin
        fields = $fscanf(file, "%h\n", bits);
        if (fields != 1) begin
          break;
        end
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          stopped[32 * word + bit_index] = bits[bit_index];
        end
      end
      if (fields != 1) begin
        $display("ERROR cannot parse pattern %0d of %s", pattern, path);
        errors++;
        break;
      end
      run_pattern(pattern);
    end
    $fclose(file);
    if (errors == 0) begin
      $display("FETCH BENCH DONE %0d patterns", patterns);
    end else begin
      $display("FETCH BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
