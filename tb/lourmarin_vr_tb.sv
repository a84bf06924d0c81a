// Self-checking top-level testbench of the volume renderer.
`timescale 1ns / 1ps

module lourmarin_vr_tb;
  import render_model_pkg::*;

  // REGISTER NUMBERS
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_STATUS = 8'h01;
  localparam logic [7:0] REGISTER_VOLUME_PLANES = 8'h02;
  localparam logic [7:0] REGISTER_ORIGIN_LINE = 8'h10;
  localparam logic [7:0] REGISTER_ORIGIN_SAMPLE = 8'h11;
  localparam logic [7:0] REGISTER_COL_LINE = 8'h12;
  localparam logic [7:0] REGISTER_COL_SAMPLE = 8'h13;
  localparam logic [7:0] REGISTER_ROW_LINE = 8'h14;
  localparam logic [7:0] REGISTER_ROW_SAMPLE = 8'h15;
  localparam logic [7:0] REGISTER_ADV_LINE = 8'h16;
  localparam logic [7:0] REGISTER_ADV_SAMPLE = 8'h17;
  localparam logic [7:0] REGISTER_VIEW_COMMIT = 8'h18;
  localparam logic [7:0] REGISTER_RAMP = 8'h19;
  localparam logic [7:0] REGISTER_TINT = 8'h1A;
  localparam logic [7:0] REGISTER_STOP_LEVEL = 8'h1B;

  localparam logic [31:0] IDENTIFICATION = 32'h4C56_5201;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;

  localparam int STATUS_FRAMING_ERROR = 0;
  localparam int STATUS_VOLUME_ACTIVE = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_MEMORY_TEST = 3;
  localparam int STATUS_IMAGE_DONE = 4;

  // TAP INSTRUCTIONS
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0] INSTRUCTION_MBIST = 4'h8;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'hF;

  // LIMITS
  localparam real CORE_RESET_NS = 200.0;
  localparam real REGISTER_RESET_NS = 200.0;
  localparam real TAP_RESET_NS = 300.0;
  localparam int REGISTER_TIMEOUT = 64;        // reg_clk cycles outside a core reset
  localparam int BENCH_PLANES = 24;
  localparam int EXPECTED_SLOTS = 4;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] plane_data = '0;
  logic plane_valid = 1'b0;
  logic plane_first = 1'b0;
  logic plane_last = 1'b0;
  wire plane_ready;
  wire [31:0] pix_tdata;
  wire pix_tvalid;
  wire pix_tlast;
  wire pix_tuser;
  logic pix_tready = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // DESIGN
  lourmarin_vr dut (
    .clk(clk),
    .rst_n(rst_n),
    .plane_data(plane_data),
    .plane_valid(plane_valid),
    .plane_first(plane_first),
    .plane_last(plane_last),
    .plane_ready(plane_ready),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period = 10.0;
  real register_period = 40.0;
  real test_period = 100.0;
  real core_phase = 1.3;
  real register_phase = 7.1;
  real test_phase = 23.9;
  real watchdog_ns = 2_000_000.0;
  real core_drive_delay = 2.0;
  real register_drive_delay = 4.0;

  `include "bench_checks.svh"

  bit checks_armed = 1'b0;

  // CLOCKS
  // Inputs change a little after the rising edge and outputs are judged at the falling edge, so that
  // no result depends on the order in which the simulator runs processes at an edge.
  task automatic next_core_cycle();
    @(posedge clk);
    #(core_drive_delay);
  endtask

  task automatic next_register_cycle();
    @(posedge reg_clk);
    #(register_drive_delay);
  endtask

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic run_register_clock();
    #(register_phase);
    forever begin
      reg_clk = 1'b1;
      #(register_period / 2.0);
      reg_clk = 1'b0;
      #(register_period / 2.0);
    end
  endtask

  bit test_clock_held = 1'b0;

  task automatic run_test_clock();
    #(test_phase);
    forever begin
      wait (!test_clock_held);
      tap_tck = 1'b1;
      #(test_period / 2.0);
      tap_tck = 1'b0;
      #(test_period / 2.0);
    end
  endtask

  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // MODEL STATE
  plane_t volume_planes [BENCH_PLANES];
  view_t pending_view;
  view_t committed_view;
  view_t active_view;
  int register_volume_planes = 64;
  int active_volume_planes = 0;
  ray_image_t model_rays;
  image_t model_image;
  image_t expected_images [EXPECTED_SLOTS];
  int expected_written = 0;
  int expected_checked = 0;
  int model_stopped_rays = 0;

  function automatic int effective_planes(int register_value);
    return (register_value == 0) ? 1 : register_value;
  endfunction

  function automatic void push_expected_image(int plane_count);
    start_rays(model_rays, active_view);
    for (int plane = 0; plane < plane_count; plane++) begin
      step_plane(model_rays, volume_planes[plane], active_view);
    end
    image_of(model_rays, model_image);
    model_stopped_rays = 0;
    for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
      if (model_rays[pixel].opacity >= int'(active_view.stop_level)) begin
        model_stopped_rays++;
      end
    end
    if (expected_written - expected_checked >= EXPECTED_SLOTS) begin
      report_error("testbench: too many images outstanding");
    end
    expected_images[expected_written % EXPECTED_SLOTS] = model_image;
    expected_written++;
  endfunction

  function automatic void drop_expected_images();
    expected_checked = expected_written;
  endfunction

  // PLANE CONTENTS
  function automatic int structure_noise(int line, int sample, int plane);
    int mixed;
    mixed = (line * 73856093) ^ (sample * 19349663) ^ (plane * 83492791);
    return (mixed >> 9) & 15;
  endfunction

  // Three soft ellipsoids over a speckled background, as a smooth organ-like scene.
  function automatic void make_structure_volume(int volume, int plane_count);
    int centre_line [3];
    int centre_sample [3];
    int centre_plane [3];
    int radius [3];
    int peak [3];
    int value;
    int distance;
    for (int blob = 0; blob < 3; blob++) begin
      centre_line[blob] = 14 + 18 * blob + 3 * volume;
      centre_sample[blob] = 30 + 34 * blob - 5 * volume;
      centre_plane[blob] = blob % 3;
      radius[blob] = 12 + 5 * blob;
      peak[blob] = 190 + 25 * blob;
    end
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int line = 0; line < PLANE_LINES; line++) begin
        for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
          value = 20 + structure_noise(line, sample, plane + 7 * volume);
          for (int blob = 0; blob < 3; blob++) begin
            distance = (line - centre_line[blob]) * (line - centre_line[blob]);
            distance += (sample - centre_sample[blob]) * (sample - centre_sample[blob]) / 4;
            distance += 16 * (plane - centre_plane[blob]) * (plane - centre_plane[blob]);
            distance = distance * 256 / (radius[blob] * radius[blob]);
            if (distance < 256) begin
              value += peak[blob] * (256 - distance) / 256;
            end
          end
          volume_planes[plane][line * LINE_SAMPLES + sample] = byte'((value > 255) ? 255 : value);
        end
      end
    end
  endfunction

  function automatic void make_random_volume(int plane_count);
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int index = 0; index < PLANE_SIZE; index++) begin
        volume_planes[plane][index] = byte'($urandom);
      end
    end
  endfunction

  // Bytes first, second, ~first, ~second twice, so that a ray two samples on reads the complement of
  // what the ray before it read.
  function automatic void put_stripe_word(int plane, int word, byte unsigned first, byte unsigned second);
    for (int pair = 0; pair < 4; pair++) begin
      volume_planes[plane][8 * word + 2 * pair] = (pair % 2 == 0) ? first : ~first;
      volume_planes[plane][8 * word + 2 * pair + 1] = (pair % 2 == 0) ? second : ~second;
    end
  endfunction

  function automatic void make_stripe_volume(int plane_count);
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int word = 0; word < PLANE_WORDS; word++) begin
        put_stripe_word(plane, word, byte'($urandom), byte'($urandom));
      end
    end
  endfunction

  // Stripe words of one line alternate with their complement, so that every bit of the stream flips
  // on every word of a line.
  function automatic void make_toggle_volume(int plane_count);
    byte unsigned first;
    byte unsigned second;
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int word = 0; word < PLANE_WORDS; word++) begin
        if (word % 16 == 0) begin
          first = byte'($urandom);
          second = byte'($urandom);
        end
        put_stripe_word(plane, word, (word % 2 == 0) ? first : ~first, (word % 2 == 0) ? second : ~second);
      end
    end
  endfunction

  function automatic logic [63:0] stream_word(int plane, int word);
    return plane_word(volume_planes[plane], word % PLANE_WORDS);
  endfunction

  // PARTITION PORT CHECKS
  // tb/compositor_ports_check.sv binds a check of slab read and plane times into every compositor.
  // Sign-off counts a bind as reaching inside the design, so only the project's own runs compile it
  // in, and they pass +port_checks so that a run without it fails. A volume's reads and planes all
  // fall between its first word and the next volume's, so the limits follow the view at each
  // volume's first word.
  int checked_volumes = 0;

  function automatic bit view_within_limit(view_t view);
    return view.col_line == 12'd8 && view.col_sample == 12'd0 && view.row_line == 12'd0 && view.row_sample == 12'd16
        && $signed(view.origin_line) >= 0 && $signed(view.origin_line) < 16 * PLANE_LINES
        && $signed(view.origin_sample) >= 0 && $signed(view.origin_sample) < 8 * LINE_SAMPLES
        && $signed(view.adv_line) >= -9 && $signed(view.adv_line) <= 9
        && $signed(view.adv_sample) >= -9 && $signed(view.adv_sample) <= 9;
  endfunction

  function automatic void arm_port_checks(view_t view);
    compositor_ports_pkg::volume_longest_plane = 0;
    if (view_within_limit(view)) begin
      compositor_ports_pkg::read_limit = slab_read_limit();
      compositor_ports_pkg::plane_bound = plane_cycles_bound();
      checked_volumes++;
    end else begin
      compositor_ports_pkg::read_limit = 0;
      compositor_ports_pkg::plane_bound = 0;
    end
  endfunction

  function automatic void print_port_figures();
    if ($test$plusargs("port_checks")) begin
      check(compositor_ports_pkg::attached, "no check bound into the compositors, +port_checks needs tb/compositor_ports_check.sv");
    end
    if (compositor_ports_pkg::reads_checked > 0) begin
      $display("FIGURE slab_read_cycles %0d", compositor_ports_pkg::longest_read);
    end
    if (compositor_ports_pkg::longest_unchecked_read > 0) begin
      $display("slab reads beyond the view limit: longest %0d cycles", compositor_ports_pkg::longest_unchecked_read);
    end
    if (compositor_ports_pkg::planes_checked > 0) begin
      $display("FIGURE partition_plane_cycles %0d", compositor_ports_pkg::longest_plane);
    end
    check(!compositor_ports_pkg::attached || checked_volumes == 0 || compositor_ports_pkg::planes_checked > 0,
          $sformatf("no partition plane seen at the ports in %0d volumes within the view limit", checked_volumes));
    error_count += compositor_ports_pkg::error_count;
  endfunction

  // PLANE STREAM
  bit stream_abort = 1'b0;
  int plane_throttle_percent = 0;
  int plane_gap_max = 0;
  bit measure_planes = 1'b0;
  longint word_cycle = 0;
  real word_time = 0.0;
  longint plane_start_cycle [BENCH_PLANES];
  longint plane_end_cycle [BENCH_PLANES];
  real plane_start_time [BENCH_PLANES];
  longint max_plane_cycles = 0;
  longint max_volume_gap_cycles = 0;
  int volume_gaps_measured = 0;
  longint previous_volume_end_cycle = -1;
  longint volume_first_cycle = 0;
  int volumes_started = 0;
  int plane_pace [BENCH_PLANES];               // earliest cycle of a plane's last word after its second, 0 for none
  longint second_word_cycle = 0;

  // Called just after a rising edge; returns just after the edge that took the word.
  task automatic send_word(input logic [63:0] data, input logic first, input logic last, output bit accepted);
    bit taken;
    accepted = 1'b0;
    while (plane_throttle_percent > 0 && $urandom_range(99) < plane_throttle_percent) begin
      plane_valid = 1'b0;
      next_core_cycle();
      if (stream_abort) begin
        return;
      end
    end
    plane_data = data;
    plane_first = first;
    plane_last = last;
    plane_valid = 1'b1;
    do begin
      taken = (plane_ready === 1'b1);
      next_core_cycle();
      if (stream_abort) begin
        plane_valid = 1'b0;
        return;
      end
    end while (!taken);
    accepted = 1'b1;
    word_cycle = core_cycle;
    word_time = $realtime;
  endtask

  task automatic stream_idle();
    plane_valid = 1'b0;
    plane_first = 1'b0;
    plane_last = 1'b0;
  endtask

  // Sends words 0 to word_count-1 of a stored plane, plane_last on last_word.
  task automatic drive_plane(input int plane, input bit first_flag, input int last_word, input int word_count, output bit completed);
    bit accepted;
    completed = 1'b0;
    for (int word = 0; word < word_count; word++) begin
      if (word == word_count - 1 && word > 0) begin
        while (core_cycle < second_word_cycle + plane_pace[plane]) begin
          plane_valid = 1'b0;
          next_core_cycle();
        end
      end
      send_word(stream_word(plane, word), first_flag && word == 0, word == last_word, accepted);
      if (!accepted) begin
        return;
      end
      if (word == 1) begin
        second_word_cycle = word_cycle;
      end
      if (word == 0) begin
        plane_start_cycle[plane] = word_cycle;
        plane_start_time[plane] = word_time;
        if (first_flag) begin
          // the drain must have read every ray, so only the output queue may be left
          if (expected_checked < expected_written && (!image_open || image_beat < IMAGE_SIZE - 512)) begin
            report_error($sformatf("volume started after %0d beats of the previous image", image_open ? image_beat : 0));
          end
          active_view = committed_view;
          active_volume_planes = effective_planes(register_volume_planes);
          arm_port_checks(active_view);
          volume_first_cycle = word_cycle;
          volumes_started++;
        end
      end
    end
    completed = 1'b1;
  endtask

  task automatic drive_volume(input int plane_count, output bit completed);
    bit plane_completed;
    completed = 1'b0;
    for (int plane = 0; plane < plane_count; plane++) begin
      if (plane_gap_max > 0) begin
        plane_valid = 1'b0;
        repeat ($urandom_range(plane_gap_max)) next_core_cycle();
      end
      drive_plane(plane, plane == 0, PLANE_WORDS - 1, PLANE_WORDS, plane_completed);
      if (!plane_completed) begin
        return;
      end
      plane_end_cycle[plane] = word_cycle;

      // A half is free only when its plane is done, and a plane takes at least 2,048 steps once full.
      if (plane >= 2 && plane_start_cycle[plane] < plane_end_cycle[plane - 2] + 2048) begin
        report_error($sformatf("plane %0d started %0d cycles after the last word of plane %0d, before its half can be free", plane, plane_start_cycle[plane] - plane_end_cycle[plane - 2], plane - 2));
      end
      if (measure_planes) begin
        if (plane == 0 && previous_volume_end_cycle >= 0) begin
          volume_gaps_measured++;
          if (plane_start_cycle[0] - previous_volume_end_cycle > max_volume_gap_cycles) begin
            max_volume_gap_cycles = plane_start_cycle[0] - previous_volume_end_cycle;
          end
        end
        if (plane > 0 && plane_start_cycle[plane] - plane_start_cycle[plane - 1] > max_plane_cycles) begin
          max_plane_cycles = plane_start_cycle[plane] - plane_start_cycle[plane - 1];
        end
      end
    end
    stream_idle();
    previous_volume_end_cycle = word_cycle;
    if (active_volume_planes != plane_count) begin
      report_error($sformatf("testbench: volume of %0d planes sent with VOLUME_PLANES at %0d", plane_count, active_volume_planes));
    end
    push_expected_image(plane_count);
    completed = 1'b1;
  endtask

  // One process drives the stream, so that the driver is built once; tests post requests to it.
  int stream_requests = 0;
  int stream_replies = 0;
  bit stream_whole_volume = 1'b0;
  int stream_plane_count = 0;
  int stream_plane_index = 0;
  bit stream_first_flag = 1'b0;
  int stream_last_word = 0;
  int stream_word_count = 0;
  bit stream_completed = 1'b0;

  initial begin
    forever begin
      wait (stream_requests != stream_replies);
      next_core_cycle();
      if (stream_whole_volume) begin
        drive_volume(stream_plane_count, stream_completed);
      end else begin
        drive_plane(stream_plane_index, stream_first_flag, stream_last_word, stream_word_count, stream_completed);
      end
      stream_replies++;
    end
  end

  // The start tasks return at once, so that a test can act while the stream runs.
  function automatic void start_volume(input int plane_count);
    stream_whole_volume = 1'b1;
    stream_plane_count = plane_count;
    stream_requests++;
  endfunction

  function automatic void start_plane(input int plane, input bit first_flag, input int last_word, input int word_count);
    stream_whole_volume = 1'b0;
    stream_plane_index = plane;
    stream_first_flag = first_flag;
    stream_last_word = last_word;
    stream_word_count = word_count;
    stream_requests++;
  endfunction

  task automatic finish_stream(output bit completed);
    wait (stream_replies == stream_requests);
    completed = stream_completed;
  endtask

  task automatic send_volume(input int plane_count, output bit completed);
    start_volume(plane_count);
    finish_stream(completed);
  endtask

  task automatic send_plane(input int plane, input bit first_flag, input int last_word, input int word_count, output bit completed);
    start_plane(plane, first_flag, last_word, word_count);
    finish_stream(completed);
  endtask

  task automatic finish_checked_volume();
    bit completed;
    finish_stream(completed);
    check(completed, "volume not accepted");
  endtask

  task automatic send_checked_volume(input int plane_count);
    bit completed;
    send_volume(plane_count, completed);
    check(completed, "volume not accepted");
  endtask

  // PIXEL SINK
  int pixel_throttle_percent = 0;
  int pixel_stall_left = 0;
  bit pixel_hold = 1'b0;
  bit pixel_hold_last = 1'b0;                  // holds each image's last beat at the port

  always @(posedge clk) begin
    #(core_drive_delay);
    if (pixel_hold || (pixel_hold_last && image_open && image_beat == IMAGE_SIZE - 1)) begin
      pix_tready = 1'b0;
    end else if (pixel_throttle_percent == 0) begin
      pix_tready = 1'b1;
    end else if (pixel_stall_left > 0) begin
      pix_tready = 1'b0;
      pixel_stall_left--;
    end else if ($urandom_range(999) < 4) begin
      pix_tready = 1'b0;
      pixel_stall_left = $urandom_range(150, 20);
    end else begin
      pix_tready = ($urandom_range(99) >= pixel_throttle_percent);
    end
  end

  // PIXEL CHECKER
  bit image_open = 1'b0;
  int image_beat = 0;
  int image_mismatches = 0;
  int images_received = 0;
  real image_first_pixel_time = 0.0;
  longint image_last_pixel_cycle = 0;
  bit pixel_held = 1'b0;
  logic [33:0] pixel_held_beat = '0;
  int core_release_edges = 100;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_release_edges = 0;
    end else if (core_release_edges < 100) begin
      core_release_edges++;
    end
  end

  // A beat moves on the rising edge after a falling edge that sees valid and ready.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (checks_armed && plane_ready !== 1'b0) begin
        report_error("plane_ready high during core reset");
      end
      if (checks_armed && pix_tvalid !== 1'b0) begin
        report_error("pix_tvalid high during core reset");
      end
      image_open = 1'b0;
      pixel_held = 1'b0;
    end else begin
      if (checks_armed && core_release_edges < 4 && plane_ready !== 1'b0) begin
        report_error($sformatf("plane_ready high %0d cycles after core reset release", core_release_edges));
      end
      if (checks_armed && ($isunknown(plane_ready) || $isunknown(pix_tvalid))) begin
        report_error("plane_ready or pix_tvalid unknown");
      end
      if (pixel_held) begin
        if (pix_tvalid !== 1'b1) begin
          report_error("pix_tvalid fell before the beat was taken");
        end else if ({pix_tdata, pix_tlast, pix_tuser} !== pixel_held_beat) begin
          report_error("pixel beat changed while pix_tready was low");
        end
      end
      pixel_held = (pix_tvalid === 1'b1 && pix_tready === 1'b0);
      pixel_held_beat = {pix_tdata, pix_tlast, pix_tuser};
      if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
        take_pixel();
      end
    end
  end

  function automatic void take_pixel();
    logic [31:0] expected;
    if (pix_tuser === 1'b1) begin
      if (image_open) begin
        report_error($sformatf("new image after %0d beats of the previous one", image_beat));
      end
      image_open = 1'b1;
      image_beat = 0;
      image_mismatches = 0;
      image_first_pixel_time = $realtime;
      if (expected_checked == expected_written) begin
        report_error("image sent with no volume to match");
      end
    end else if (!image_open) begin
      report_error("pixel beat outside an image");
      return;
    end
    if (pix_tlast !== ((image_beat % IMAGE_WIDTH) == IMAGE_WIDTH - 1)) begin
      report_error($sformatf("pix_tlast %b on beat %0d", pix_tlast, image_beat));
    end
    if (pix_tuser !== (image_beat == 0)) begin
      report_error($sformatf("pix_tuser %b on beat %0d", pix_tuser, image_beat));
    end
    if ($isunknown(pix_tdata)) begin
      report_error($sformatf("image %0d pixel (%0d, %0d) is %h, with unknown bits", images_received, image_beat % IMAGE_WIDTH, image_beat / IMAGE_WIDTH, pix_tdata));
    end
    if (expected_checked < expected_written) begin
      expected = expected_images[expected_checked % EXPECTED_SLOTS][image_beat];
      if (pix_tdata !== expected) begin
        image_mismatches++;
        if (image_mismatches <= 4) begin
          report_error($sformatf("image %0d pixel (%0d, %0d) is %h, model %h", images_received, image_beat % IMAGE_WIDTH, image_beat / IMAGE_WIDTH, pix_tdata, expected));
        end
      end
    end
    image_beat++;
    if (image_beat == IMAGE_SIZE) begin
      if (image_mismatches > 0) begin
        report_error($sformatf("image %0d has %0d wrong pixels", images_received, image_mismatches));
      end
      image_open = 1'b0;
      images_received++;
      image_last_pixel_cycle = core_cycle;
      image_done_set();
      if (expected_checked < expected_written) begin
        expected_checked++;
      end
    end
  endfunction

  task automatic wait_images(input int count, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (images_received < count && $realtime < limit) begin
      @(posedge clk);
    end
    check(images_received >= count, $sformatf("%0d images received, %0d expected", images_received, count));
  endtask

  // REGISTER HOST
  bit host_abort = 1'b0;
  logic previous_ack = 1'b0;
  logic previous_request = 1'b0;
  int register_raised = 0;                     // requests raised on the port
  longint register_request_cycle = 0;          // core cycle at the last rise of reg_req
  real register_request_time = -1.0;
  real register_ack_time = 0.0;                // host samples reg_ack high
  real register_done_time = 0.0;               // host samples reg_ack low again

  task automatic drive_register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    register_request_time = -1.0;
    next_register_cycle();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      next_register_cycle();
      waited++;
      if (host_abort) begin
        return;
      end
      if (waited > REGISTER_TIMEOUT) begin
        report_error("reg_ack stuck high before an access");
        return;
      end
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    register_request_cycle = core_cycle;
    register_request_time = $realtime;
    reg_req = 1'b1;
    register_raised++;
    waited = 0;
    do begin
      next_register_cycle();
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (rst_n === 1'b1) begin
        waited++;
      end
      if (waited > REGISTER_TIMEOUT) begin
        report_error($sformatf("no reg_ack for access to register %h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    register_ack_time = $realtime;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      next_register_cycle();
      if (host_abort) begin
        return;
      end
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        report_error($sformatf("reg_ack stays high after access to register %h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    register_done_time = $realtime;
    completed = 1'b1;
  endtask

  function automatic void update_mirror(logic [7:0] address, logic [31:0] data);
    case (address)
      REGISTER_VOLUME_PLANES: register_volume_planes = int'(data[6:0]);
      REGISTER_ORIGIN_LINE: pending_view.origin_line = data[11:0];
      REGISTER_ORIGIN_SAMPLE: pending_view.origin_sample = data[11:0];
      REGISTER_COL_LINE: pending_view.col_line = data[11:0];
      REGISTER_COL_SAMPLE: pending_view.col_sample = data[11:0];
      REGISTER_ROW_LINE: pending_view.row_line = data[11:0];
      REGISTER_ROW_SAMPLE: pending_view.row_sample = data[11:0];
      REGISTER_ADV_LINE: pending_view.adv_line = data[11:0];
      REGISTER_ADV_SAMPLE: pending_view.adv_sample = data[11:0];
      REGISTER_VIEW_COMMIT: committed_view = pending_view;
      REGISTER_RAMP: begin
        pending_view.ramp_low = data[7:0];
        pending_view.ramp_slope = data[15:8];
      end
      REGISTER_TINT: begin
        pending_view.tint_red = data[7:0];
        pending_view.tint_green = data[15:8];
        pending_view.tint_blue = data[23:16];
      end
      REGISTER_STOP_LEVEL: pending_view.stop_level = data[9:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] sign_extend(logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  // Read value of a register as the mirror holds it (STATUS excluded).
  function automatic logic [31:0] mirror_value(logic [7:0] address);
    case (address)
      REGISTER_ID: return IDENTIFICATION;
      REGISTER_VOLUME_PLANES: return 32'(register_volume_planes);
      REGISTER_ORIGIN_LINE: return sign_extend(pending_view.origin_line);
      REGISTER_ORIGIN_SAMPLE: return sign_extend(pending_view.origin_sample);
      REGISTER_COL_LINE: return sign_extend(pending_view.col_line);
      REGISTER_COL_SAMPLE: return sign_extend(pending_view.col_sample);
      REGISTER_ROW_LINE: return sign_extend(pending_view.row_line);
      REGISTER_ROW_SAMPLE: return sign_extend(pending_view.row_sample);
      REGISTER_ADV_LINE: return sign_extend(pending_view.adv_line);
      REGISTER_ADV_SAMPLE: return sign_extend(pending_view.adv_sample);
      REGISTER_RAMP: return {16'h0000, pending_view.ramp_slope, pending_view.ramp_low};
      REGISTER_TINT: return {8'h00, pending_view.tint_blue, pending_view.tint_green, pending_view.tint_red};
      REGISTER_STOP_LEVEL: return {22'h0, pending_view.stop_level};
      default: return 32'h0;
    endcase
  endfunction

  // One process drives the register port; a completed write updates the mirror there.
  int register_requests = 0;
  int register_replies = 0;
  bit register_busy = 1'b0;
  bit register_request_write = 1'b0;
  logic [7:0] register_request_address = '0;
  logic [31:0] register_request_data = '0;
  logic [31:0] register_reply_data = '0;
  bit register_reply_completed = 1'b0;
  real register_reply_time = 0.0;

  initial begin
    forever begin
      wait (register_requests != register_replies);
      drive_register_access(register_request_write, register_request_address, register_request_data, register_reply_data, register_reply_completed);
      if (register_reply_completed && register_request_write) begin
        update_mirror(register_request_address, register_request_data);
      end
      if (register_request_write && register_request_address == REGISTER_STATUS && register_request_data[STATUS_IMAGE_DONE]) begin
        image_done_cleared(register_reply_completed);
      end
      register_reply_time = $realtime;
      register_replies++;
    end
  end

  task automatic start_register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    while (register_busy) begin
      next_register_cycle();
    end
    register_busy = 1'b1;
    register_request_write = write;
    register_request_address = address;
    register_request_data = data;
    register_requests++;
  endtask

  task automatic finish_register_access(output logic [31:0] read_data, output bit completed);
    wait (register_replies == register_requests);
    read_data = register_reply_data;
    completed = register_reply_completed;
    register_busy = 1'b0;
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit completed);
    start_register_access(write, address, data);
    finish_register_access(read_data, completed);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_access(1'b1, address, data, ignored, completed);
    check(completed, $sformatf("write to register %h not completed", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, 32'h0, data, completed);
    check(completed, $sformatf("read of register %h not completed", address));
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    check(data === expected, $sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Bit 4 is compared with the mirror unless a last beat or a clear may have met the read.
  task automatic status_expect(input logic [3:0] expected, input string when);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    register_read(REGISTER_STATUS, data);
    value = {27'h0, image_done_expected, expected};
    mask = image_done_known(register_request_time) ? 32'hFFFF_FFFF : ~(32'h1 << STATUS_IMAGE_DONE);
    check((data & mask) === (value & mask), $sformatf("STATUS %h %s, expected %h%s", data, when, value,
          (mask[STATUS_IMAGE_DONE] ? "" : " with bit 4 either")));
  endtask

  // STATUS BIT 4 MIRROR
  // A clear that meets a last beat may leave either value, and so may a register-port reset that cuts
  // a clear short. The mirror is then unsure until the next clear, core reset or last beat.
  bit image_done_expected = 1'b0;
  bit image_done_unsure = 1'b0;
  real last_beat_time = -1.0;
  real last_core_reset_time = -1.0;

  function automatic void image_done_set();
    image_done_expected = 1'b1;
    image_done_unsure = 1'b0;
    last_beat_time = $realtime;
  endfunction

  function automatic void image_done_reset();
    image_done_expected = 1'b0;
    image_done_unsure = 1'b0;
    last_core_reset_time = $realtime;
  endfunction

  function automatic void image_done_cleared(bit completed);
    if (register_request_time < 0.0) begin
      return;
    end
    if (!completed) begin
      image_done_unsure = image_done_unsure || image_done_expected;
    end else if (last_beat_time >= register_request_time) begin
      image_done_unsure = 1'b1;
    end else begin
      image_done_expected = 1'b0;
      image_done_unsure = 1'b0;
    end
  endfunction

  function automatic bit image_done_known(real request_time);
    return !image_done_unsure && last_beat_time < request_time && last_core_reset_time < request_time;
  endfunction

  task automatic write_view(input view_t view);
    register_write(REGISTER_ORIGIN_LINE, sign_extend(view.origin_line));
    register_write(REGISTER_ORIGIN_SAMPLE, sign_extend(view.origin_sample));
    register_write(REGISTER_COL_LINE, sign_extend(view.col_line));
    register_write(REGISTER_COL_SAMPLE, sign_extend(view.col_sample));
    register_write(REGISTER_ROW_LINE, sign_extend(view.row_line));
    register_write(REGISTER_ROW_SAMPLE, sign_extend(view.row_sample));
    register_write(REGISTER_ADV_LINE, sign_extend(view.adv_line));
    register_write(REGISTER_ADV_SAMPLE, sign_extend(view.adv_sample));
    register_write(REGISTER_RAMP, {16'h0, view.ramp_slope, view.ramp_low});
    register_write(REGISTER_TINT, {8'h0, view.tint_blue, view.tint_green, view.tint_red});
    register_write(REGISTER_STOP_LEVEL, {22'h0, view.stop_level});
  endtask

  task automatic configure(input view_t view, input int planes);
    register_write(REGISTER_VOLUME_PLANES, 32'(planes));
    write_view(view);
    register_write(REGISTER_VIEW_COMMIT, 32'h1);
  endtask

  // reg_ack may change only on an edge that saw the request in the state that allows it.
  always @(negedge reg_clk) begin
    if (checks_armed) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0) begin
          report_error("reg_ack high during register-port reset");
        end
      end else begin
        if ($isunknown(reg_ack)) begin
          report_error("reg_ack unknown");
        end
        if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_request !== 1'b1) begin
          report_error("reg_ack rose with no request");
        end
        if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_request === 1'b1) begin
          report_error("reg_ack fell while reg_req was high");
        end
      end
    end
    previous_ack = reg_ack;
    previous_request = reg_req;
  end

  // TAP DRIVER
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tap_resets = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    int resets;
    resets = tap_resets;
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tap_resets != resets || tap_trst_n !== 1'b1) begin
      return;
    end
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0) begin
      report_error($sformatf("tap_tdo %b outside a shift state", tap_tdo));
    end
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic drive_tap_reset();
    bit tdo;
    repeat (5) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Capture and Shift to Update and back; a TAP reset on the way ends it.
  // A length of 0 goes from Capture straight to Exit1. A pause after some bits goes through Pause and
  // Exit2 back to Shift, and the last bit then leaves through Pause and Exit2 as well.
  task automatic drive_tap_shift(input bit instruction, input logic [31:0] data_in, input int length, input int pause_after, output logic [31:0] data_out, output bit completed);
    bit tdo;
    int resets;
    int select_steps;
    bit pausing;
    completed = 1'b0;
    data_out = '0;
    resets = tap_resets;
    check(tap_state == RUN_TEST_IDLE, "testbench: TAP access outside Run-Test/Idle");
    select_steps = instruction ? 2 : 1;
    pausing = (pause_after > 0 && pause_after < length);
    for (int step = 0; step < select_steps + 1; step++) begin
      tap_step(step < select_steps, 1'b0, tdo);
      if (tap_resets != resets) begin
        return;
      end
    end
    tap_step(length == 0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1 || (pausing && bit_index == pause_after - 1), data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
      if (tap_resets != resets) begin
        return;
      end
      if (pausing && (bit_index == pause_after - 1 || bit_index == length - 1)) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        if (bit_index != length - 1) begin
          tap_step(1'b0, 1'b0, tdo);
        end
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    completed = (tap_resets == resets);
  endtask

  // One process drives the TAP.
  int tap_requests = 0;
  int tap_replies = 0;
  bit tap_request_reset = 1'b0;
  bit tap_request_instruction = 1'b0;
  logic [31:0] tap_request_data = '0;
  int tap_request_length = 0;
  int tap_request_pause = 0;
  logic [31:0] tap_reply_data = '0;
  bit tap_reply_completed = 1'b0;

  initial begin
    forever begin
      wait (tap_requests != tap_replies);
      if (tap_request_reset) begin
        drive_tap_reset();
      end else begin
        drive_tap_shift(tap_request_instruction, tap_request_data, tap_request_length, tap_request_pause, tap_reply_data, tap_reply_completed);
      end
      tap_replies++;
    end
  end

  task automatic tap_reset_by_tms();
    tap_request_reset = 1'b1;
    tap_requests++;
    wait (tap_replies == tap_requests);
  endtask

  function automatic void start_tap_shift(input bit instruction, input logic [31:0] data_in, input int length);
    tap_request_reset = 1'b0;
    tap_request_instruction = instruction;
    tap_request_data = data_in;
    tap_request_length = length;
    tap_request_pause = 0;
    tap_requests++;
  endfunction

  function automatic void start_tap_paused_shift(input bit instruction, input logic [31:0] data_in, input int length, input int pause_after);
    tap_request_reset = 1'b0;
    tap_request_instruction = instruction;
    tap_request_data = data_in;
    tap_request_length = length;
    tap_request_pause = pause_after;
    tap_requests++;
  endfunction

  task automatic finish_tap_shift(output logic [31:0] data_out, output bit completed);
    wait (tap_replies == tap_requests);
    data_out = tap_reply_data;
    completed = tap_reply_completed;
  endtask

  task automatic tap_shift(input bit instruction, input logic [31:0] data_in, input int length, output logic [31:0] data_out, output bit completed);
    start_tap_shift(instruction, data_in, length);
    finish_tap_shift(data_out, completed);
  endtask

  task automatic tap_paused_shift(input bit instruction, input logic [31:0] data_in, input int length, input int pause_after, output logic [31:0] data_out);
    bit completed;
    start_tap_paused_shift(instruction, data_in, length, pause_after);
    finish_tap_shift(data_out, completed);
    check(completed, "TAP shift through Pause not completed");
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    bit completed;
    tap_shift(1'b1, 32'(instruction), 4, captured, completed);
    check(completed && captured[3:0] === 4'b0001, $sformatf("Capture-IR gave %b", captured[3:0]));
  endtask

  task automatic tap_data(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    bit completed;
    tap_shift(1'b0, data_in, length, data_out, completed);
    check(completed, "TAP data shift not completed");
  endtask

  task automatic idcode_expect(input string when);
    logic [31:0] data;
    tap_data(32'h0, 32, data);
    check(data === IDCODE_VALUE, $sformatf("IDCODE %h %s", data, when));
  endtask

  // Returns {refused, fail, done, busy} and shifts in the request bit.
  task automatic memory_test_access(input bit request, output logic [3:0] result);
    logic [31:0] data;
    tap_data({31'h0, request}, 4, data);
    result = data[3:0];
  endtask

  int tap_reset_edges = 0;

  always @(posedge tap_tck) begin
    if (tap_trst_n !== 1'b1) begin
      tap_reset_edges++;
      if (checks_armed && tap_reset_edges >= 2 && tap_tdo !== 1'b0) begin
        report_error("tap_tdo not 0 during TAP reset");
      end
    end else begin
      tap_reset_edges = 0;
    end
  end

  // RESETS
  function automatic void core_reset_on();
    stream_abort = 1'b1;
    rst_n = 1'b0;
    image_done_reset();
    drop_expected_images();
    pending_view = reset_view();
    committed_view = reset_view();
    register_volume_planes = 64;
    previous_volume_end_cycle = -1;
  endfunction

  function automatic void core_reset_off();
    rst_n = 1'b1;
    stream_abort = 1'b0;
  endfunction

  function automatic void register_reset_on();
    host_abort = 1'b1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
  endfunction

  function automatic void register_reset_off();
    reg_rst_n = 1'b1;
    host_abort = 1'b0;
  endfunction

  function automatic void tap_reset_on();
    tap_resets++;
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tap_tms = 1'b1;
  endfunction

  // Clock edges and bench actions fall on a grid of 5 ps or coarser. Resets are asserted 13 ps off it,
  // so that no check samples a port in the same instant as the reset reaches it.
  localparam real RESET_SKEW = 0.013;

  task automatic assert_core_reset(input real length);
    #(RESET_SKEW);
    core_reset_on();
    #(length);
    core_reset_off();
  endtask

  task automatic assert_register_reset(input real length);
    #(RESET_SKEW);
    register_reset_on();
    #0.001;
    check(reg_ack === 1'b0, "reg_ack did not fall at once on register-port reset");
    #(length - 0.001);
    register_reset_off();
  endtask

  task automatic assert_tap_reset(input real length);
    #(RESET_SKEW);
    tap_reset_on();
    #(length);
    tap_trst_n = 1'b1;
  endtask

  // All three at once, each released after its own minimum length.
  task automatic assert_all_resets();
    #(RESET_SKEW);
    core_reset_on();
    register_reset_on();
    tap_reset_on();
    #(CORE_RESET_NS);
    core_reset_off();
    register_reset_off();
    #(TAP_RESET_NS - CORE_RESET_NS);
    tap_trst_n = 1'b1;
  endtask

  // Waits for the core reset to pass the register port's synchronizer.
  task automatic settle_after_reset();
    repeat (4) @(posedge reg_clk);
    repeat (3) @(posedge tap_tck);
  endtask

  // VIEWS
  function automatic view_t position_view(int origin_line, int origin_sample, int adv_line, int adv_sample);
    view_t view;
    view = reset_view();
    view.origin_line = 12'(origin_line);
    view.origin_sample = 12'(origin_sample);
    view.adv_line = 12'(adv_line);
    view.adv_sample = 12'(adv_sample);
    return view;
  endfunction

  function automatic view_t random_view_settings(view_t view);
    view.ramp_low = 8'($urandom_range(24));
    view.ramp_slope = 8'($urandom_range(3, 1));
    view.tint_red = 8'($urandom_range(255, 64));
    view.tint_green = 8'($urandom_range(255, 64));
    view.tint_blue = 8'($urandom_range(255, 64));
    view.stop_level = 10'($urandom_range(1023, 900));
    return view;
  endfunction

  function automatic view_t workload_view();
    view_t view;
    view = position_view(0, 8, 4, -3);
    view.ramp_low = 8'd48;
    view.ramp_slope = 8'd6;
    view.tint_red = 8'd255;
    view.tint_green = 8'd180;
    view.tint_blue = 8'd120;
    view.stop_level = 10'd960;
    return view;
  endfunction

  // Renders one volume and waits for its image.
  task automatic render_checked_volume(input int plane_count);
    int target;
    target = images_received + 1;
    send_checked_volume(plane_count);
    wait_images(target, 400_000.0);
  endtask

  task automatic print_plane_figures();
    $display("FIGURE plane_cycles %0d", max_plane_cycles);
    if (volume_gaps_measured > 0) begin
      $display("FIGURE volume_gap_cycles %0d", max_volume_gap_cycles);
    end
    check(max_plane_cycles <= plane_cycles_bound(), $sformatf("plane_cycles %0d over the bound of %0d", max_plane_cycles, plane_cycles_bound()));
    check(max_plane_cycles <= PLANE_CYCLES_LIMIT, $sformatf("plane_cycles %0d over the limit of %0d", max_plane_cycles, PLANE_CYCLES_LIMIT));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    configure(workload_view(), 4);
    measure_planes = 1'b1;
    make_structure_volume(0, 4);
    start_cycle = core_cycle;
    send_checked_volume(4);
    $display("workload volume 0: %0d of %0d rays stopped", model_stopped_rays, IMAGE_SIZE);
    make_structure_volume(1, 4);
    send_checked_volume(4);
    $display("workload volume 1: %0d of %0d rays stopped", model_stopped_rays, IMAGE_SIZE);
    wait_images(2, 600_000.0);
    print_plane_figures();
    $display("FIGURE cycles %0d", image_last_pixel_cycle - start_cycle);
  endtask

  // TEST: POWER VIRUS
  // The virus takes toggle samples and ramp slope 2. The first virus (random samples, slope 1) and
  // the stripes are kept as candidates for the ranking. Slope 2 doubles every sample's opacity,
  // and still no ray reaches the stop level.
  typedef enum int {RANDOM_SAMPLES, STRIPE_SAMPLES, TOGGLE_SAMPLES} virus_samples_t;

  task automatic test_virus(input virus_samples_t samples, input logic [7:0] ramp_slope);
    view_t view;
    real start_time;
    view = position_view(0, 0, 9, 9);
    view.ramp_low = 8'd0;
    view.ramp_slope = ramp_slope;
    view.stop_level = 10'd1023;
    configure(view, 4);
    measure_planes = 1'b1;
    case (samples)
      RANDOM_SAMPLES: make_random_volume(4);
      STRIPE_SAMPLES: make_stripe_volume(4);
      TOGGLE_SAMPLES: make_toggle_volume(4);
    endcase
    send_checked_volume(4);
    start_time = plane_start_time[2];
    wait_images(1, 400_000.0);
    print_plane_figures();
    $display("FIGURE virus_start_ns %0.0f", start_time);
    $display("FIGURE virus_end_ns %0.0f", image_first_pixel_time);
    check(model_stopped_rays == 0, "testbench: a virus ray reached the stop level");
  endtask

  // TEST: VIEWS AT THE LIMIT
  task automatic test_views();
    view_t view;
    int origin_line [4] = '{0, 0, 640, 320};
    int origin_sample [4] = '{0, 16, 0, 800};
    int adv_line [4] = '{9, -9, 9, -9};
    int adv_sample [4] = '{9, -9, -9, 9};
    int target;
    target = 0;
    for (int index = 0; index < 4; index++) begin
      view = random_view_settings(position_view(origin_line[index], origin_sample[index], adv_line[index], adv_sample[index]));
      configure(view, 4);
      make_random_volume(4);
      measure_planes = 1'b1;
      send_checked_volume(4);
      target++;
    end

    // rotated view far beyond the limit, so the window and the clamp cut samples
    view = random_view_settings(position_view(-40, 600, 43, -150));
    view.col_line = 12'd6;
    view.col_sample = 12'd3;
    view.row_line = -12'sd2;
    view.row_sample = 12'd17;
    configure(view, 2);
    make_random_volume(2);
    measure_planes = 1'b0;
    send_checked_volume(2);
    target++;

    // All partitions on the same lines and a new line pair on every row, so that every step fetches
    // four words and the four partitions meet on one bank pair. The request queues of the top and of
    // the partitions fill and the credits run out.
    view = random_view_settings(position_view(0, 4, 40, -100));
    view.col_line = 12'd0;
    view.col_sample = 12'd8;
    view.row_line = 12'd16;
    view.row_sample = 12'd0;
    view.ramp_low = 8'd120;
    view.ramp_slope = 8'd1;
    view.stop_level = 10'd1023;
    configure(view, 2);
    make_random_volume(2);
    send_checked_volume(2);
    target++;

    // Two lines a row, both lines of the pair weighted alike and the two samples a word apart, so that
    // every row fetches two words on each port and every word fetched reaches the image.
    view = position_view(8, 4, 0, 128);
    view.col_line = 12'd0;
    view.col_sample = 12'd6;
    view.row_line = 12'd32;
    view.row_sample = 12'd0;
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'd1;
    view.stop_level = 10'd1023;
    configure(view, 2);
    make_random_volume(2);
    send_checked_volume(2);
    target++;

    // All partitions on the same lines, one and a half lines and three samples a row. A port pushes
    // no word, one or two in a step while its request queue stays nearly full, so the second word of
    // a jump is written to every queue entry up to the last ones.
    view = position_view(0, 4, 40, -100);
    view.col_line = 12'd0;
    view.col_sample = 12'd8;
    view.row_line = 12'd24;
    view.row_sample = 12'd24;
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'd1;
    view.stop_level = 10'd1023;
    configure(view, 2);
    make_random_volume(2);
    send_checked_volume(2);
    target++;
    wait_images(target, 1_200_000.0);
    print_plane_figures();
  endtask

  // TEST: GAPS AT PLANE STARTS
  // Each plane holds its last word back one cycle more than the plane before, so that plane starts
  // fall at every distance from the previous plane's end. The reference is the plane's second word,
  // since the first can enter the write queue before the plane's half is free.
  task automatic test_plane_gaps();
    view_t view;
    longint render_cycles;
    view = position_view(32, 16, 0, 0);
    view.ramp_low = 8'd100;
    view.ramp_slope = 8'd1;
    view.stop_level = 10'd1023;
    configure(view, 4);
    make_random_volume(4);
    send_checked_volume(4);
    render_cycles = plane_start_cycle[3] - plane_start_cycle[2];
    $display("plane period %0d cycles", render_cycles);
    register_write(REGISTER_VOLUME_PLANES, 32'(BENCH_PLANES));
    make_random_volume(BENCH_PLANES);
    for (int plane = 0; plane < BENCH_PLANES; plane++) begin
      plane_pace[plane] = int'(render_cycles) - 12 + plane;
    end
    send_checked_volume(BENCH_PLANES);
    wait_images(2, 1_000_000.0);
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    view_t view;
    plane_throttle_percent = $urandom_range(60, 15);
    plane_gap_max = 400;
    pixel_throttle_percent = $urandom_range(60, 20);
    $display("beamformer idle %0d%%, sink idle %0d%%", plane_throttle_percent, pixel_throttle_percent);
    view = random_view_settings(position_view($urandom_range(200), $urandom_range(200), $urandom_range(18) - 9, $urandom_range(18) - 9));
    configure(view, 3);
    make_random_volume(3);
    send_checked_volume(3);
    register_write(REGISTER_VOLUME_PLANES, 32'd2);
    make_structure_volume(seed, 2);
    send_checked_volume(2);
    wait_images(2, 1_200_000.0);

    // The sink stops on the last beats of an image while the next volume streams and renders, so its
    // drain must wait until the image before it has left.
    plane_throttle_percent = 0;
    plane_gap_max = 0;
    register_write(REGISTER_VOLUME_PLANES, 32'd1);
    make_random_volume(1);
    send_checked_volume(1);
    wait (image_open && image_beat >= IMAGE_SIZE - 6);
    pixel_hold = 1'b1;
    make_random_volume(1);
    send_checked_volume(1);
    repeat (3000) @(posedge clk);
    status_expect(4'b0110, "with the sink stopped and the next volume rendered");
    check(images_received == 2, "image finished with the sink stopped");
    pixel_hold = 1'b0;
    wait_images(4, 400_000.0);
  endtask

  // TEST: REGISTER PORT
  task automatic test_registers();
    logic [31:0] data;
    view_t view_a;
    view_t view_b;
    view_t view_c;
    logic [7:0] readable [14] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A};

    // reset values
    for (int index = 0; index < 14; index++) begin
      register_expect(readable[index], (readable[index] == REGISTER_STATUS) ? 32'h0 : mirror_value(readable[index]));
    end
    register_expect(REGISTER_STOP_LEVEL, 32'd1020);
    register_expect(REGISTER_VOLUME_PLANES, 32'd64);
    register_expect(REGISTER_RAMP, 32'h0000_0400);
    register_expect(REGISTER_TINT, 32'h00FF_FFFF);
    register_expect(8'h03, 32'h0);
    register_expect(8'h1C, 32'h0);
    register_expect(8'hFF, 32'h0);

    // writes and sign extension
    register_write(8'h03, 32'hFFFF_FFFF);
    register_expect(8'h03, 32'h0);
    register_write(REGISTER_ID, 32'h1234_5678);
    register_expect(REGISTER_ID, IDENTIFICATION);
    register_write(REGISTER_ORIGIN_LINE, 32'h0000_0FFF);
    register_expect(REGISTER_ORIGIN_LINE, 32'hFFFF_FFFF);
    register_write(REGISTER_ORIGIN_SAMPLE, 32'h0000_07FF);
    register_expect(REGISTER_ORIGIN_SAMPLE, 32'h0000_07FF);
    register_write(REGISTER_ADV_SAMPLE, 32'hFFFF_F800);
    register_expect(REGISTER_ADV_SAMPLE, 32'hFFFF_F800);
    register_write(REGISTER_STOP_LEVEL, 32'h0000_0155);
    register_expect(REGISTER_STOP_LEVEL, 32'h0000_0155);
    register_write(REGISTER_TINT, 32'h00A5_5A3C);
    register_expect(REGISTER_TINT, 32'h00A5_5A3C);
    register_expect(REGISTER_VIEW_COMMIT, 32'h0);
    register_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    status_expect(4'b0000, "after a write of ones");

    // view A for volume 1, committed before it
    view_a = random_view_settings(position_view(48, 32, 5, -4));
    configure(view_a, 2);
    register_expect(REGISTER_VOLUME_PLANES, 32'd2);
    make_random_volume(2);
    plane_throttle_percent = 70;
    view_b = random_view_settings(position_view(16, 96, -7, 6));
    view_c = random_view_settings(position_view(100, 100, 2, 2));

    // view B committed and view C left pending while volume 1 streams
    start_volume(2);
    wait (volumes_started > 0);
    status_expect(4'b0010, "while a volume streams");
    write_view(view_b);
    register_write(REGISTER_VOLUME_PLANES, 32'd3);
    register_write(REGISTER_VIEW_COMMIT, 32'h0);
    write_view(view_c);
    finish_checked_volume();
    plane_throttle_percent = 0;
    wait (image_open);
    status_expect(4'b0110, "while draining");
    wait_images(1, 300_000.0);
    status_expect(4'b0000, "after the last pixel");

    // volume 2 takes view B and three planes
    for (int index = 3; index < 11; index++) begin
      register_expect(readable[index], mirror_value(readable[index]));
    end
    make_random_volume(3);
    render_checked_volume(3);
    check(active_view.origin_sample == view_b.origin_sample && active_view.tint_blue == view_b.tint_blue, "testbench: volume 2 did not take view B");

    // VOLUME_PLANES of 0 acts as 1, with view C committed now
    register_write(REGISTER_VOLUME_PLANES, 32'd0);
    register_write(REGISTER_VIEW_COMMIT, 32'h1);
    make_random_volume(1);
    render_checked_volume(1);
  endtask

  // TEST: FRAMING
  task automatic framing_error_expect(input string when);
    status_expect(4'b0001, when);
    register_write(REGISTER_STATUS, 32'h0000_0000);
    status_expect(4'b0001, {when, ", after a write of 0"});
    register_write(REGISTER_STATUS, 32'h0000_0001);
    status_expect(4'b0000, {when, ", after a write of 1"});
  endtask

  task automatic test_framing();
    bit completed;
    view_t view;
    view = random_view_settings(position_view(24, 40, 3, 5));
    configure(view, 2);

    // words before any plane_first are discarded
    make_random_volume(2);
    send_plane(1, 1'b0, 99, 100, completed);
    stream_idle();
    render_checked_volume(2);
    status_expect(4'b0000, "after a clean volume");

    // early plane_last, late plane_last, and a volume without plane_first
    send_plane(0, 1'b1, 500, 501, completed);
    send_plane(1, 1'b0, 1023, 1024, completed);
    stream_idle();
    framing_error_expect("after an early plane_last");
    send_plane(0, 1'b1, 1100, 1101, completed);
    send_plane(1, 1'b0, 1023, 1024, completed);
    stream_idle();
    framing_error_expect("after a late plane_last");
    make_random_volume(2);
    render_checked_volume(2);
    status_expect(4'b0000, "after the volume that follows framing errors");
    send_plane(0, 1'b0, 1023, 1024, completed);
    send_plane(1, 1'b0, 1023, 1024, completed);
    stream_idle();
    framing_error_expect("after a volume without plane_first");
    make_random_volume(2);
    render_checked_volume(2);

    // plane_first in mid-plane and at a plane boundary of a volume
    send_plane(0, 1'b1, 1023, 1024, completed);
    send_plane(1, 1'b0, 1023, 300, completed);
    make_random_volume(2);
    render_checked_volume(2);
    framing_error_expect("after plane_first in mid-plane");
    send_plane(0, 1'b1, 1023, 1024, completed);
    make_random_volume(2);
    render_checked_volume(2);
    framing_error_expect("after plane_first at a plane boundary");

    // core reset in mid-plane
    start_plane(0, 1'b1, 1023, 1024);
    repeat (500) @(posedge clk);
    assert_core_reset(CORE_RESET_NS);
    finish_stream(completed);
    stream_idle();
    check(!completed, "plane completed across a core reset");
    status_expect(4'b0000, "after a core reset");
    configure(view, 2);
    send_plane(1, 1'b0, 1023, 1024, completed);
    stream_idle();
    make_random_volume(2);
    render_checked_volume(2);
  endtask

  // TEST: TAP AND MEMORY TEST
  real last_busy_time = 0.0;

  // The request crosses two clock domains, so the first polls may still show the previous result.
  task automatic memory_test_request(output logic [3:0] result);
    logic [3:0] previous;
    memory_test_access(1'b1, previous);
    for (int polls = 0; polls < 6; polls++) begin
      memory_test_access(1'b0, result);
      if (result === 4'b0001 || (result === 4'b1000 && previous !== 4'b1000)) begin
        break;
      end
    end
  endtask

  // A poll that shows busy was captured after its start, so the test was running at that start.
  task automatic memory_test_finish(input string when);
    logic [3:0] result;
    memory_test_wait(result);
    check(result === 4'b0010, $sformatf("memory test %s ends with %b, expected done", when, result));
  endtask

  task automatic memory_test_wait(output logic [3:0] result);
    real poll_time;
    result = 4'b0001;
    for (int polls = 0; polls < 400 && result[0] === 1'b1; polls++) begin
      poll_time = $realtime;
      memory_test_access(1'b0, result);
      if (result[0] === 1'b1) begin
        last_busy_time = poll_time;
      end
    end
  endtask

  task automatic test_tap();
    logic [31:0] data;
    logic [3:0] result;
    view_t view;
    int started;
    int target;

    // IDCODE after reset, BYPASS for other codes
    tap_reset_by_tms();
    idcode_expect("after TAP reset");
    tap_instruction(INSTRUCTION_BYPASS);
    tap_data(32'h0000_00B5, 9, data);
    check(data[8:0] === 9'h16A, $sformatf("BYPASS gave %h", data[8:0]));
    tap_instruction(4'h3);
    tap_data(32'h0000_0001, 2, data);
    check(data[1:0] === 2'b10, $sformatf("code 3 is not BYPASS: %b", data[1:0]));
    tap_instruction(INSTRUCTION_IDCODE);
    idcode_expect("selected by instruction");

    // scans through Pause and Exit2, and scans that skip Shift
    tap_paused_shift(1'b1, 32'(INSTRUCTION_BYPASS), 4, 2, data);
    check(data[3:0] === 4'b0001, $sformatf("Capture-IR through Pause gave %b", data[3:0]));
    tap_paused_shift(1'b0, 32'h0000_00B5, 9, 4, data);
    check(data[8:0] === 9'h16A, $sformatf("BYPASS through Pause gave %h", data[8:0]));
    tap_paused_shift(1'b1, 32'h0, 0, 0, data);
    tap_paused_shift(1'b0, 32'h0, 0, 0, data);
    tap_paused_shift(1'b0, 32'h0, 32, 11, data);
    check(data === IDCODE_VALUE, $sformatf("IDCODE %h through Pause, after an instruction scan without Shift", data));

    // memory test while idle, with a volume waiting at the stream
    view = random_view_settings(position_view(8, 8, -6, 7));
    configure(view, 2);
    tap_instruction(INSTRUCTION_MBIST);
    memory_test_access(1'b0, result);
    check(result === 4'b0000, $sformatf("memory-test register %b before any request", result));
    memory_test_request(result);
    check(result === 4'b0001, $sformatf("memory test while idle gives %b, expected busy", result));
    status_expect(4'b1000, "while the memory test runs");
    make_random_volume(2);
    target = images_received + 1;
    start_volume(2);
    memory_test_finish("while idle");
    finish_checked_volume();
    check(plane_start_time[0] > last_busy_time, "plane word accepted while the memory test was busy");
    wait_images(target, 300_000.0);
    status_expect(4'b0000, "after the memory test and a volume");

    // request in mid-volume is refused and the image is unharmed
    make_random_volume(2);
    target = images_received + 1;
    started = volumes_started;
    start_volume(2);
    wait_volume_start(started, 300);
    memory_test_request(result);
    check(result === 4'b1000, $sformatf("memory test in mid-volume gives %b, expected refused", result));
    finish_checked_volume();
    wait_images(target, 300_000.0);

    // a TAP reset leaves a running memory test alone
    memory_test_request(result);
    check(result === 4'b0001, $sformatf("second memory test gives %b, expected busy", result));
    assert_tap_reset(TAP_RESET_NS);
    tap_reset_by_tms();
    idcode_expect("after TAP reset during a memory test");
    tap_instruction(INSTRUCTION_MBIST);

    // a further request while the test runs must not disturb it
    memory_test_access(1'b1, result);
    check(result[0] === 1'b1, $sformatf("memory test not busy after a TAP reset: %b", result));
    memory_test_wait(result);
    check(result[2:0] === 3'b010, $sformatf("memory test with a request while busy ends with %b, expected done", result));
    make_random_volume(2);
    render_checked_volume(2);
  endtask

  // TEST: RESETS IN TRAFFIC
  task automatic wait_volume_start(input int started, input int cycles);
    while (volumes_started == started) begin
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  task automatic test_resets();
    view_t view;
    logic [31:0] data;
    logic [3:0] result;
    bit completed;
    int started;
    int target;
    real release_time;

    view = random_view_settings(position_view(16, 24, 5, -6));
    configure(view, 2);
    tap_reset_by_tms();
    tap_instruction(INSTRUCTION_BYPASS);

    // core reset while a plane streams; the TAP keeps its instruction
    make_random_volume(2);
    started = volumes_started;
    start_volume(2);
    wait_volume_start(started, 400);
    assert_core_reset(CORE_RESET_NS);
    finish_stream(completed);
    stream_idle();
    check(!completed, "volume completed across a core reset");
    register_expect(REGISTER_VOLUME_PLANES, 32'd64);
    tap_data(32'h1, 2, data);
    check(data[1:0] === 2'b10, "core reset changed the TAP instruction");
    configure(view, 2);
    render_checked_volume(2);

    // core reset while the last plane renders
    make_random_volume(2);
    send_checked_volume(2);
    target = images_received;
    repeat (600) @(posedge clk);
    assert_core_reset(CORE_RESET_NS);
    configure(view, 2);
    render_checked_volume(2);
    check(images_received == target + 1, "image of a volume reset while rendering");

    // core reset while draining, then a register access in the first cycle after it
    make_random_volume(2);
    send_checked_volume(2);
    wait (image_open && image_beat > 1000);
    assert_core_reset(CORE_RESET_NS);
    register_expect(REGISTER_VOLUME_PLANES, 32'd64);
    configure(view, 2);
    render_checked_volume(2);

    // a register write started during a core reset waits for its end
    #(RESET_SKEW);
    core_reset_on();
    #20.0;
    start_register_access(1'b1, REGISTER_VOLUME_PLANES, 32'd3);
    #(6.0 * CORE_RESET_NS);
    core_reset_off();
    release_time = $realtime;
    finish_register_access(data, completed);
    check(completed && register_reply_time > release_time, "register write finished during a core reset");
    register_expect(REGISTER_VOLUME_PLANES, 32'd3);

    // words offered from the first cycle after a core reset, without plane_first
    assert_core_reset(CORE_RESET_NS);
    make_random_volume(2);
    start_plane(1, 1'b0, 1023, 1024);
    configure(view, 2);
    finish_stream(completed);
    stream_idle();
    render_checked_volume(2);

    // register-port reset during an access, while a volume renders
    make_random_volume(2);
    target = images_received + 1;
    start_volume(2);
    start_register_access(1'b1, REGISTER_ORIGIN_LINE, 32'h0000_0123);
    repeat (3) @(posedge reg_clk);
    #7.0;
    assert_register_reset(REGISTER_RESET_NS);
    finish_register_access(data, completed);
    register_read(REGISTER_ORIGIN_LINE, data);
    check(data === 32'h0000_0123 || data === mirror_value(REGISTER_ORIGIN_LINE), $sformatf("ORIGIN_LINE %h after a register-port reset", data));
    register_write(REGISTER_ORIGIN_LINE, 32'h0000_0123);
    register_expect(REGISTER_ORIGIN_LINE, 32'h0000_0123);
    register_expect(REGISTER_VOLUME_PLANES, 32'd2);
    finish_checked_volume();
    wait_images(target, 300_000.0);

    // access in the first register-port cycle after its reset
    assert_register_reset(REGISTER_RESET_NS);
    register_expect(REGISTER_ID, IDENTIFICATION);

    // TAP reset during a data shift, while a volume renders
    make_random_volume(2);
    target = images_received + 1;
    start_volume(2);
    start_tap_shift(1'b0, 32'h0, 32);
    repeat (6) @(posedge tap_tck);
    #31.0;
    assert_tap_reset(TAP_RESET_NS);
    finish_tap_shift(data, completed);
    tap_reset_by_tms();
    idcode_expect("after a TAP reset during a shift");
    register_expect(REGISTER_VOLUME_PLANES, 32'd2);
    finish_checked_volume();
    wait_images(target, 300_000.0);

    // core reset during a memory test stops it
    tap_instruction(INSTRUCTION_MBIST);
    memory_test_request(result);
    check(result === 4'b0001, $sformatf("memory test gives %b, expected busy", result));
    assert_core_reset(CORE_RESET_NS);
    settle_after_reset();
    memory_test_access(1'b0, result);
    check(result[0] === 1'b0, "memory test still busy after a core reset");
    status_expect(4'b0000, "after a core reset during a memory test");

    // memory test again after the reset
    // A controller that the reset left running would ignore this start and run its own march against
    // the functional pins, which ends in a fail rather than a hang.
    memory_test_request(result);
    check(result === 4'b0001, $sformatf("memory test after a core reset gives %b, expected busy", result));
    memory_test_finish("after a core reset during a memory test");

    // every reset at its minimum length, together, in traffic
    configure(view, 2);
    make_random_volume(2);
    started = volumes_started;
    start_volume(2);
    wait_volume_start(started, 700);
    assert_all_resets();
    finish_stream(completed);
    stream_idle();
    tap_reset_by_tms();
    idcode_expect("after all resets together");
    register_expect(REGISTER_ID, IDENTIFICATION);
    configure(view, 2);
    make_random_volume(2);
    render_checked_volume(2);
  endtask

  // TEST: RESETS ACROSS A REGISTER HANDSHAKE
  // Each point starts one access and asserts a reset a little later, stepping through a whole transfer.
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    bit write;
    real offset;
    real reset_time;
    real acknowledge_time;
    view_t view;

    // core reset
    for (int point = 0; point < 56; point++) begin
      offset = 3.0 + 10.3 * point;
      write = (point % 2 == 0);
      old_value = 32'(5 + point % 7);
      new_value = 32'(40 + point % 11);
      register_write(REGISTER_VOLUME_PLANES, old_value);
      reset_time = 0.0;
      acknowledge_time = 0.0;
      start_register_access(write, REGISTER_VOLUME_PLANES, new_value);
      @(posedge reg_clk);
      #(offset);
      reset_time = $realtime + RESET_SKEW;
      assert_core_reset(CORE_RESET_NS);
      finish_register_access(data, completed);
      acknowledge_time = register_reply_time;
      check(completed, $sformatf("access at core-reset offset %0.1f ns not completed", offset));
      if (!write) begin
        check(data === old_value || (data === 32'd64 && acknowledge_time > reset_time), $sformatf("read at core-reset offset %0.1f ns gave %h", offset, data));
      end
      register_read(REGISTER_VOLUME_PLANES, data);
      if (write) begin
        check(data === 32'd64 || (data === new_value && acknowledge_time > reset_time), $sformatf("write at core-reset offset %0.1f ns left %h", offset, data));
      end else begin
        check(data === 32'd64, $sformatf("register %h after core reset at offset %0.1f ns", data, offset));
      end
    end

    // register-port reset
    register_write(REGISTER_VOLUME_PLANES, 32'd2);
    register_write(REGISTER_STOP_LEVEL, 32'd1000);
    for (int point = 0; point < 44; point++) begin
      offset = 1.0 + 13.7 * point;
      write = (point % 2 == 0);
      old_value = mirror_value(REGISTER_ORIGIN_SAMPLE);
      new_value = 32'(point * 37 + 11);
      start_register_access(write, REGISTER_ORIGIN_SAMPLE, new_value);
      @(posedge reg_clk);
      #(offset);
      assert_register_reset(REGISTER_RESET_NS);
      finish_register_access(data, completed);
      if (completed && !write) begin
        check(data === old_value, $sformatf("read at register-reset offset %0.1f ns gave %h", offset, data));
      end
      register_read(REGISTER_ORIGIN_SAMPLE, data);
      if (write) begin
        check(data === old_value || data === new_value, $sformatf("write at register-reset offset %0.1f ns left %h", offset, data));
        register_write(REGISTER_ORIGIN_SAMPLE, new_value);
      end else begin
        check(data === old_value, $sformatf("read at register-reset offset %0.1f ns changed the register to %h", offset, data));
      end
      register_expect(REGISTER_VOLUME_PLANES, 32'd2);
      register_expect(REGISTER_STOP_LEVEL, 32'd1000);
      register_expect(REGISTER_ID, IDENTIFICATION);
    end

    // all resets at minimum length, then normal work
    assert_all_resets();
    tap_reset_by_tms();
    idcode_expect("after the sweep");
    for (int index = 0; index < 12; index++) begin
      register_expect(8'h10 + 8'(index), mirror_value(8'h10 + 8'(index)));
    end

    // The first volume since power-up has the stop level at 0, so every ray is stopped from its start,
    // no slab word is ever fetched, and every pixel drains the start state.
    view = random_view_settings(position_view(0, 0, 9, -9));
    view.stop_level = 10'd0;
    configure(view, 1);
    make_random_volume(1);
    render_checked_volume(1);

    view = random_view_settings(position_view(0, 0, 9, -9));
    configure(view, 2);
    make_random_volume(2);
    render_checked_volume(2);
  endtask

  // TEST: TEST MODE
  task automatic quiet_outputs_expect(input int cycles, input string when);
    repeat (cycles) begin
      @(negedge tap_tck);
      check(pix_tvalid === 1'b0, {"pix_tvalid high ", when});
      check(reg_ack === 1'b0, {"reg_ack high ", when});
      check(tap_tdo === 1'b0, {"tap_tdo high ", when});
    end
  endtask

  // Every register sits on the test clock, and each reset acts directly, with no synchronizer. The
  // power-up reset is given with the test clock stopped, so only the resets clear the registers.
  task automatic power_up_in_test_mode();
    #(RESET_SKEW);
    core_reset_on();
    register_reset_on();
    tap_reset_on();
    #(TAP_RESET_NS);
    core_reset_off();
    register_reset_off();
    tap_trst_n = 1'b1;
    #(50.0);
    test_clock_held = 1'b0;
    quiet_outputs_expect(40, "after a reset with the test clock stopped");
  endtask

  task automatic test_test_mode();
    view_t view;
    logic [31:0] data;
    bit completed;
    int edges;

    // register port and TAP on the test clock
    register_expect(REGISTER_ID, IDENTIFICATION);
    register_write(REGISTER_TINT, 32'h0012_3456);
    register_expect(REGISTER_TINT, 32'h0012_3456);
    tap_reset_by_tms();
    idcode_expect("in test mode");

    // Core reset without its synchronizer. plane_ready stays low for two test-clock cycles after the
    // release and is back by the fourth edge, where the synchronizer would have held it to the fifth.
    @(negedge tap_tck);
    check(plane_ready === 1'b1, "plane_ready low in test mode while idle");
    assert_core_reset(TAP_RESET_NS);
    edges = 0;
    while (plane_ready !== 1'b1 && edges < 10) begin
      @(negedge tap_tck);
      edges++;
      if (edges <= 2) begin
        check(plane_ready === 1'b0, $sformatf("plane_ready high %0d test-clock cycles after a core reset in test mode", edges));
      end
    end
    check(edges == 3 || edges == 4, $sformatf("plane_ready back %0d test-clock cycles after a core reset in test mode, expected 3 or 4", edges));
    register_expect(REGISTER_TINT, 32'h00FF_FFFF);

    // register-port reset without its synchronizer
    start_register_access(1'b1, REGISTER_TINT, 32'h0065_4321);
    repeat (4) @(posedge tap_tck);
    assert_register_reset(TAP_RESET_NS);
    finish_register_access(data, completed);
    quiet_outputs_expect(4, "after a register-port reset in test mode");
    register_write(REGISTER_TINT, 32'h0065_4321);
    register_expect(REGISTER_TINT, 32'h0065_4321);

    // back to the functional clocks, under reset
    #(RESET_SKEW);
    core_reset_on();
    register_reset_on();
    tap_reset_on();
    test_mode = 1'b0;
    #(TAP_RESET_NS);
    core_reset_off();
    register_reset_off();
    tap_trst_n = 1'b1;
    settle_after_reset();
    register_expect(REGISTER_TINT, 32'h00FF_FFFF);
    tap_reset_by_tms();
    idcode_expect("after test mode");
    view = random_view_settings(position_view(20, 12, -5, 3));
    configure(view, 1);
    make_random_volume(1);
    render_checked_volume(1);
  endtask

  // RTL PROBES
  // With tb/lourmarin_vr_probes.sv compiled in, the drift run also counts events inside the design,
  // through probe_cycle in the middle of every core cycle. The counts decide nothing, and the bench
  // itself names no signal inside the design, because sign-off also runs it on netlists.
  bit probes_attached = 1'b0;
  bit probe_counting = 1'b0;
  bit probe_plane_open = 1'b0;
  longint probe_start_cycle = 0;
  longint probe_done_cycle [4];
  logic [3:0] probe_done_seen = '0;
  logic [3:0][1:0] read_lost = '0;
  int probe_planes = 0;
  int conflict_cycles = 0;
  int lost_reads = 0;
  int plane_conflict_cycles = 0;
  int plane_lost_reads = 0;
  int plane_waits [4] = '{0, 0, 0, 0};
  int plane_stalls [4] = '{0, 0, 0, 0};
  int fetch_waits [4] = '{0, 0, 0, 0};
  longint largest_drift = 0;

  function automatic void probe_cycle(logic [7:0][3:0] bank_request, logic [7:0][3:0] bank_grant, logic [3:0] running,
                                      logic [3:0] advance, logic [3:0] consume_stall, logic plane_start, logic [3:0] plane_done);
    bit conflict;
    bit requested;
    bit granted;
    probes_attached = 1'b1;
    if (!probe_counting) begin
      return;
    end

    // bank conflicts and reads that lose an arbitration
    conflict = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if ($countones(bank_request[bank]) > 1) begin
        conflict = 1'b1;
      end
    end
    if (conflict) begin
      conflict_cycles++;
      plane_conflict_cycles++;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int parity = 0; parity < 2; parity++) begin
        requested = 1'b0;
        granted = 1'b0;
        for (int group = 0; group < 4; group++) begin
          requested |= bank_request[2 * group + parity][partition];
          granted |= bank_grant[2 * group + parity][partition];
        end
        if (requested && !granted) begin
          if (!read_lost[partition][parity]) begin
            lost_reads++;
            plane_lost_reads++;
          end
        end
        read_lost[partition][parity] = requested && !granted;
      end
    end

    // A cycle without an advance is a wait when the sampling stage lacks a slab word, a stall otherwise.
    for (int partition = 0; partition < 4; partition++) begin
      if (running[partition] && !advance[partition]) begin
        if (consume_stall[partition]) begin
          plane_waits[partition]++;
        end else begin
          plane_stalls[partition]++;
        end
      end
    end

    // plane times
    if (plane_start) begin
      check(!probe_plane_open, "plane started before every partition was done");
      probe_plane_open = 1'b1;
      probe_start_cycle = core_cycle;
      probe_done_seen = '0;
    end
    for (int partition = 0; partition < 4; partition++) begin
      if (plane_done[partition] && probe_plane_open) begin
        probe_done_cycle[partition] = core_cycle;
        probe_done_seen[partition] = 1'b1;
      end
    end
    if (probe_plane_open && probe_done_seen == 4'hF) begin
      finish_probe_plane();
    end
  endfunction

  function automatic void finish_probe_plane();
    longint cycles [4];
    longint earliest;
    longint latest;
    earliest = probe_done_cycle[0];
    latest = probe_done_cycle[0];
    for (int partition = 0; partition < 4; partition++) begin
      cycles[partition] = probe_done_cycle[partition] - probe_start_cycle;
      earliest = (probe_done_cycle[partition] < earliest) ? probe_done_cycle[partition] : earliest;
      latest = (probe_done_cycle[partition] > latest) ? probe_done_cycle[partition] : latest;
    end
    $display("drift plane %0d: %0d %0d %0d %0d cycles from start to done, stalls %0d %0d %0d %0d, waits %0d %0d %0d %0d, %0d conflict cycles, %0d lost reads",
             probe_planes, cycles[0], cycles[1], cycles[2], cycles[3], plane_stalls[0], plane_stalls[1], plane_stalls[2], plane_stalls[3],
             plane_waits[0], plane_waits[1], plane_waits[2], plane_waits[3], plane_conflict_cycles, plane_lost_reads);
    if (latest - earliest > largest_drift) begin
      largest_drift = latest - earliest;
    end
    for (int partition = 0; partition < 4; partition++) begin
      fetch_waits[partition] += plane_waits[partition];
      plane_waits[partition] = 0;
      plane_stalls[partition] = 0;
    end
    plane_conflict_cycles = 0;
    plane_lost_reads = 0;
    probe_plane_open = 1'b0;
    probe_planes++;
  endfunction

  // TEST: PARTITIONS OUT OF STEP
  ray_image_t pattern_rays;

  // Only the samples at multiples of 16 are dark, so that in the normal view at sample 0 only rows
  // 0, 8, ..., 56 of each column stay live. This is the partition bench's sparse plane.
  function automatic void make_sparse_dark_plane(int plane);
    for (int index = 0; index < PLANE_SIZE; index++) begin
      volume_planes[plane][index] = byte'((index % 16 == 0) ? 0 : 255);
    end
  endfunction

  // Plane 0 stops every ray of one strip but rows 0, 8, ..., 56, and no ray of the other strips. The
  // drift view starts half a line into the plane, so strip k covers lines 16k + 0.5 to 16k + 16.
  // Lines 16k + 1 to 16k + 15 are bright but for three samples around each live row, and line
  // 16k + 16 is half as bright, so that with the ramp starting at 106 the strip's first and last
  // columns stop while the columns beside them in the next strips stay under the ramp. The later
  // planes stay at 112 or below, too dark for a live ray to reach the stop level.
  function automatic void make_drift_volume(int strip, int plane_count);
    bit bright;
    int value;
    for (int line = 0; line < PLANE_LINES; line++) begin
      for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
        bright = !((sample % 16) inside {15, 0, 1});
        value = 0;
        if (bright && line > 16 * strip && line < 16 * strip + 16) begin
          value = 255;
        end else if (bright && line == 16 * strip + 16) begin
          value = 128;
        end
        volume_planes[0][line * LINE_SAMPLES + sample] = byte'(value);
      end
    end
    for (int plane = 1; plane < plane_count; plane++) begin
      for (int index = 0; index < PLANE_SIZE; index++) begin
        volume_planes[plane][index] = byte'($urandom_range(112));
      end
    end
  endfunction

  function automatic view_t drift_view(int adv_line, int adv_sample);
    view_t view;
    view = position_view(8, 0, adv_line, adv_sample);
    view.ramp_low = 8'd106;
    view.ramp_slope = 8'd48;
    view.tint_red = 8'd255;
    view.tint_green = 8'd160;
    view.tint_blue = 8'd96;
    view.stop_level = 10'd1000;
    return view;
  endfunction

  // Rows other than 0, 8, ..., 56 of the sparse strips must be stopped and every other ray live.
  function automatic void stop_pattern_expect(const ref ray_image_t rays, input view_t view, input logic [3:0] sparse_strips, input string when);
    int wrong;
    bit stopped;
    wrong = 0;
    for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
      stopped = (rays[pixel].opacity >= int'(view.stop_level));
      if (stopped != (sparse_strips[(pixel % IMAGE_WIDTH) / 32] && (pixel / IMAGE_WIDTH) % 8 != 0)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("testbench: %0d rays off the stop pattern %s", wrong, when));
  endfunction

  task automatic render_pattern_volume(input view_t view, input int plane_count, input logic [3:0] sparse_strips, input bit pattern_held);
    start_rays(pattern_rays, view);
    step_plane(pattern_rays, volume_planes[0], view);
    stop_pattern_expect(pattern_rays, view, sparse_strips, "after plane 0");
    configure(view, plane_count);
    render_checked_volume(plane_count);
    if (pattern_held) begin
      stop_pattern_expect(model_rays, view, sparse_strips, "after the last plane");
    end
  endtask

  task automatic test_drift();
    view_t view;
    int sparse_plane_cycles;
    int drift_plane_cycles;
    int strips [4] = '{2, 1, 1, 2};
    int adv_line [4] = '{9, -9, 9, -9};
    int adv_sample [4] = '{9, -9, -9, 9};
    int planes [4] = '{8, 4, 4, 4};
    int plane_count;

    measure_planes = 1'b1;
    probe_counting = probes_attached;

    // the partition bench's sparse plane in every strip
    view = random_view_settings(position_view(0, 0, 0, 0));
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'd8;
    view.stop_level = 10'd1000;
    make_random_volume(2);
    make_sparse_dark_plane(0);
    render_pattern_volume(view, 2, 4'hF, 1'b0);
    sparse_plane_cycles = compositor_ports_pkg::volume_longest_plane;

    // One strip with one live ray in eight rows, views at the limit. With both advances at +9 the
    // strip below the sparse one reaches its banks while it lags most, and the eighth plane is the
    // last before row 56 leaves word 14.
    drift_plane_cycles = 0;
    plane_count = 2;
    for (int volume = 0; volume < 4; volume++) begin
      view = drift_view(adv_line[volume], adv_sample[volume]);
      make_drift_volume(strips[volume], planes[volume]);
      render_pattern_volume(view, planes[volume], 4'(1 << strips[volume]), 1'b1);
      plane_count += planes[volume];
      if (compositor_ports_pkg::volume_longest_plane > drift_plane_cycles) begin
        drift_plane_cycles = compositor_ports_pkg::volume_longest_plane;
      end
    end
    probe_counting = 1'b0;

    print_plane_figures();
    $display("FIGURE sparse_plane_cycles %0d", sparse_plane_cycles);
    $display("FIGURE drift_plane_cycles %0d", drift_plane_cycles);
    if (probes_attached) begin
      check(probe_planes == plane_count, $sformatf("the probes saw %0d of %0d planes", probe_planes, plane_count));
      $display("FIGURE drift_cycles %0d", largest_drift);
      $display("FIGURE conflict_cycles %0d", conflict_cycles);
      $display("FIGURE lost_reads %0d", lost_reads);
      for (int partition = 0; partition < 4; partition++) begin
        $display("FIGURE fetch_waits_%0d %0d", partition, fetch_waits[partition]);
      end
    end
  endtask

  // TEST: PLANE EDGES
  // Every sample lit, and the edge lines and samples brightest, so that a sample read from the
  // wrong edge changes the image.
  function automatic void make_edge_volume(int plane_count);
    bit on_edge;
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int line = 0; line < PLANE_LINES; line++) begin
        for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
          on_edge = (line == 0 || line == PLANE_LINES - 1 || sample == 0 || sample == LINE_SAMPLES - 1);
          volume_planes[plane][line * LINE_SAMPLES + sample] = byte'(on_edge ? $urandom_range(255, 224) : $urandom_range(200, 48));
        end
      end
    end
  endfunction

  // Samples of live rays whose exact position lies beyond the 12-bit range, over a volume. The count
  // and the steps stay in separate loops, because sign-off's two-state build lost the count when a
  // step followed it in the same loop.
  ray_image_t edge_rays;

  function automatic int wrapped_samples(view_t view, int plane_count);
    int count;
    int line;
    int sample;
    count = 0;
    start_rays(edge_rays, view);
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
        if (edge_rays[pixel].opacity < int'(view.stop_level)) begin
          for (int k = 0; k < SAMPLES; k++) begin
            line = edge_rays[pixel].line + ((k * signed_position(view.adv_line) * STEP_SCALE) >>> 6);
            sample = edge_rays[pixel].sample + ((k * signed_position(view.adv_sample) * STEP_SCALE) >>> 6);
            if (line < -2048 || line > 2047 || sample < -2048 || sample > 2047) begin
              count++;
            end
          end
        end
      end
      step_plane(edge_rays, volume_planes[plane], view);
    end
    return count;
  endfunction

  task automatic render_edge_volume(input int origin_line, input int origin_sample, input int adv_line, input int adv_sample,
                                    input int plane_count, input string what);
    view_t view;
    int wrapped;
    view = position_view(origin_line, origin_sample, adv_line, adv_sample);
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'($urandom_range(3, 1));
    view.tint_red = 8'($urandom_range(255, 64));
    view.tint_green = 8'($urandom_range(255, 64));
    view.tint_blue = 8'($urandom_range(255, 64));
    view.stop_level = 10'd1023;
    make_edge_volume(plane_count);
    wrapped = wrapped_samples(view, plane_count);
    check(wrapped > 0, $sformatf("testbench: no sample wraps %s", what));
    configure(view, plane_count);
    render_checked_volume(plane_count);
    $display("edges %s: %0d samples wrap, %0d pixels differ from the model", what, wrapped, image_mismatches);
  endtask

  // The last column of partition 3 starts at 126.1 lines, and in plane 3 its second sample passes
  // line 127.9375. The mirror is column 0 of partition 0 below line -128. The sample wraps keep
  // the lines inside the plane, the last rows past sample 255 and the first rows below sample -256.
  task automatic test_edges();
    render_edge_volume(1002, 0, 9, 0, 5, "past line 127");
    render_edge_volume(-2020, 0, -9, 0, 5, "below line -128");
    render_edge_volume(64, 1036, 2, 9, 3, "past sample 255");
    render_edge_volume(64, -2045, -2, -9, 3, "below sample -256");
  endtask

  // REGISTER PROBE
  // With tb/lourmarin_vr_register_probes.sv compiled in, register_probe_cycle reports the core
  // domain's access pulse and STATUS bit 1 in the middle of every core cycle. The image_done run
  // uses the pulse only to place the release of a held last beat, and judges by reg_rdata alone.
  bit register_probe_attached = 1'b0;
  longint register_access_cycle = -1;          // the access was performed on the edge after this cycle
  bit volume_watch = 1'b0;
  logic volume_active_seen = 1'b0;
  bit volume_low_open = 1'b0;
  longint volume_low_start = 0;
  int volume_low_image = 0;
  longint volume_low_cycles [2] = '{0, 0};     // after images 0 and 1

  function automatic void register_probe_cycle(logic access, logic volume_active);
    register_probe_attached = 1'b1;
    if (access === 1'b1) begin
      register_access_cycle = core_cycle;
    end
    if (!volume_watch) begin
      return;
    end
    if (volume_active === 1'b0 && volume_active_seen === 1'b1) begin
      volume_low_open = 1'b1;
      volume_low_start = core_cycle;
      volume_low_image = images_received - 1;
    end
    if (volume_active === 1'b1 && volume_low_open) begin
      volume_low_open = 1'b0;
      if (volume_low_image >= 0 && volume_low_image < 2 && core_cycle - volume_low_start > volume_low_cycles[volume_low_image]) begin
        volume_low_cycles[volume_low_image] = core_cycle - volume_low_start;
      end
    end
    volume_active_seen = volume_active;
  endfunction

  // TEST: IMAGE DONE
  localparam int TRIAL_OFFSET_LIMIT = 32;       // core cycles from reg_req, past the core's access

  task automatic status_exact_expect(input logic [4:0] expected, input string when);
    logic [31:0] data;
    register_read(REGISTER_STATUS, data);
    check(data === {27'h0, expected}, $sformatf("STATUS %h %s, expected %h", data, when, {27'h0, expected}));
  endtask

  // Starts an access of STATUS while an image's last beat waits at the port, and lets the beat go
  // on the edge beat_offset core cycles after the edge that saw reg_req rise. A clear is followed
  // by a read, and bit 4 is cleared before each trial. The next volume streams meanwhile, so that
  // the next image is ready for the next trial. With the register probe each result is also held
  // to the edge on which the core performed the access, and edge_gap is the beat's edge less that one.
  task automatic image_done_trial(input bit write, input int beat_offset, output logic result, output longint edge_gap);
    logic [31:0] data;
    bit completed;
    int raised;
    int target;
    longint request_cycle;
    longint beat_cycle;
    longint access_cycle;

    wait (image_open && image_beat == IMAGE_SIZE - 1);
    while (pix_tvalid !== 1'b1) begin
      @(negedge clk);
    end
    finish_stream(completed);
    check(completed, "volume not accepted");
    start_volume(1);
    register_write(REGISTER_STATUS, 32'h1 << STATUS_IMAGE_DONE);

    target = images_received + 1;
    raised = register_raised;
    start_register_access(write, REGISTER_STATUS, write ? (32'h1 << STATUS_IMAGE_DONE) : 32'h0);
    wait (register_raised != raised);
    request_cycle = register_request_cycle;
    beat_cycle = request_cycle + beat_offset;
    while (core_cycle < beat_cycle - 1) begin
      @(negedge clk);
    end
    pixel_hold_last = 1'b0;
    finish_register_access(data, completed);
    check(completed, "STATUS access not completed");
    access_cycle = register_access_cycle;
    wait_images(target, 2_000.0);
    pixel_hold_last = 1'b1;
    check(image_last_pixel_cycle == beat_cycle, $sformatf("testbench: last beat on cycle %0d, planned for %0d", image_last_pixel_cycle, beat_cycle));
    if (write) begin
      register_read(REGISTER_STATUS, data);
    end
    result = data[STATUS_IMAGE_DONE];
    edge_gap = beat_cycle - access_cycle;
    if (write) begin
      $display("image_done trial: clear with the last beat %0d core cycles after reg_req, bit 4 reads %b", beat_offset, result);
    end else begin
      $display("image_done trial: read with the last beat %0d core cycles after reg_req, bit 4 reads %b", beat_offset, result);
    end

    if (register_probe_attached) begin
      $display("image_done trial: the core performed the access %0d core cycles after reg_req", access_cycle - request_cycle);
      if (!write && edge_gap < 0) begin
        check(result === 1'b1, $sformatf("a read performed %0d core cycles after an image's last beat returned STATUS bit 4 at 0", -edge_gap));
      end
      if (!write && edge_gap > 0) begin
        check(result === 1'b0, $sformatf("a read performed %0d core cycles before an image's last beat returned STATUS bit 4 at 1", edge_gap));
      end
      if (write && edge_gap == 0) begin
        check(result === 1'b1, "an image's last beat on the edge of a clear left STATUS bit 4 at 0, where the set must win");
      end
      if (write && edge_gap > 0) begin
        check(result === 1'b1, $sformatf("an image's last beat %0d core cycles after a clear left STATUS bit 4 at 0", edge_gap));
      end
      if (write && edge_gap < 0) begin
        check(result === 1'b0, $sformatf("a clear %0d core cycles after an image's last beat left STATUS bit 4 at 1", -edge_gap));
      end
    end
  endtask

  task automatic test_image_done();
    view_t view;
    logic [31:0] data;
    bit completed;
    bit search_valid;
    int low;
    int high;
    int middle;
    int started;
    int target;
    logic result;
    longint edge_gap;

    view = random_view_settings(position_view(16, 8, 3, -2));
    configure(view, 1);
    make_random_volume(1);

    // reset value, and a clear while the bit is 0
    status_exact_expect(5'b00000, "after power-up");
    register_write(REGISTER_STATUS, 32'h0000_0010);
    status_exact_expect(5'b00000, "after a clear with bit 4 at 0");

    // set by an image, and kept by writes with bit 4 at 0
    render_checked_volume(1);
    status_exact_expect(5'b10000, "after an image");
    register_write(REGISTER_STATUS, 32'h0000_0000);
    status_exact_expect(5'b10000, "after a write of 0");
    register_write(REGISTER_STATUS, 32'hFFFF_FFEF);
    status_exact_expect(5'b10000, "after a write of ones but bit 4");
    register_access(1'b0, REGISTER_STATUS, 32'hFFFF_FFFF, data, completed);
    check(completed && data === 32'h0000_0010, $sformatf("STATUS %h on a read with reg_wdata at ones, expected 00000010", data));
    status_exact_expect(5'b10000, "after a read with reg_wdata at ones");
    register_write(REGISTER_ID, 32'hFFFF_FFFF);
    register_write(8'h03, 32'hFFFF_FFFF);
    status_exact_expect(5'b10000, "after writes of ones to ID and to register 03");

    // bits 0 and 4 are cleared independently
    send_plane(0, 1'b1, 500, 501, completed);
    stream_idle();
    status_exact_expect(5'b10001, "after a framing error");
    register_write(REGISTER_STATUS, 32'h0000_0001);
    status_exact_expect(5'b10000, "after a clear of bit 0");
    send_plane(0, 1'b1, 500, 501, completed);
    stream_idle();
    status_exact_expect(5'b10001, "after a second framing error");
    register_write(REGISTER_STATUS, 32'h0000_0010);
    status_exact_expect(5'b00001, "after a clear of bit 4");
    register_write(REGISTER_STATUS, 32'h0000_0011);
    status_exact_expect(5'b00000, "after a clear of both");

    // Set and clear on one edge. Reads first find the last offset of the beat at which a read still
    // sees it, which puts the beat one edge before the core's access; clears then go one edge before,
    // on and after that.
    pixel_hold_last = 1'b1;
    start_volume(1);
    low = 1;
    high = TRIAL_OFFSET_LIMIT;
    image_done_trial(1'b0, low, result, edge_gap);
    search_valid = (result === 1'b1);
    check(result === 1'b1, $sformatf("STATUS bit 4 reads 0 with an image's last beat %0d core cycle after reg_req", low));
    image_done_trial(1'b0, high, result, edge_gap);
    search_valid = search_valid && (result === 1'b0);
    check(result === 1'b0, $sformatf("STATUS bit 4 reads 1 with an image's last beat %0d core cycles after reg_req", high));
    if (search_valid) begin
      while (high - low > 1) begin
        middle = (low + high) / 2;
        image_done_trial(1'b0, middle, result, edge_gap);
        if (result === 1'b1) begin
          low = middle;
        end else begin
          high = middle;
        end
      end
      $display("image_done: a read sees a last beat up to %0d core cycles after reg_req", low);
      image_done_trial(1'b1, low, result, edge_gap);
      check(result === 1'b0, "a clear performed one edge after an image's last beat left STATUS bit 4 at 1");
      image_done_trial(1'b1, low + 1, result, edge_gap);
      check(result === 1'b1, "an image's last beat and a clear on one edge left STATUS bit 4 at 0, where the set must win");
      if (register_probe_attached) begin
        check(edge_gap == 0, $sformatf("testbench: the trial for one edge put the last beat %0d edges from the access", edge_gap));
      end
      image_done_trial(1'b1, low + 2, result, edge_gap);
      check(result === 1'b1, "an image's last beat one edge after a clear left STATUS bit 4 at 0");
    end
    pixel_hold_last = 1'b0;
    finish_checked_volume();
    wait_images(images_received + 1, 300_000.0);

    // a read in the first cycle after each reset, where only the core reset clears the bit
    status_exact_expect(5'b10000, "before the resets");
    assert_register_reset(REGISTER_RESET_NS);
    status_exact_expect(5'b10000, "in the first cycle after reg_rst_n");
    assert_tap_reset(TAP_RESET_NS);
    status_exact_expect(5'b10000, "in the first cycle after tap_trst_n");
    assert_core_reset(CORE_RESET_NS);
    status_exact_expect(5'b00000, "in the first cycle after rst_n");

    // Core reset in mid-drain. The bit is cleared in mid-drain first, and must stay 0 over the row
    // ends that follow.
    configure(view, 1);
    render_checked_volume(1);
    status_exact_expect(5'b10000, "after the image before a core reset in mid-drain");
    target = images_received;
    started = volumes_started;
    start_volume(1);
    wait (volumes_started != started);
    wait (image_open && image_beat > 1000);
    register_write(REGISTER_STATUS, 32'h0000_0010);
    status_exact_expect(5'b00110, "in mid-drain after a clear");
    wait (image_open && image_beat > 2000);
    assert_core_reset(CORE_RESET_NS);
    finish_stream(completed);
    stream_idle();
    status_exact_expect(5'b00000, "in the first cycle after a core reset in mid-drain");
    repeat (IMAGE_SIZE) @(posedge clk);
    status_exact_expect(5'b00000, "after the time in which the abandoned image would have ended");
    check(images_received == target, "image of a volume reset while draining");

    // normal work after it
    configure(view, 1);
    render_checked_volume(1);
    status_exact_expect(5'b10000, "after the image that follows a core reset in mid-drain");
  endtask

  // TEST: IMAGE COUNT ON STATUS BIT 1
  // Three volumes back to back, the beamformer at full rate, while the host polls STATUS. The sink
  // takes the first image at full rate and stalls over the second image's last beats. The run
  // measures how long bit 1 stays low between volumes, inside the block and as the host sees it,
  // against the time of one access, and counts images as a host would from bit 1 and from bit 4.
  // It decides nothing about the design, so that it runs on every release. The host starts polling
  // after a random number of register-port cycles, so that seeds place the polls differently.
  task automatic test_image_count();
    view_t view;
    logic [31:0] data;
    bit polling;
    logic previous_bit1;
    bit host_low_open;
    real host_low_start;
    int host_low_image;
    int host_low_run;
    int host_low_polls [2];
    real host_low_ns [2];
    int bit1_count;
    int bit4_count;
    int polls;
    real previous_request;
    real access_ns;
    real access_min;
    real access_max;
    real acknowledge_max;
    real period_min;
    real period_max;
    real internal_ns;
    string cases [2] = '{"unthrottled", "stalled"};

    check(register_probe_attached, "no register probe bound, +test=image_count needs tb/lourmarin_vr_register_probes.sv");
    view = random_view_settings(position_view(16, 8, 3, -2));
    configure(view, 2);
    make_random_volume(2);
    measure_planes = 1'b1;
    volume_watch = 1'b1;
    polling = 1'b1;
    host_low_polls = '{0, 0};
    host_low_ns = '{0.0, 0.0};
    host_low_open = 1'b0;
    previous_bit1 = 1'b0;
    bit1_count = 0;
    bit4_count = 0;
    polls = 0;
    previous_request = -1.0;
    access_min = 1.0e9;
    access_max = 0.0;
    acknowledge_max = 0.0;
    period_min = 1.0e9;
    period_max = 0.0;

    fork
      begin
        send_checked_volume(2);
        send_checked_volume(2);
        start_volume(2);
        wait (images_received == 1 && image_open && image_beat >= IMAGE_SIZE - 6);
        pixel_hold = 1'b1;
        finish_checked_volume();
        repeat (500) @(posedge clk);
        pixel_hold = 1'b0;
        wait_images(3, 600_000.0);
        repeat (200) @(posedge clk);
        polling = 1'b0;
      end
      begin
        // a polling phase that the seed sets, in steps of one register-port cycle
        repeat ($urandom_range(10)) begin
          next_register_cycle();
        end
        while (polling) begin
          register_read(REGISTER_STATUS, data);
          polls++;
          access_ns = register_done_time - register_request_time;
          access_min = (access_ns < access_min) ? access_ns : access_min;
          access_max = (access_ns > access_max) ? access_ns : access_max;
          if (register_ack_time - register_request_time > acknowledge_max) begin
            acknowledge_max = register_ack_time - register_request_time;
          end
          if (previous_request >= 0.0) begin
            period_min = (register_request_time - previous_request < period_min) ? register_request_time - previous_request : period_min;
            period_max = (register_request_time - previous_request > period_max) ? register_request_time - previous_request : period_max;
          end
          previous_request = register_request_time;

          // bit 1 as the host sees it, from the reply of the first poll at 0 to that of the next at 1
          if (data[STATUS_VOLUME_ACTIVE] === 1'b0 && previous_bit1 === 1'b1) begin
            bit1_count++;
            host_low_open = 1'b1;
            host_low_start = register_done_time;
            host_low_image = images_received - 1;
            host_low_run = 0;
          end
          if (data[STATUS_VOLUME_ACTIVE] === 1'b0 && host_low_open) begin
            host_low_run++;
          end
          if (data[STATUS_VOLUME_ACTIVE] === 1'b1 && host_low_open) begin
            host_low_open = 1'b0;
            if (host_low_image >= 0 && host_low_image < 2) begin
              host_low_polls[host_low_image] = host_low_run;
              host_low_ns[host_low_image] = register_done_time - host_low_start;
            end
          end
          previous_bit1 = data[STATUS_VOLUME_ACTIVE];

          // bit 4 as a counting host uses it
          if (data[STATUS_IMAGE_DONE] === 1'b1) begin
            register_write(REGISTER_STATUS, 32'h1 << STATUS_IMAGE_DONE);
            bit4_count++;
          end
        end
      end
    join
    volume_watch = 1'b0;

    print_plane_figures();
    for (int index = 0; index < 2; index++) begin
      internal_ns = real'(volume_low_cycles[index]) * core_period;
      $display("FIGURE status_bit1_window case=%s internal_low_cycles=%0d internal_low_ns=%0.0f host_low_polls=%0d host_low_ns=%0.0f host_low_cycles=%0.0f access_ns=%0.0f longer_than_access=%0d",
               cases[index], volume_low_cycles[index], internal_ns, host_low_polls[index], host_low_ns[index],
               host_low_ns[index] / core_period, access_max, internal_ns > access_max);
    end
    $display("FIGURE register_access polls=%0d access_ns_min=%0.0f access_ns_max=%0.0f access_reg_cycles_min=%0.0f access_reg_cycles_max=%0.0f acknowledge_ns_max=%0.0f poll_period_ns_min=%0.0f poll_period_ns_max=%0.0f",
             polls, access_min, access_max, access_min / register_period, access_max / register_period, acknowledge_max, period_min, period_max);
    $display("FIGURE images_sent %0d", images_received);
    $display("FIGURE images_counted_bit1 %0d", bit1_count);
    $display("FIGURE images_counted_bit4 %0d", bit4_count);
  endtask

  // STATUS bit 4 after the run's last image, and after a clear.
  task automatic image_done_final_check();
    logic [31:0] data;
    logic after_image;
    register_read(REGISTER_STATUS, data);
    after_image = data[STATUS_IMAGE_DONE];
    if (image_done_known(register_request_time)) begin
      check(after_image === image_done_expected, $sformatf("STATUS bit 4 reads %b after the run's last image, expected %b", after_image, image_done_expected));
    end
    register_write(REGISTER_STATUS, 32'h1 << STATUS_IMAGE_DONE);
    register_read(REGISTER_STATUS, data);
    check(data[STATUS_IMAGE_DONE] === 1'b0, "STATUS bit 4 reads 1 after a clear at the end of the run");
    $display("image_done: bit 4 reads %b after the last image and %b after a clear", after_image, data[STATUS_IMAGE_DONE]);
  endtask

  // TEST: MEMORY-TEST STATUS AT THE TAP
  localparam int STATUS_EDGES = 10;             // rising edges of tap_tck from a status change to the capture that must read it
  localparam int OUTCOME_POLLS = 6;
  localparam logic [3:0] MBIST_BUSY = 4'b0001;
  localparam logic [3:0] MBIST_DONE = 4'b0010;
  localparam logic [3:0] MBIST_FAILED = 4'b0110;
  localparam logic [3:0] MBIST_REFUSED = 4'b1000;

  int ready_rises = 0;
  real ready_rise_time = 0.0;
  int ready_falls = 0;
  real ready_fall_time = 0.0;
  real status_capture_time = 0.0;
  int status_captures = 0;
  int status_early_reads = 0;                   // refused, fail or done read before a request's outcome
  int status_late_reads = 0;                    // a change not in the register by its last edge
  int status_missing_outcomes = 0;

  always @(posedge plane_ready) begin
    ready_rises++;
    ready_rise_time = $realtime;
  end

  real core_reset_assert_time = 0.0;
  real core_reset_release_time = 0.0;

  always @(negedge rst_n) begin
    core_reset_assert_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_reset_release_time = $realtime;
  end

  always @(negedge plane_ready) begin
    ready_falls++;
    ready_fall_time = $realtime;
  end

  // plane_control sets its flags and releases plane_ready on one edge, and plane_ready is a register
  // of the plane input, so the flags change one core cycle before plane_ready rises. A rise that
  // something else delays only moves the count later.
  function automatic real ready_change_time();
    return ready_rise_time - core_period;
  endfunction

  function automatic int edges_after_change(real change_time, real capture_time);
    return tap_edges_by(capture_time) - tap_edges_by(change_time);
  endfunction

  // Rising edges of tap_tck up to and including a time. Only the test-mode run holds the test clock.
  function automatic int tap_edges_by(real time_ns);
    if (time_ns < test_phase) begin
      return 0;
    end
    return int'($floor((time_ns - test_phase) / test_period + 0.001)) + 1;
  endfunction

  // From the assertion of a core reset up to its release's edge of the bound, a capture may read
  // the flags from before the reset, 0 or a mix, so every checked capture must fall outside.
  function automatic bit in_core_reset_window(real capture_time);
    if (rst_n !== 1'b1 || core_reset_release_time < core_reset_assert_time) begin
      return 1'b1;
    end
    return edges_after_change(core_reset_release_time, capture_time) < STATUS_EDGES;
  endfunction

  // The TAP follows tap_tms on every edge, so it waits in Run-Test/Idle whenever the test does
  // something else.
  task automatic tap_park();
    bit tdo;
    if (tap_state != RUN_TEST_IDLE) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    check(tap_state == RUN_TEST_IDLE, "testbench: TAP not parked in Run-Test/Idle");
  endtask

  // From Update-DR or Run-Test/Idle through the given Run-Test/Idle cycles to a capture of the
  // MBIST register and a shift of four bits, ending in Update-DR, whose edge comes with the next step.
  // The capture is on the third edge after the call, plus one for each idle cycle.
  task automatic status_scan(input logic [3:0] data_in, input int idle_cycles, output logic [3:0] captured);
    bit tdo;
    int check_step;
    int shift_step;
    int bit_index;
    captured = 'x;
    check_step = (tap_state == UPDATE_DR && idle_cycles > 0) ? 1 : 0;
    shift_step = idle_cycles + 3;

    // Every step goes through one call of tap_step, to keep the scan small where it is inlined.
    for (int step = 0; step < shift_step + 5; step++) begin
      bit_index = step - shift_step;
      if (step == check_step) begin
        check(tap_state == UPDATE_DR || tap_state == RUN_TEST_IDLE, "testbench: status scan from a state other than Update-DR and Run-Test/Idle");
      end
      if (step == shift_step) begin
        status_capture_time = $realtime;
        check(!in_core_reset_window(status_capture_time),
              $sformatf("testbench: status capture within a core reset's window, %0d edges after its release",
                        edges_after_change(core_reset_release_time, status_capture_time)));
      end
      tap_step(step == idle_cycles || bit_index >= 3, (bit_index >= 0 && bit_index < 4) ? data_in[bit_index] : 1'b0, tdo);
      if (bit_index >= 0 && bit_index < 4) begin
        captured[bit_index] = tdo;
      end
    end
    status_captures++;
  endtask

  // Captures on the last edge by which a change at the given time must be in the register. Called
  // just after a rising edge of tap_tck, in Update-DR or Run-Test/Idle.
  task automatic status_scan_after(input real change_time, output logic [3:0] captured);
    int idle_cycles;
    idle_cycles = tap_edges_by(change_time) + STATUS_EDGES - tap_edges_by($realtime) - 3;
    check(idle_cycles >= 0, "testbench: status change seen too late for its capture");
    status_scan(4'b0000, (idle_cycles < 0) ? 0 : idle_cycles, captured);
    check(edges_after_change(change_time, status_capture_time) == STATUS_EDGES,
          $sformatf("testbench: capture %0d edges after the change", edges_after_change(change_time, status_capture_time)));
  endtask

  // Asks for a memory test and goes on from its Update-DR, after the given Run-Test/Idle cycles,
  // with captures until the outcome shows. Before it, refused, fail and done must read 0. A refusal
  // while idle releases plane_ready, and the status then needs two edges of a synchronizer on
  // tap_tck before a capture can take it, so a refused 1 read sooner is the previous outcome.
  task automatic status_request(input logic [3:0] previous, input int idle_cycles, input logic [3:0] outcome, input string when);
    logic [3:0] captured;
    int rises;
    int edges_after;
    rises = ready_rises;
    for (int poll = -1; poll < OUTCOME_POLLS; poll++) begin
      status_scan((poll < 0) ? 4'b0001 : 4'b0000, (poll == 0) ? idle_cycles : 0, captured);

      // request
      if (poll < 0) begin
        check(captured === previous, $sformatf("MBIST register %b before a request %s, expected %b", captured, when, previous));
        continue;
      end

      // polls for the outcome
      if (outcome === MBIST_REFUSED && ready_rises > rises && captured !== outcome &&
          edges_after_change(ready_change_time(), status_capture_time) >= STATUS_EDGES) begin
        status_late_reads++;
        report_error($sformatf("capture %0d after a request %s read %b on edge %0d after the refusal",
                               poll + 1, when, captured, edges_after_change(ready_change_time(), status_capture_time)));
      end
      if (captured === outcome) begin
        edges_after = (ready_rises > rises) ? tap_edges_by(status_capture_time) - tap_edges_by(ready_rise_time) : 0;
        if (outcome === MBIST_REFUSED && edges_after < 3) begin
          status_early_reads++;
          report_error($sformatf("capture %0d after a request %s, %0d Run-Test/Idle cycles after Update-DR, read %b on edge %0d after the refusal",
                                 poll + 1, when, idle_cycles, captured, edges_after));
        end
        return;
      end
      if (captured[3:1] !== 3'b000 || $isunknown(captured)) begin
        status_early_reads++;
        report_error($sformatf("capture %0d after a request %s, %0d Run-Test/Idle cycles after Update-DR, read %b before the outcome %b",
                               poll + 1, when, idle_cycles, captured, outcome));
      end
    end
    status_missing_outcomes++;
    report_error($sformatf("no outcome %b in %0d captures after a request %s", outcome, OUTCOME_POLLS, when));
  endtask

  // Steps through Run-Test/Idle until plane_ready has risen more often than the given count.
  task automatic idle_until_ready_rises(input int rises, input int cycles, output bit seen);
    bit tdo;
    seen = 1'b0;
    for (int cycle = 0; cycle < cycles && !seen; cycle++) begin
      tap_step(1'b0, 1'b0, tdo);
      seen = (ready_rises > rises);
    end
  endtask

  // A running test holds plane_ready low until it ends, so its rise marks the change to done.
  task automatic status_end_expect(input logic [3:0] expected, input string when);
    logic [3:0] captured;
    int rises;
    bit seen;
    rises = ready_rises;
    check(plane_ready === 1'b0, $sformatf("plane_ready high while the memory test runs %s", when));
    idle_until_ready_rises(rises, 2000, seen);
    if (!seen) begin
      report_error($sformatf("memory test %s did not end", when));
      return;
    end
    status_scan_after(ready_change_time(), captured);
    if (captured !== expected) begin
      status_late_reads++;
      report_error($sformatf("capture on edge %0d after the end of the test %s read %b, expected %b", STATUS_EDGES, when, captured, expected));
    end
  endtask

  // A second request straight after a first, in mid-volume. The first is refused while the second
  // waits, and the second's own refusal comes with a plane_ready pulse of its own, so every capture
  // before that must read refused at 0.
  task automatic status_second_request_expect();
    logic [3:0] captured;
    int rises;
    for (int poll = -2; poll < OUTCOME_POLLS; poll++) begin
      status_scan((poll < 0) ? 4'b0001 : 4'b0000, 0, captured);

      // two requests
      if (poll == -2) begin
        check(captured === MBIST_REFUSED, $sformatf("MBIST register %b before the first of two requests, expected %b", captured, MBIST_REFUSED));
        continue;
      end
      if (poll == -1) begin
        if (captured[3:1] !== 3'b000) begin
          status_early_reads++;
          report_error($sformatf("capture straight after the first of two requests read %b", captured));
        end
        rises = ready_rises;
        check(rises > 0, "testbench: no plane_ready rise before the second request");
        continue;
      end

      // polls for the second one's refusal
      if ($isunknown(captured) || captured[2:1] !== 2'b00 ||
          (captured[3] && (ready_rises == rises || tap_edges_by(status_capture_time) - tap_edges_by(ready_rise_time) < 3))) begin
        status_early_reads++;
        report_error($sformatf("capture %0d after the second of two requests read %b before its own refusal", poll + 1, captured));
      end else if (captured === MBIST_REFUSED) begin
        return;
      end
    end
    status_missing_outcomes++;
    report_error($sformatf("no outcome in %0d captures after the second of two requests", OUTCOME_POLLS));
  endtask

  // A refusal releases plane_ready at once, so its rise marks the change to refused.
  task automatic status_refusal_expect(input logic [3:0] previous, input string when);
    logic [3:0] captured;
    int rises;
    bit seen;
    rises = ready_rises;
    status_scan(4'b0001, 0, captured);
    check(captured === previous, $sformatf("MBIST register %b before a request %s, expected %b", captured, when, previous));
    idle_until_ready_rises(rises, 20, seen);
    if (!seen) begin
      report_error($sformatf("plane_ready did not rise after a request %s", when));
      return;
    end
    status_scan_after(ready_change_time(), captured);
    if (captured !== MBIST_REFUSED) begin
      status_late_reads++;
      report_error($sformatf("capture on edge %0d after a refusal %s read %b, expected %b", STATUS_EDGES, when, captured, MBIST_REFUSED));
    end
  endtask

  // A round of the status word takes about three edges of tap_tck and its toggle alternates, so
  // passes started on each residue of six edges meet every point of a round trip.
  localparam int ROUND_PHASES = 6;

  task automatic tap_idle_to_phase(input int phase, input real origin);
    bit tdo;
    while ((tap_edges_by($realtime) - tap_edges_by(origin)) % ROUND_PHASES != phase) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  // Refusals in mid-volume, each started on another edge of the status word's round.
  localparam int REFUSAL_PHASES = 12;

  task automatic status_refusal_phases(input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      tap_idle_to_phase(pass % ROUND_PHASES, 0.0);
      status_refusal_expect(MBIST_REFUSED, "in mid-volume");
      tap_park();
    end
  endtask

  // The reset is asserted the given time after a rising edge of tap_tck. No capture is taken from
  // the assertion until the last edge of the bound after the release, where the flags must read 0.
  task automatic status_core_reset_expect(input real length, input real delay, input string when);
    logic [3:0] captured;
    real start_time;
    bit tdo;
    bit started;
    started = 1'b0;
    do begin
      tap_step(1'b0, 1'b0, tdo);
      if (!started) begin
        started = 1'b1;
        start_time = $realtime;
        fork
          begin
            #(delay);
            assert_core_reset(length);
          end
        join_none
      end
    end while (core_reset_release_time <= start_time);

    status_scan_after(core_reset_release_time, captured);
    if (captured !== 4'b0000) begin
      status_late_reads++;
      report_error($sformatf("capture on edge %0d after the release of a core reset of %0.0f ns asserted %0.1f ns after an edge %s read %b, expected 0000",
                             STATUS_EDGES, length, delay, when, captured));
    end
    tap_park();
  endtask

  // Resets of a running test, each pass at another point of the status word's round: whole
  // edges of tap_tck and tenths of its period after the edge. The rounds start again as the last
  // reset ends, so the edges are counted from its release.
  localparam int RESET_PHASES = 60;

  task automatic status_reset_phases(input real length, input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      status_request(4'b0000, 0, MBIST_BUSY, "before a core reset");
      tap_park();
      tap_idle_to_phase(pass % ROUND_PHASES, core_reset_release_time);
      status_core_reset_expect(length, 1.0 + 9.7 * ((pass / ROUND_PHASES) % 10), "while a test runs");
    end
  endtask

  task automatic print_status_figures();
    $display("FIGURE status_captures %0d", status_captures);
    $display("FIGURE status_early_reads %0d", status_early_reads);
    $display("FIGURE status_late_reads %0d", status_late_reads);
    $display("FIGURE status_missing_outcomes %0d", status_missing_outcomes);
  endtask

  typedef enum int {
    STATUS_REQUEST,                             // a request and captures until its outcome
    STATUS_END,                                 // the capture on the bound's edge after a test ends
    STATUS_CORE_RESET,                          // a core reset and the capture on the bound's edge after it
    STATUS_SECOND_REQUEST,
    STATUS_REFUSALS,
    FIRST_PLANE,                                // configures a volume of two planes and sends the first
    LAST_PLANE                                  // sends the second and waits for the image
  } status_action_t;

  typedef struct {
    status_action_t action;
    logic [3:0] previous;
    int idle_cycles;
    logic [3:0] outcome;                        // or the register after the end of a test
    string when;
  } status_step_t;

  // Steps of the tap_status run. Each action is called from one place in its loop, because the
  // compiled bench copies a task's body into every place that calls it.
  status_step_t tap_status_steps [$] = '{
    // tests while idle, each request after a finished one
    '{STATUS_REQUEST, 4'b0000, 0, MBIST_BUSY, "after reset"},
    '{STATUS_END, 4'b0000, 0, MBIST_DONE, "after reset"},
    '{STATUS_REQUEST, MBIST_DONE, 0, MBIST_BUSY, "after a finished test"},
    '{STATUS_REQUEST, MBIST_BUSY, 1, 4'b1001, "while a test runs"},
    '{STATUS_END, 4'b0000, 0, 4'b1010, "with a refused request"},
    '{STATUS_REQUEST, 4'b1010, 1, MBIST_BUSY, "after a test with a refused request"},
    '{STATUS_END, 4'b0000, 0, MBIST_DONE, "after a test with a refused request"},
    '{STATUS_REQUEST, MBIST_DONE, 2, MBIST_BUSY, "after a finished test"},
    '{STATUS_END, 4'b0000, 0, MBIST_DONE, "after a finished test"},
    '{STATUS_CORE_RESET, 4'b0000, 0, 4'b0000, "after a finished test"},

    // requests between two planes of a volume
    '{FIRST_PLANE, 4'b0000, 0, 4'b0000, ""},
    '{STATUS_REQUEST, 4'b0000, 0, MBIST_REFUSED, "in mid-volume"},
    '{STATUS_REQUEST, MBIST_REFUSED, 0, MBIST_REFUSED, "after a refused request"},
    '{STATUS_REQUEST, MBIST_REFUSED, 1, MBIST_REFUSED, "after a refused request"},
    '{STATUS_REQUEST, MBIST_REFUSED, 2, MBIST_REFUSED, "after a refused request"},
    '{STATUS_SECOND_REQUEST, 4'b0000, 0, 4'b0000, ""},
    '{STATUS_REFUSALS, 4'b0000, 0, 4'b0000, ""},
    '{LAST_PLANE, 4'b0000, 0, 4'b0000, ""},

    // a test after a refusal, a refused request while it runs, and a core reset
    '{STATUS_REQUEST, MBIST_REFUSED, 1, MBIST_BUSY, "after a refused request"},
    '{STATUS_REQUEST, MBIST_BUSY, 0, 4'b1001, "while a test runs"},
    '{STATUS_CORE_RESET, 4'b0000, 0, 4'b0000, "while a test runs"}
  };

  task automatic test_tap_status();
    view_t view;
    logic [3:0] captured;
    bit completed;
    int target;

    tap_reset_by_tms();
    tap_instruction(INSTRUCTION_MBIST);

    foreach (tap_status_steps[index]) begin
      case (tap_status_steps[index].action)
        STATUS_REQUEST: status_request(tap_status_steps[index].previous, tap_status_steps[index].idle_cycles,
                                       tap_status_steps[index].outcome, tap_status_steps[index].when);
        STATUS_END: status_end_expect(tap_status_steps[index].outcome, tap_status_steps[index].when);
        STATUS_CORE_RESET: status_core_reset_expect(CORE_RESET_NS, 0.0, tap_status_steps[index].when);
        STATUS_SECOND_REQUEST: begin
          status_second_request_expect();
          tap_park();
        end
        STATUS_REFUSALS: status_refusal_phases(REFUSAL_PHASES);
        FIRST_PLANE: begin
          view = random_view_settings(position_view(8, 8, -6, 7));
          configure(view, 2);
          make_random_volume(2);
          target = images_received + 1;
          send_plane(0, 1'b1, 1023, 1024, completed);
          stream_idle();
          check(completed, "plane 0 not accepted");
        end
        LAST_PLANE: begin
          send_plane(1, 1'b0, 1023, 1024, completed);
          stream_idle();
          check(completed, "plane 1 not accepted");
          previous_volume_end_cycle = word_cycle;
          push_expected_image(2);
          wait_images(target, 300_000.0);
        end
      endcase
    end

    // register cleared by the last core reset
    status_scan(4'b0000, 0, captured);
    tap_park();
    check(captured === 4'b0000, $sformatf("MBIST register %b after a core reset", captured));

    // core resets across the status word's round
    status_reset_phases(CORE_RESET_NS, RESET_PHASES);
    print_status_figures();
  endtask

  // TEST: MEMORY-TEST STATUS AFTER LONG CORE RESETS
  // The TAP may keep the word from before a reset until the rounds start again after the release,
  // so the bound counts from the release however long the reset is held. The second length is no
  // whole number of tap_tck periods, which moves the release against the edges.
  localparam real LONG_RESET_NS = 1_000.0;
  localparam real UNEVEN_RESET_NS = 650.0;
  real long_reset_lengths [2] = '{LONG_RESET_NS, UNEVEN_RESET_NS};

  task automatic test_tap_status_reset();
    tap_reset_by_tms();
    tap_instruction(INSTRUCTION_MBIST);
    foreach (long_reset_lengths[index]) begin
      status_reset_phases(long_reset_lengths[index], RESET_PHASES);
    end
    print_status_figures();
  endtask

  // TEST: STATUS WORD UNDER SYNCHRONIZER JITTER
  // With tb/cell_sync_jitter.sv in place of the design's cell_sync, every synchronizer on the
  // memory-test crossing takes each change one edge late at random, as silicon may, and with
  // +word_skew and tb/lourmarin_vr_word_skew.sv each bit of the status word arrives late by its own
  // delay. Back-to-back tests are captured on every capture that the TAP allows. Each test after
  // the first, which measures the length, gets a capture placed on a given edge after the end,
  // either where a word in flight shows or on the last edge of the bound. With +memory_fault and
  // tb/lourmarin_vr_memory_fault.sv the tests fail.
  localparam int JITTER_TESTS = 32;
  localparam int END_POLLS = 250;
  localparam int SCAN_EDGES = 8;                // from one capture to the next without idle cycles

  // Edge after the end for the placed capture of each test. An edge close enough to the end is
  // followed by a second capture on the bound's edge.
  int jitter_offsets [JITTER_TESTS] = '{0, 3, 10, 2, 4, 10, 5, 1, 3, 10, 6, 2, 4, 10, 7, 1,
                                        5, 10, 8, 2, 3, 10, 9, 1, 4, 10, 6, 2, 5, 10, 3, 1};

  int sync_jitter_instances = 0;
  int sync_jitter_delays = 0;
  bit memory_fault_attached = 1'b0;
  bit memory_fault_on = 1'b0;
  bit word_skew_attached = 1'b0;
  int status_torn_reads = 0;
  int status_done_without_fail = 0;
  int status_idle_between = 0;

  function automatic void sync_jitter_attach(string path);
    sync_jitter_instances++;
    $display("synchronizer jitter on %s", path);
  endfunction

  function automatic void sync_jitter_delay();
    sync_jitter_delays++;
  endfunction

  function automatic string status_fault(logic [3:0] value, bit failing);
    if ($isunknown(value)) begin
      return "an unknown bit";
    end
    if (value[3]) begin
      return "refused with no request";
    end
    if (failing && value[1] && !value[2]) begin
      return "done 1 with fail 0 in a failing test";
    end
    if (!failing && value[2]) begin
      return "fail 1 in a passing test";
    end
    if (value[2] && !value[1]) begin
      return "fail 1 with done 0";
    end
    if (!value[1] && !value[0]) begin
      return "busy 0 and done 0 between busy and done";
    end
    return "busy 1 and done 1";
  endfunction

  task automatic test_tap_jitter();
    bit failing;
    logic [3:0] end_value;
    logic [3:0] previous;
    logic [3:0] captured;
    real duration;
    real predicted_change;
    int rises;
    int idle_cycles;
    int targets [$];
    int placed_edges [$];
    real placed_times [$];
    logic [3:0] placed_values [$];
    int placed_captures;
    int latest_old_edge;
    int bound_captures;
    int planned_bound;
    int end_seen;
    int after;
    string fault;

    failing = $test$plusargs("memory_fault");
    check(sync_jitter_instances >= 3, "no synchronizer jitter, +test=tap_jitter needs tb/cell_sync_jitter.sv in place of the design's cell_sync");
    if (failing) begin
      check(memory_fault_attached, "no memory fault, +memory_fault needs tb/lourmarin_vr_memory_fault.sv");
      memory_fault_on = 1'b1;
    end
    if ($test$plusargs("word_skew")) begin
      check(word_skew_attached, "no status word skew, +word_skew needs tb/lourmarin_vr_word_skew.sv");
    end
    end_value = failing ? MBIST_FAILED : MBIST_DONE;
    previous = 4'b0000;
    duration = 0.0;
    placed_captures = 0;
    latest_old_edge = 0;
    bound_captures = 0;
    planned_bound = 0;

    tap_reset_by_tms();
    tap_instruction(INSTRUCTION_MBIST);

    for (int trial = 0; trial < JITTER_TESTS; trial++) begin
      status_request(previous, trial % 9, MBIST_BUSY, failing ? "after a failed test" : "after a finished test");
      check(plane_ready === 1'b0, "plane_ready high while the memory test runs");
      rises = ready_rises;
      predicted_change = ready_fall_time + duration - core_period;
      targets.delete();
      placed_edges.delete();
      placed_times.delete();
      placed_values.delete();
      if (trial > 0) begin
        targets.push_back(jitter_offsets[trial]);
        if (jitter_offsets[trial] + SCAN_EDGES <= STATUS_EDGES) begin
          targets.push_back(STATUS_EDGES);
        end
        foreach (targets[index]) begin
          planned_bound += (targets[index] == STATUS_EDGES);
        end
      end
      end_seen = 0;

      // every capture from the outcome to two after the end
      for (int poll = 0; poll < END_POLLS && end_seen < 3; poll++) begin
        idle_cycles = 0;
        if (targets.size() > 0) begin
          idle_cycles = tap_edges_by(predicted_change) + targets[0] - tap_edges_by($realtime) - 3;
          if (idle_cycles < SCAN_EDGES) begin
            check(idle_cycles >= 0, "testbench: edge for the placed capture passed");
            idle_cycles = (idle_cycles < 0) ? 0 : idle_cycles;
            placed_edges.push_back(targets.pop_front());
          end else begin
            idle_cycles = 0;
          end
        end
        status_scan(4'b0000, idle_cycles, captured);
        if (placed_edges.size() > placed_times.size()) begin
          placed_times.push_back(status_capture_time);
          placed_values.push_back(captured);
        end

        // bound from the end, counted from the change of the flags
        after = (ready_rises > rises) ? edges_after_change(ready_change_time(), status_capture_time) : 0;
        if (after >= STATUS_EDGES && captured !== end_value) begin
          status_late_reads++;
          report_error($sformatf("test %0d: capture on edge %0d after the end read %b, expected %b", trial, after, captured, end_value));
        end

        if (captured === end_value) begin
          end_seen++;
        end else if (end_seen > 0) begin
          report_error($sformatf("MBIST register %b after %b at the end of test %0d", captured, end_value, trial));
        end else if (captured !== MBIST_BUSY) begin
          fault = status_fault(captured, failing);
          status_torn_reads++;
          if (fault == "done 1 with fail 0 in a failing test") begin
            status_done_without_fail++;
          end
          if (fault == "busy 0 and done 0 between busy and done") begin
            status_idle_between++;
          end
          if (ready_rises > rises) begin
            report_error($sformatf("test %0d: capture on edge %0d after the end read %b, %s", trial, after, captured, fault));
          end else begin
            report_error($sformatf("test %0d: capture before the end read %b, %s", trial, captured, fault));
          end
        end
      end
      check(end_seen > 0, $sformatf("memory test %0d did not end", trial));
      if (trial == 0) begin
        duration = ready_rise_time - ready_fall_time;
        $display("FIGURE memory_test_cycles %0.0f", duration / core_period);
      end

      // The placement rests on the first test's length, so each placed capture is checked
      // against the end that really came.
      foreach (placed_times[index]) begin
        after = edges_after_change(ready_change_time(), placed_times[index]);
        check(after == placed_edges[index], $sformatf("testbench: test %0d capture placed on edge %0d after the end, meant for %0d", trial, after, placed_edges[index]));
        placed_captures++;
        bound_captures += (after == STATUS_EDGES);
        if (placed_values[index] !== end_value && after > latest_old_edge) begin
          latest_old_edge = after;
        end
      end
      check(targets.size() == 0, $sformatf("testbench: test %0d ended with %0d captures not placed", trial, targets.size()));
      previous = end_value;
    end

    status_core_reset_expect(CORE_RESET_NS, 0.0, failing ? "after a failed test" : "after a finished test");
    memory_fault_on = 1'b0;
    check(bound_captures == planned_bound, $sformatf("testbench: %0d of %0d captures on the bound's edge", bound_captures, planned_bound));
    check(sync_jitter_delays > 0, "the jitter model delayed no change");
    $display("FIGURE sync_jitter_instances %0d", sync_jitter_instances);
    $display("FIGURE sync_jitter_delays %0d", sync_jitter_delays);
    $display("FIGURE status_placed_captures %0d", placed_captures);
    $display("FIGURE status_bound_captures %0d", bound_captures);
    $display("FIGURE status_latest_old_edge %0d", latest_old_edge);
    $display("FIGURE status_torn_reads %0d", status_torn_reads);
    $display("FIGURE status_done_without_fail %0d", status_done_without_fail);
    $display("FIGURE status_idle_between %0d", status_idle_between);
    print_status_figures();
  endtask

  // MAIN
  bit settings_ready = 1'b0;

  initial begin
    wait (settings_ready);
    run_core_clock();
  end

  initial begin
    wait (settings_ready);
    run_register_clock();
  end

  initial begin
    wait (settings_ready);
    run_test_clock();
  end

  initial begin
    wait (settings_ready);
    run_watchdog(watchdog_ns, test_name);
  end

  initial begin
    int test_number;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive_delay = 0.2 * core_period;
    void'($urandom(seed));

    // clock phases differ from run to run, none at a common edge
    test_number = seed;
    for (int index = 0; index < test_name.len(); index++) begin
      test_number = test_number * 31 + int'(test_name[index]);
    end
    test_number = (test_number < 0) ? -test_number : test_number;
    core_phase = 1.3 + 0.7 * (test_number % 7);
    register_phase = 3.1 + 2.3 * (test_number % 11);
    test_phase = 11.9 + 6.7 * (test_number % 13);
    case (test_name)
      "workload": watchdog_ns = 1_000_000.0;
      "virus", "virus_v1", "virus_stripes": watchdog_ns = 500_000.0;
      "views": watchdog_ns = 2_000_000.0;
      "backpressure": watchdog_ns = 1_500_000.0;
      "plane_gaps": watchdog_ns = 2_000_000.0;
      "registers": watchdog_ns = 1_000_000.0;
      "framing": watchdog_ns = 1_500_000.0;
      "tap": watchdog_ns = 2_000_000.0;
      "tap_status": watchdog_ns = 1_500_000.0;
      "tap_status_reset": watchdog_ns = 1_000_000.0;
      "tap_jitter": watchdog_ns = 5_000_000.0;
      "resets": watchdog_ns = 2_000_000.0;
      "reset_sweep": watchdog_ns = 1_000_000.0;
      "test_mode": watchdog_ns = 500_000.0;
      "drift": watchdog_ns = 1_500_000.0;
      "edges": watchdog_ns = 1_500_000.0;
      "image_done": watchdog_ns = 3_000_000.0;
      "image_count": watchdog_ns = 1_000_000.0;
      default: watchdog_ns = 100_000.0;
    endcase
    $display("test %s, seed %0d, core period %0.2f ns, phases %0.1f %0.1f %0.1f ns", test_name, seed, core_period, core_phase, register_phase, test_phase);

    pending_view = reset_view();
    committed_view = reset_view();
    active_view = reset_view();
    for (int plane = 0; plane < BENCH_PLANES; plane++) begin
      plane_pace[plane] = 0;
    end
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      test_clock_held = 1'b1;
    end
    settings_ready = 1'b1;

    // power-up reset, every reset at its minimum length
    #1.0;
    checks_armed = 1'b1;
    if (test_mode) begin
      power_up_in_test_mode();
    end else begin
      assert_all_resets();
      settle_after_reset();
    end

    case (test_name)
      "workload": test_workload();
      "virus": test_virus(TOGGLE_SAMPLES, 8'd2);
      "virus_v1": test_virus(RANDOM_SAMPLES, 8'd1);
      "virus_stripes": test_virus(STRIPE_SAMPLES, 8'd2);
      "views": test_views();
      "backpressure": test_backpressure();
      "plane_gaps": test_plane_gaps();
      "registers": test_registers();
      "framing": test_framing();
      "tap": test_tap();
      "tap_status": test_tap_status();
      "tap_status_reset": test_tap_status_reset();
      "tap_jitter": test_tap_jitter();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "test_mode": test_test_mode();
      "drift": test_drift();
      "edges": test_edges();
      "image_done": test_image_done();
      "image_count": test_image_count();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over
    repeat (200) @(posedge clk);
    check(!image_open, "image still open at the end");
    check(expected_checked == expected_written, $sformatf("%0d images never came", expected_written - expected_checked));
    if (images_received > 0 && test_name != "image_count") begin
      image_done_final_check();
    end
    $display("test %s: %0d images, %0d core cycles, %0.0f ns", test_name, images_received, core_cycle, $realtime);
    print_port_figures();
    print_verdict();
    $finish;
  end

endmodule
