// Hardened partition that steps the rays of one 32-column image strip through each plane.
module compositor #(
  parameter SAMPLES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic        slab_even_req_valid,
  output logic [8:0]  slab_even_req_addr,
  input  logic        slab_even_credit,
  input  logic        slab_even_resp_valid,
  input  logic [63:0] slab_even_resp_data,
  output logic        slab_odd_req_valid,
  output logic [8:0]  slab_odd_req_addr,
  input  logic        slab_odd_credit,
  input  logic        slab_odd_resp_valid,
  input  logic [63:0] slab_odd_resp_data,

  input  logic        ctl_plane_start,
  input  logic        ctl_first_plane,
  output logic        ctl_plane_done,

  input  logic [11:0] cfg_start_line,
  input  logic [11:0] cfg_start_sample,
  input  logic [11:0] cfg_col_line,
  input  logic [11:0] cfg_col_sample,
  input  logic [11:0] cfg_row_line,
  input  logic [11:0] cfg_row_sample,
  input  logic [11:0] cfg_adv_line,
  input  logic [11:0] cfg_adv_sample,
  input  logic [7:0]  cfg_ramp_low,
  input  logic [7:0]  cfg_ramp_slope,
  input  logic [23:0] cfg_tint,
  input  logic [9:0]  cfg_stop_level,

  input  logic        drain_req_valid,
  input  logic [10:0] drain_req_ray,
  output logic        drain_resp_valid,
  output logic [39:0] drain_resp_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Samples of a step are spread over a fraction of the plane advance.
  localparam int SPREAD = (SAMPLES == 1) ? 64 : ((SAMPLES == 2) ? 32 : 21);

  // SCAN
  // The chains are stitched after placement, so the outputs stay low here.
  assign scan_out = 2'b00;

  // CONTROL PORT REGISTERS
  logic plane_start;
  logic first_plane;
  logic bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_start  <= 1'b0;
      first_plane  <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      plane_start  <= ctl_plane_start;
      first_plane  <= ctl_first_plane;
      bist_request <= bist_start;
    end
  end

  // STEP CONTROL
  logic        config_enable;
  logic        plane_init;
  logic        first_plane_active;
  logic        advance;
  logic        slot_parity;
  logic [10:0] write_ray;
  logic        decide_stall;
  logic        consume_stall;
  logic        write_valid;
  logic [63:0] write_data;

  step_control u_step_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .plane_start        (plane_start),
    .first_plane        (first_plane),
    .decide_stall       (decide_stall),
    .consume_stall      (consume_stall),
    .write_request      (write_valid),
    .config_enable      (config_enable),
    .plane_init         (plane_init),
    .first_plane_active (first_plane_active),
    .advance            (advance),
    .slot_parity        (slot_parity),
    .write_ray          (write_ray),
    .plane_done         (ctl_plane_done)
  );

  // CLOCK GATES
  // Every gate is also open while the reset is asserted. A reset that is low from power-up has no
  // falling edge, so flops behind a closed gate would take it only on a clock edge that never comes.
  logic step_clk;
  logic config_clk;

  cell_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  cell_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // VOLUME CONFIGURATION
  // The configuration ports are held for the whole volume, so their
  // registers load only at the first plane.
  logic [11:0] start_line;
  logic [11:0] start_sample;
  logic [11:0] col_line;
  logic [11:0] col_sample;
  logic [11:0] row_line;
  logic [11:0] row_sample;
  logic [11:0] adv_line;
  logic [11:0] adv_sample;
  logic [7:0]  ramp_low;
  logic [7:0]  ramp_slope;
  logic [23:0] tint;
  logic [9:0]  stop_level;
  logic [SAMPLES*12-1:0] line_offsets;
  logic [SAMPLES*12-1:0] sample_offsets;

  always_ff @(posedge config_clk) begin
    start_line   <= cfg_start_line;
    start_sample <= cfg_start_sample;
    col_line     <= cfg_col_line;
    col_sample   <= cfg_col_sample;
    row_line     <= cfg_row_line;
    row_sample   <= cfg_row_sample;
    adv_line     <= cfg_adv_line;
    adv_sample   <= cfg_adv_sample;
    ramp_low     <= cfg_ramp_low;
    ramp_slope   <= cfg_ramp_slope;
    tint         <= cfg_tint;
    stop_level   <= cfg_stop_level;
  end

  // SAMPLE OFFSETS ALONG THE ADVANCE
  logic signed [19:0] line_step   [SAMPLES];
  logic signed [19:0] sample_step [SAMPLES];

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      line_step[k]   = $signed(adv_line) * $signed(20'(k * SPREAD));
      sample_step[k] = $signed(adv_sample) * $signed(20'(k * SPREAD));
    end
  end

  always_ff @(posedge config_clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      line_offsets[12*k +: 12]   <= 12'(line_step[k] >>> 6);
      sample_offsets[12*k +: 12] <= 12'(sample_step[k] >>> 6);
    end
  end

  // RAY WALKER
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
    .col_line     (col_line),
    .col_sample   (col_sample),
    .row_line     (row_line),
    .row_sample   (row_sample),
    .ray_valid    (ray_valid),
    .ray_index    (ray_index),
    .ray_line     (ray_line),
    .ray_sample   (ray_sample)
  );

  // RAY STATE
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic        bist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_done_flag;
  logic        bist_fail_flag;

  ray_state u_ray_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .advance          (advance),
    .read_request     (ray_valid && !first_plane_active),
    .read_ray         (ray_index),
    .write_request    (write_valid),
    .write_ray        (write_ray),
    .write_data       (write_data),
    .read_data_even   (read_data_even),
    .read_data_odd    (read_data_odd),
    .drain_req_valid  (drain_req_valid),
    .drain_req_ray    (drain_req_ray),
    .drain_resp_valid (drain_resp_valid),
    .drain_resp_data  (drain_resp_data),
    .bist_busy        (bist_busy),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din)
  );

  // MEMORY TEST
  mbist_controller #(
    .ADDR_WIDTH (10),
    .BANKS      (2)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_request),
    .busy      (bist_busy),
    .done      (bist_done_flag),
    .fail      (bist_fail_flag),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout ({read_data_odd, read_data_even})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_done_flag;
      bist_fail <= bist_fail_flag;
    end
  end

  // SAMPLE POSITIONS AND SAMPLES
  logic                   decide_valid;
  logic [7:0]             decide_line;
  logic [5:0]             decide_word;
  logic [63:0]            window_even_low;
  logic [63:0]            window_even_high;
  logic [63:0]            window_odd_low;
  logic [63:0]            window_odd_high;
  logic                   value_valid;
  logic [SAMPLES*8-1:0]   value;
  logic [29:0]            value_colour;
  logic [9:0]             value_opacity;
  logic                   value_stopped;
  logic [23:0]            value_position;

  sampler #(
    .SAMPLES (SAMPLES)
  ) u_sampler (
    .step_clk         (step_clk),
    .rst_n            (rst_n),
    .first_plane      (first_plane_active),
    .adv_line         (adv_line),
    .adv_sample       (adv_sample),
    .line_offsets     (line_offsets),
    .sample_offsets   (sample_offsets),
    .stop_level       (stop_level),
    .ray_valid        (ray_valid),
    .ray_odd_index    (ray_index[0]),
    .ray_line         (ray_line),
    .ray_sample       (ray_sample),
    .read_data_even   (read_data_even),
    .read_data_odd    (read_data_odd),
    .decide_valid     (decide_valid),
    .decide_line      (decide_line),
    .decide_word      (decide_word),
    .window_even_low  (window_even_low),
    .window_even_high (window_even_high),
    .window_odd_low   (window_odd_low),
    .window_odd_high  (window_odd_high),
    .value_valid      (value_valid),
    .value            (value),
    .value_colour     (value_colour),
    .value_opacity    (value_opacity),
    .value_stopped    (value_stopped),
    .value_position   (value_position)
  );

  // SLAB FETCH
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
    .slab_even_req_valid  (slab_even_req_valid),
    .slab_even_req_addr   (slab_even_req_addr),
    .slab_even_credit     (slab_even_credit),
    .slab_even_resp_valid (slab_even_resp_valid),
    .slab_even_resp_data  (slab_even_resp_data),
    .slab_odd_req_valid   (slab_odd_req_valid),
    .slab_odd_req_addr    (slab_odd_req_addr),
    .slab_odd_credit      (slab_odd_credit),
    .slab_odd_resp_valid  (slab_odd_resp_valid),
    .slab_odd_resp_data   (slab_odd_resp_data)
  );

  // CLASSIFY AND BLEND
  logic                   class_valid;
  logic [SAMPLES*10-1:0]  class_alpha;
  logic [SAMPLES*30-1:0]  class_colour;
  logic [29:0]            class_ray_colour;
  logic [9:0]             class_ray_opacity;
  logic [23:0]            class_position;

  classifier #(
    .SAMPLES (SAMPLES)
  ) u_classifier (
    .step_clk          (step_clk),
    .rst_n             (rst_n),
    .ramp_low          (ramp_low),
    .ramp_slope        (ramp_slope),
    .tint              (tint),
    .value_valid       (value_valid),
    .value             (value),
    .value_colour      (value_colour),
    .value_opacity     (value_opacity),
    .value_stopped     (value_stopped),
    .value_position    (value_position),
    .class_valid       (class_valid),
    .class_alpha       (class_alpha),
    .class_colour      (class_colour),
    .class_ray_colour  (class_ray_colour),
    .class_ray_opacity (class_ray_opacity),
    .class_position    (class_position)
  );

  blender #(
    .SAMPLES (SAMPLES)
  ) u_blender (
    .step_clk          (step_clk),
    .rst_n             (rst_n),
    .class_valid       (class_valid),
    .class_alpha       (class_alpha),
    .class_colour      (class_colour),
    .class_ray_colour  (class_ray_colour),
    .class_ray_opacity (class_ray_opacity),
    .class_position    (class_position),
    .write_valid       (write_valid),
    .write_data        (write_data)
  );

endmodule
