// Self-checking testbench of one compositor partition on its own ports.
`timescale 1ns / 1ps

module compositor_tb;
  import render_model_pkg::*;

  // LIMITS
  localparam int STRIP_COLUMNS = 32;
  localparam int STRIP_RAYS = 2048;
  localparam int PLANE_TIMEOUT = 60000;
  localparam int RESET_CYCLES = 20;             // shortest core reset, 200 ns
  localparam int DRAIN_LATENCY = 4;
  localparam int SLAB_QUEUE_DEPTH = 4;
  localparam int MEMORY_TEST_TIMEOUT = 12000;
  localparam int BENCH_PLANES = 6;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;
  wire slab_even_req_valid;
  wire [8:0] slab_even_req_addr;
  wire slab_odd_req_valid;
  wire [8:0] slab_odd_req_addr;
  logic slab_credit [2];
  logic slab_resp_valid [2];
  logic [63:0] slab_resp_data [2];
  logic ctl_plane_start = 1'b0;
  logic ctl_first_plane = 1'b0;
  wire ctl_plane_done;
  logic [11:0] cfg_start_line = '0;
  logic [11:0] cfg_start_sample = '0;
  logic [11:0] cfg_col_line = '0;
  logic [11:0] cfg_col_sample = '0;
  logic [11:0] cfg_row_line = '0;
  logic [11:0] cfg_row_sample = '0;
  logic [11:0] cfg_adv_line = '0;
  logic [11:0] cfg_adv_sample = '0;
  logic [7:0] cfg_ramp_low = '0;
  logic [7:0] cfg_ramp_slope = '0;
  logic [23:0] cfg_tint = '0;
  logic [9:0] cfg_stop_level = '0;
  logic drain_req_valid = 1'b0;
  logic [10:0] drain_req_ray = '0;
  wire drain_resp_valid;
  wire [39:0] drain_resp_data;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  // DESIGN
  compositor dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slab_even_req_valid(slab_even_req_valid),
    .slab_even_req_addr(slab_even_req_addr),
    .slab_even_credit(slab_credit[0]),
    .slab_even_resp_valid(slab_resp_valid[0]),
    .slab_even_resp_data(slab_resp_data[0]),
    .slab_odd_req_valid(slab_odd_req_valid),
    .slab_odd_req_addr(slab_odd_req_addr),
    .slab_odd_credit(slab_credit[1]),
    .slab_odd_resp_valid(slab_resp_valid[1]),
    .slab_odd_resp_data(slab_resp_data[1]),
    .ctl_plane_start(ctl_plane_start),
    .ctl_first_plane(ctl_first_plane),
    .ctl_plane_done(ctl_plane_done),
    .cfg_start_line(cfg_start_line),
    .cfg_start_sample(cfg_start_sample),
    .cfg_col_line(cfg_col_line),
    .cfg_col_sample(cfg_col_sample),
    .cfg_row_line(cfg_row_line),
    .cfg_row_sample(cfg_row_sample),
    .cfg_adv_line(cfg_adv_line),
    .cfg_adv_sample(cfg_adv_sample),
    .cfg_ramp_low(cfg_ramp_low),
    .cfg_ramp_slope(cfg_ramp_slope),
    .cfg_tint(cfg_tint),
    .cfg_stop_level(cfg_stop_level),
    .drain_req_valid(drain_req_valid),
    .drain_req_ray(drain_req_ray),
    .drain_resp_valid(drain_resp_valid),
    .drain_resp_data(drain_resp_data),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // RUN SETTINGS
  string test_name = "steady";
  int seed = 1;
  real period = 10.0;
  real watchdog_ns = 2_000_000.0;

  `include "bench_checks.svh"

  bit checks_armed = 1'b0;

  // CLOCK
  // The monitors sample and the slab answers at a tenth of the period after the rising edge, and the
  // test drives its inputs at a fifth, so that no result depends on the order of processes at an edge.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic run_clock();
    #(1.7);
    forever begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(0.2 * period);
    end
  endtask

  // RANDOM VALUES
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // VIEWS
  function automatic view_t normal_view(int origin_line, int origin_sample, int adv_line, int adv_sample);
    view_t view;
    view = reset_view();
    view.origin_line = 12'(origin_line);
    view.origin_sample = 12'(origin_sample);
    view.adv_line = 12'(adv_line);
    view.adv_sample = 12'(adv_sample);
    return view;
  endfunction

  function automatic view_t random_shading(view_t view);
    view.ramp_low = 8'($urandom_range(60, 0));
    view.ramp_slope = 8'($urandom_range(12, 1));
    view.tint_red = 8'($urandom);
    view.tint_green = 8'($urandom);
    view.tint_blue = 8'($urandom);
    view.stop_level = 10'($urandom_range(1023, 700));
    return view;
  endfunction

  function automatic view_t limit_view();
    return random_shading(normal_view($urandom_range(48, 0), $urandom_range(80, 0),
                                      $urandom_range(18, 0) - 9, $urandom_range(18, 0) - 9));
  endfunction

  function automatic view_t wild_view();
    view_t view;
    view = random_shading(reset_view());
    view.origin_line = 12'($urandom_range(1200, 0) - 200);
    view.origin_sample = 12'($urandom_range(1400, 0) - 200);
    view.col_line = 12'($urandom_range(80, 0) - 40);
    view.col_sample = 12'($urandom_range(80, 0) - 40);
    view.row_line = 12'($urandom_range(60, 0) - 30);
    view.row_sample = 12'($urandom_range(80, 0) - 40);
    view.adv_line = 12'($urandom_range(200, 0) - 100);
    view.adv_sample = 12'($urandom_range(200, 0) - 100);
    return view;
  endfunction

  // REFERENCE MODEL OF THE STRIP
  // The planes and the model's rays sit in one object, so that the simulator keeps one copy of this
  // code and not one at every call of the tasks below. The model starts the rays of the whole image
  // and steps only the 32 columns of the strip.
  class strip_model;
    plane_t planes [BENCH_PLANES];
    plane_t plane_now;
    ray_image_t rays;
    int strip;

    function void make_random_plane(int plane);
      for (int index = 0; index < PLANE_SIZE; index++) begin
        planes[plane][index] = byte'($urandom);
      end
    endfunction

    function void make_flat_plane(int plane, int value);
      for (int index = 0; index < PLANE_SIZE; index++) begin
        planes[plane][index] = byte'(value);
      end
    endfunction

    // Two soft blobs over speckle, so that opacity builds up unevenly over the strip.
    function void make_blob_plane(int plane);
      int value;
      int distance;
      int centre_line;
      int centre_sample;
      centre_line = $urandom_range(50, 10);
      centre_sample = $urandom_range(110, 20);
      for (int line = 0; line < PLANE_LINES; line++) begin
        for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
          value = $urandom_range(40, 0);
          distance = (line - centre_line) * (line - centre_line) + (sample - centre_sample) * (sample - centre_sample) / 4;
          if (distance < 400) begin
            value += 215 * (400 - distance) / 400;
          end
          if (distance > 900 && distance < 1100) begin
            value += 120;
          end
          planes[plane][line * LINE_SAMPLES + sample] = byte'((value > 255) ? 255 : value);
        end
      end
    endfunction

    // Only rows 0, 8, ..., 56 of the normal view at sample 0 see dark samples, so every other ray
    // stops in this plane.
    function void make_sparse_dark_plane(int plane);
      for (int index = 0; index < PLANE_SIZE; index++) begin
        planes[plane][index] = byte'((index % 16 == 0) ? 0 : 255);
      end
    endfunction

    // Every sample lit, and the edge lines and samples brightest, so that a sample read from the
    // wrong edge changes the image.
    function void make_edge_volume(int plane_count);
      bit on_edge;
      for (int plane = 0; plane < plane_count; plane++) begin
        for (int line = 0; line < PLANE_LINES; line++) begin
          for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
            on_edge = (line == 0 || line == PLANE_LINES - 1 || sample == 0 || sample == LINE_SAMPLES - 1);
            planes[plane][line * LINE_SAMPLES + sample] = byte'(on_edge ? $urandom_range(255, 224) : $urandom_range(200, 48));
          end
        end
      end
    endfunction

    function void make_volume(int plane_count);
      for (int plane = 0; plane < plane_count; plane++) begin
        case ($urandom_range(5, 0))
          0, 1, 2: make_random_plane(plane);
          3, 4: make_blob_plane(plane);
          default: make_flat_plane(plane, $urandom_range(255, 0));
        endcase
      end
    endfunction

    function int pixel_of_ray(int ray);
      return (ray % 64) * IMAGE_WIDTH + STRIP_COLUMNS * strip + ray / 64;
    endfunction

    function void begin_volume(view_t view);
      start_rays(rays, view);
    endfunction

    function void step_plane(int plane, view_t view);
      plane_now = planes[plane];
      for (int ray = 0; ray < STRIP_RAYS; ray++) begin
        step_ray(rays[pixel_of_ray(ray)], plane_now, view);
      end
    endfunction

    function logic [39:0] drain_word(int ray);
      ray_t state;
      state = rays[pixel_of_ray(ray)];
      return {state.red[9:0], state.green[9:0], state.blue[9:0], state.opacity[9:0]};
    endfunction

    // A ray at the stop level fetches nothing in its step.
    function int stopped_rays(view_t view);
      int count;
      count = 0;
      for (int ray = 0; ray < STRIP_RAYS; ray++) begin
        if (rays[pixel_of_ray(ray)].opacity >= int'(view.stop_level)) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  strip_model model = new();
  logic [39:0] stored_ray [STRIP_RAYS];        // ray state that the banks should hold
  bit stored_known [STRIP_RAYS];

  function automatic void store_model_rays();
    for (int ray = 0; ray < STRIP_RAYS; ray++) begin
      stored_ray[ray] = model.drain_word(ray);
      stored_known[ray] = 1'b1;
    end
  endfunction

  function automatic void forget_stored_rays();
    for (int ray = 0; ray < STRIP_RAYS; ray++) begin
      stored_known[ray] = 1'b0;
    end
  endfunction

  // SLAB AND CROSSBAR
  // As in the top, a request enters a queue of four, the head is granted one cycle later at the
  // earliest, the credit comes back in the cycle after the grant and the word in the cycle after that.
  plane_t slab_plane;
  int grant_percent = 100;                     // chance of a grant while a request waits
  int grant_wait = 0;                          // cycles a request waits in the queue at least
  int hold_percent = 0;                        // chance a cycle of starting a hold of all grants
  int hold_longest = 0;
  bit slab_hold = 1'b0;
  bit reset_noise = 1'b0;                      // inputs toggle at random while the reset is low

  logic [8:0] request_queue_even [$];
  logic [8:0] request_queue_odd [$];
  longint arrival_even [$];
  longint arrival_odd [$];
  bit grant_first [2];
  bit grant_second [2];
  logic [63:0] word_first [2];
  logic [63:0] word_second [2];
  int hold_count = 0;
  int slab_requests = 0;

  function automatic logic [63:0] slab_word(int port, logic [8:0] address);
    int line;
    line = 16 * int'(address[8:7]) + 2 * int'(address[6:4]) + port;
    return plane_word(slab_plane, line * 16 + int'(address[3:0]));
  endfunction

  function automatic void slab_reset();
    request_queue_even.delete();
    request_queue_odd.delete();
    arrival_even.delete();
    arrival_odd.delete();
    hold_count = 0;
    for (int port = 0; port < 2; port++) begin
      grant_first[port] = 1'b0;
      grant_second[port] = 1'b0;
      slab_credit[port] = reset_noise ? 1'($urandom) : 1'b0;
      slab_resp_valid[port] = reset_noise ? 1'($urandom) : 1'b0;
      slab_resp_data[port] = random_word();
    end
  endfunction

  function automatic bit slab_idle();
    return (request_queue_even.size() == 0) && (request_queue_odd.size() == 0)
        && !grant_first[0] && !grant_first[1] && !grant_second[0] && !grant_second[1];
  endfunction

  function automatic void slab_cycle(bit plane_active);
    bit request;
    bit grant;
    bit held;
    logic [8:0] address;
    logic [8:0] head;
    longint age;
    int waiting;

    if (hold_count > 0) begin
      hold_count--;
    end else if (hold_longest > 0 && chance(hold_percent)) begin
      hold_count = $urandom_range(hold_longest, 1);
    end
    held = slab_hold || (hold_count > 0);

    for (int port = 0; port < 2; port++) begin
      // credit and word of earlier grants
      slab_credit[port] = grant_first[port];
      slab_resp_valid[port] = grant_second[port];
      slab_resp_data[port] = grant_second[port] ? word_second[port] : random_word();
      grant_second[port] = grant_first[port];
      word_second[port] = word_first[port];

      // grant of the queue head
      grant = 1'b0;
      waiting = (port == 0) ? request_queue_even.size() : request_queue_odd.size();
      if (waiting > 0 && !held) begin
        head = (port == 0) ? request_queue_even[0] : request_queue_odd[0];
        age = cycle - ((port == 0) ? arrival_even[0] : arrival_odd[0]);
        grant = (age > longint'(grant_wait)) && chance(grant_percent);
        if (grant) begin
          word_first[port] = slab_word(port, head);
          if (port == 0) begin
            void'(request_queue_even.pop_front());
            void'(arrival_even.pop_front());
          end else begin
            void'(request_queue_odd.pop_front());
            void'(arrival_odd.pop_front());
          end
        end
      end
      grant_first[port] = grant;

      // new request
      request = (port == 0) ? slab_even_req_valid : slab_odd_req_valid;
      address = (port == 0) ? slab_even_req_addr : slab_odd_req_addr;
      if (request) begin
        slab_requests++;
        check(plane_active, $sformatf("slab request on port %0d while no plane runs", port));
        if (port == 0) begin
          request_queue_even.push_back(address);
          arrival_even.push_back(cycle);
        end else begin
          request_queue_odd.push_back(address);
          arrival_odd.push_back(cycle);
        end
        waiting = (port == 0) ? request_queue_even.size() : request_queue_odd.size();
        check(waiting <= SLAB_QUEUE_DEPTH, $sformatf("slab request on port %0d without a credit", port));
      end
    end
  endfunction

  function automatic void set_slab_pace(int percent, int wait_cycles, int hold_chance, int longest_hold);
    grant_percent = percent;
    grant_wait = wait_cycles;
    hold_percent = hold_chance;
    hold_longest = longest_hold;
    hold_count = 0;
  endfunction

  // DRAIN RESPONSES
  typedef struct packed {
    logic [63:0] due;
    logic [10:0] ray;
    logic [39:0] data;
    logic known;
  } drain_expect_t;

  drain_expect_t drain_expected [$];
  int drain_checked = 0;
  int drain_mismatches = 0;

  function automatic void drain_cycle();
    drain_expect_t expected;
    if (drain_resp_valid) begin
      if (drain_expected.size() == 0) begin
        report_error("drain response without a read");
      end else begin
        expected = drain_expected.pop_front();
        if ($isunknown(drain_resp_data)) begin
          report_error($sformatf("ray %0d of strip %0d drained %h, with unknown bits", expected.ray, model.strip, drain_resp_data));
        end
        check(expected.due == 64'(cycle),
              $sformatf("drain response for ray %0d at cycle %0d, expected at %0d", expected.ray, cycle, expected.due));
        if (expected.known) begin
          drain_checked++;
          drain_mismatches += (drain_resp_data != expected.data);
          check(drain_resp_data == expected.data,
                $sformatf("ray %0d of strip %0d drained %h, model %h", expected.ray, model.strip, drain_resp_data, expected.data));
        end
      end
    end
    while (drain_expected.size() > 0 && drain_expected[0].due < 64'(cycle)) begin
      report_error($sformatf("no drain response for ray %0d", drain_expected[0].ray));
      void'(drain_expected.pop_front());
    end
  endfunction

  // PLANE DONE AND OUTPUTS
  bit plane_running = 1'b0;
  bit done_before = 1'b0;
  int planes_done = 0;
  longint plane_start_cycle = 0;
  longint plane_done_cycle = 0;

  function automatic void control_cycle();
    if (ctl_plane_done) begin
      check(plane_running, "plane done without a plane start");
      check(!done_before, "plane done longer than one cycle");
      check(slab_idle(), "slab reads still open at plane done");
      plane_running = 1'b0;
      plane_done_cycle = cycle;
      planes_done++;
    end
    done_before = ctl_plane_done;
    check(scan_out == 2'b00, "scan outputs not low");
  endfunction

  function automatic void reset_outputs_check();
    check(!slab_even_req_valid && !slab_odd_req_valid, "slab request during reset");
    check(!ctl_plane_done, "plane done during reset");
    check(!drain_resp_valid, "drain response during reset");
    check(!bist_done && !bist_fail, "memory-test result during reset");
  endfunction

  // Every monitor runs once a cycle, ahead of the test's own inputs.
  always @(posedge clk) begin
    #(0.1 * period);
    if (!rst_n) begin
      slab_reset();
      drain_expected.delete();
      plane_running = 1'b0;
      done_before = 1'b0;
      if (checks_armed) begin
        reset_outputs_check();
      end
    end else if (checks_armed) begin
      slab_cycle(plane_running);
      drain_cycle();
      control_cycle();
    end
  end

  // CONFIGURATION
  function automatic logic [11:0] strip_start(logic [11:0] origin, logic [11:0] column);
    return 12'(signed_position(origin) + STRIP_COLUMNS * model.strip * signed_position(column));
  endfunction

  function automatic void drive_config(view_t view);
    cfg_start_line = strip_start(view.origin_line, view.col_line);
    cfg_start_sample = strip_start(view.origin_sample, view.col_sample);
    cfg_col_line = view.col_line;
    cfg_col_sample = view.col_sample;
    cfg_row_line = view.row_line;
    cfg_row_sample = view.row_sample;
    cfg_adv_line = view.adv_line;
    cfg_adv_sample = view.adv_sample;
    cfg_ramp_low = view.ramp_low;
    cfg_ramp_slope = view.ramp_slope;
    cfg_tint = {view.tint_blue, view.tint_green, view.tint_red};
    cfg_stop_level = view.stop_level;
  endfunction

  // Outside a volume the configuration ports may carry anything.
  function automatic void config_noise();
    cfg_start_line = 12'($urandom);
    cfg_start_sample = 12'($urandom);
    cfg_col_line = 12'($urandom);
    cfg_col_sample = 12'($urandom);
    cfg_row_line = 12'($urandom);
    cfg_row_sample = 12'($urandom);
    cfg_adv_line = 12'($urandom);
    cfg_adv_sample = 12'($urandom);
    cfg_ramp_low = 8'($urandom);
    cfg_ramp_slope = 8'($urandom);
    cfg_tint = 24'($urandom);
    cfg_stop_level = 10'($urandom);
  endfunction

  // PLANE SEQUENCE
  int plane_cycles_longest = 0;
  bit plane_budget_check = 1'b0;
  int plane_stopped_rays = 0;
  int plane_gap_longest = 0;                   // cycles from a plane done to the next start

  task automatic start_plane(input bit first);
    ctl_plane_start = 1'b1;
    ctl_first_plane = first;
    plane_running = 1'b1;
    plane_start_cycle = cycle;
    step();
    ctl_plane_start = 1'b0;
    ctl_first_plane = 1'($urandom);
  endtask

  task automatic wait_plane_done();
    int done_count;
    int cycles;
    int bound;
    done_count = planes_done;
    cycles = 0;
    while (planes_done == done_count) begin
      step();
      cycles++;
      if (cycles > PLANE_TIMEOUT) begin
        fail_now("plane never done");
      end
    end
    cycles = int'(plane_done_cycle - plane_start_cycle);
    if (plane_budget_check) begin
      bound = plane_cycles_bound();
      check(cycles <= bound, $sformatf("plane with %0d rays stopped took %0d cycles, over the bound of %0d", plane_stopped_rays, cycles, bound));
      if (cycles > plane_cycles_longest) begin
        plane_cycles_longest = cycles;
      end
    end
  endtask

  task automatic plane_gap();
    int gap;
    gap = chance(50) ? 0 : $urandom_range(plane_gap_longest, 0);
    step(1 + gap);
  endtask

  // DRAIN
  typedef enum int {
    DRAIN_RASTER,                              // rows of 32 reads and 96 idle cycles, as the top's drain
    DRAIN_BURST,                               // every ray back to back
    DRAIN_RANDOM                               // random order and gaps
  } drain_order_t;

  task automatic drain_read(input int ray);
    drain_expect_t expected;
    drain_req_valid = 1'b1;
    drain_req_ray = 11'(ray);
    expected.due = 64'(cycle + DRAIN_LATENCY);
    expected.ray = 11'(ray);
    expected.data = stored_ray[ray];
    expected.known = stored_known[ray];
    drain_expected.push_back(expected);
    step();
    drain_req_valid = 1'b0;
    drain_req_ray = 11'($urandom);
  endtask

  task automatic wait_drain_responses();
    int cycles;
    cycles = 0;
    while (drain_expected.size() > 0 && cycles < 16) begin
      step();
      cycles++;
    end
  endtask

  task automatic drain_strip(input drain_order_t order, input int reads);
    int rays [STRIP_RAYS];
    int swap;
    int other;
    for (int index = 0; index < STRIP_RAYS; index++) begin
      rays[index] = (index % STRIP_COLUMNS) * 64 + index / STRIP_COLUMNS;
    end
    if (order == DRAIN_RANDOM) begin
      for (int index = STRIP_RAYS - 1; index > 0; index--) begin
        other = $urandom_range(index, 0);
        swap = rays[index];
        rays[index] = rays[other];
        rays[other] = swap;
      end
    end
    for (int index = 0; index < reads; index++) begin
      drain_read(rays[index]);
      if (order == DRAIN_RASTER && index % STRIP_COLUMNS == STRIP_COLUMNS - 1) begin
        step(96);
      end else if (order == DRAIN_RANDOM && chance(30)) begin
        step($urandom_range(5, 1));
      end
    end
    wait_drain_responses();
  endtask

  // VOLUME
  drain_order_t volume_drain = DRAIN_BURST;
  int middle_drain_percent = 0;                // chance of a partial drain between two planes

  task automatic configure(input view_t view);
    drive_config(view);
    step($urandom_range(3, 1));
  endtask

  task automatic render_volume(input int plane_count, input view_t view);
    configure(view);
    model.begin_volume(view);
    for (int plane = 0; plane < plane_count; plane++) begin
      slab_plane = model.planes[plane];
      plane_stopped_rays = model.stopped_rays(view);
      start_plane(plane == 0);
      wait_plane_done();
      model.step_plane(plane, view);
      store_model_rays();
      if (plane < plane_count - 1) begin
        if (chance(middle_drain_percent)) begin
          drain_strip(DRAIN_RANDOM, $urandom_range(300, 1));
        end
        plane_gap();
      end
    end
    config_noise();
    drain_strip(volume_drain, STRIP_RAYS);
  endtask

  task automatic render_new_volume(input int plane_count, input view_t view);
    model.make_volume(plane_count);
    render_volume(plane_count, view);
  endtask

  // RESETS
  // The reset falls between clock edges, as the asynchronous assertion does, and rises just after an
  // edge, as the top's synchronizer releases it. The release comes before the monitors sample, so that
  // no input toggled during the reset reaches the first edge after it.
  task automatic apply_reset(input int cycles, input bit keep_config);
    #(0.37 * period);
    rst_n = 1'b0;
    ctl_plane_start = 1'b0;
    drain_req_valid = 1'b0;
    bist_start = 1'b0;
    forget_stored_rays();
    step();
    checks_armed = 1'b1;
    for (int count = 1; count < cycles; count++) begin
      if (reset_noise) begin
        ctl_plane_start = 1'($urandom);
        ctl_first_plane = 1'($urandom);
        drain_req_valid = 1'($urandom);
        drain_req_ray = 11'($urandom);
        bist_start = 1'($urandom);
        if (!keep_config) begin
          config_noise();
        end
      end
      step();
    end
    @(posedge clk);
    #(0.05 * period);
    rst_n = 1'b1;
    ctl_plane_start = 1'b0;
    drain_req_valid = 1'b0;
    bist_start = 1'b0;
  endtask

  // MEMORY TEST
  task automatic start_memory_test();
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    forget_stored_rays();
  endtask

  task automatic finish_memory_test(input string when);
    int cycles;
    cycles = 0;
    step(8);
    check(!bist_done, $sformatf("memory test done from the start, %s", when));
    while (!bist_done && cycles < MEMORY_TEST_TIMEOUT) begin
      step();
      cycles++;
    end
    check(bist_done, $sformatf("memory test never done, %s", when));
    check(!bist_fail, $sformatf("memory test failed, %s", when));
    step($urandom_range(40, 1));
    check(bist_done && !bist_fail, $sformatf("memory-test result not held, %s", when));
  endtask

  // TESTS
  task automatic test_steady();
    view_t view;
    plane_budget_check = 1'b1;
    volume_drain = DRAIN_RASTER;
    middle_drain_percent = 50;
    for (int volume = 0; volume < 4; volume++) begin
      model.strip = volume;
      render_new_volume(3, limit_view());
    end

    // The live rays of plane 1 have windows two words apart, so each needs the two requests of a
    // jump. No view within the limit makes more jumps in a plane.
    view = random_shading(normal_view(0, 0, 0, 0));
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'd8;
    view.stop_level = 10'd1000;
    model.strip = $urandom_range(3, 0);
    model.make_volume(2);
    model.make_sparse_dark_plane(0);
    render_volume(2, view);
    check(plane_stopped_rays == STRIP_RAYS / 8 * 7, $sformatf("testbench: %0d rays stopped after the sparse plane", plane_stopped_rays));
  endtask

  task automatic test_views();
    int adv_line [5] = '{9, -9, 9, -9, 0};
    int adv_sample [5] = '{9, -9, -9, 9, 0};
    plane_budget_check = 1'b1;
    for (int volume = 0; volume < 5; volume++) begin
      model.strip = volume % 4;
      render_new_volume(2, random_shading(normal_view(volume * 4, volume * 8, adv_line[volume], adv_sample[volume])));
    end
    plane_budget_check = 1'b0;

    // far beyond the limit
    for (int volume = 0; volume < 3; volume++) begin
      model.strip = $urandom_range(3, 0);
      render_new_volume(2, wild_view());
    end

    // steps that move rays out of the plane, and starts that wrap
    model.strip = 3;
    render_new_volume(2, random_shading(normal_view(-24, -60, 70, 90)));
    model.strip = 0;
    render_new_volume(2, random_shading(normal_view(12'h7F0, 12'hFF8, -40, -50)));

    // every ray outside the plane fetches nothing
    model.strip = 1;
    slab_requests = 0;
    render_new_volume(2, random_shading(normal_view(-1800, 40, 0, 3)));
    check(slab_requests == 0, $sformatf("%0d slab requests for rays outside the plane", slab_requests));
  endtask

  task automatic test_config();
    view_t view;
    int tints [6] = '{24'h000000, 24'hFFFFFF, 24'h0000FF, 24'h00FF00, 24'hFF0000, 24'h01FE80};
    int ramps [6] = '{16'h0000, 16'hFF00, 16'h00FF, 16'hFFFF, 16'h0180, 16'h0401};
    int stops [6] = '{0, 1023, 1, 1020, 512, 2};
    plane_budget_check = 1'b1;
    volume_drain = DRAIN_RANDOM;
    middle_drain_percent = 50;
    plane_gap_longest = 20;
    for (int volume = 0; volume < 6; volume++) begin
      model.strip = volume % 4;
      view = limit_view();
      view.tint_red = 8'(tints[volume]);
      view.tint_green = 8'(tints[volume] >> 8);
      view.tint_blue = 8'(tints[volume] >> 16);
      view.ramp_low = 8'(ramps[volume]);
      view.ramp_slope = 8'(ramps[volume] >> 8);
      view.stop_level = 10'(stops[volume]);
      slab_requests = 0;
      model.make_volume(3);
      if (volume == 1) begin
        model.make_flat_plane(0, 255);
        model.make_flat_plane(1, 255);
      end
      render_volume(3, view);
      if (stops[volume] == 0) begin
        check(slab_requests == 0, $sformatf("%0d slab requests with the stop level at 0", slab_requests));
      end
    end

    // shading at random, and saturated opacity with the stop level at its top
    for (int volume = 0; volume < 4; volume++) begin
      model.strip = $urandom_range(3, 0);
      view = limit_view();
      view.ramp_low = 8'($urandom);
      view.ramp_slope = 8'($urandom);
      view.stop_level = (volume % 2 == 0) ? 10'd1023 : 10'($urandom);
      render_new_volume(2, view);
    end
  endtask

  task automatic test_slab_slow();
    volume_drain = DRAIN_BURST;
    // slowest answers: every request waits in the top's queue
    set_slab_pace(100, 24, 0, 0);
    model.strip = 2;
    render_new_volume(2, limit_view());

    // fewest credits: long holds leave all four requests in the queue
    set_slab_pace(100, 0, 2, 300);
    model.strip = 1;
    render_new_volume(2, limit_view());

    // one answer in a while, and holds, on a view beyond the limit
    set_slab_pace(20, 6, 1, 120);
    model.strip = 3;
    render_new_volume(2, wild_view());

    // back to the fastest pace, back to back
    set_slab_pace(100, 0, 0, 0);
    plane_budget_check = 1'b1;
    model.strip = 0;
    render_new_volume(2, limit_view());
  endtask

  task automatic test_slab_random();
    view_t view;
    middle_drain_percent = 40;
    plane_gap_longest = 50;
    for (int volume = 0; volume < 6; volume++) begin
      model.strip = $urandom_range(3, 0);
      set_slab_pace($urandom_range(100, 10), $urandom_range(8, 0), $urandom_range(3, 0), $urandom_range(200, 0));
      volume_drain = drain_order_t'($urandom_range(2, 1));
      view = chance(60) ? limit_view() : wild_view();
      render_new_volume($urandom_range(3, 1), view);
    end
  endtask

  // The drain reads come while plane 0 of the next volume is stalled on slab words that the top
  // holds back, where the interface lets the top drain only an idle partition. Plane 0 takes no state
  // from the banks, so these reads cannot change its result.
  task automatic test_drain_stall();
    view_t view;
    int plane_count;
    int written;

    volume_drain = DRAIN_BURST;
    for (int volume = 0; volume < 3; volume++) begin
      model.strip = volume;
      view = limit_view();
      render_new_volume(2, view);

      // next volume, stalled in its plane 0
      view = limit_view();
      plane_count = 2;
      model.make_volume(plane_count);
      model.begin_volume(view);
      model.step_plane(0, view);
      configure(view);
      slab_plane = model.planes[0];
      start_plane(1'b1);
      written = $urandom_range(1500, 200);
      step(written);
      // Within about 30 cycles of the hold some step needs a word that is never granted, and from
      // then on the pipeline stands still.
      slab_hold = 1'b1;
      step(60);

      // rays already written hold their plane-0 state, the last rays still hold the old volume's
      for (int ray = 0; ray < STRIP_RAYS; ray++) begin
        if (ray < written - 100) begin
          stored_ray[ray] = model.drain_word(ray);
        end else if (ray < written + 200) begin
          stored_known[ray] = 1'b0;
        end
      end
      for (int ray = 0; ray < 12; ray++) begin
        drain_read(ray);
      end
      for (int ray = STRIP_RAYS - 12; ray < STRIP_RAYS; ray++) begin
        drain_read(ray);
        if (chance(50)) begin
          step($urandom_range(3, 1));
        end
      end
      for (int read = 0; read < 12; read++) begin
        drain_read($urandom_range(written - 101, 0));
      end
      wait_drain_responses();
      check(plane_running, "plane done while its slab words were held back");
      step($urandom_range(20, 1));
      slab_hold = 1'b0;

      // rest of the volume and its image
      wait_plane_done();
      for (int plane = 1; plane < plane_count; plane++) begin
        slab_plane = model.planes[plane];
        plane_gap();
        start_plane(1'b0);
        wait_plane_done();
        model.step_plane(plane, view);
      end
      store_model_rays();
      config_noise();
      drain_strip(DRAIN_RANDOM, STRIP_RAYS);
    end

    // reads from the first idle cycle after a plane
    model.strip = 3;
    model.make_volume(1);
    view = limit_view();
    configure(view);
    model.begin_volume(view);
    slab_plane = model.planes[0];
    start_plane(1'b1);
    wait_plane_done();
    model.step_plane(0, view);
    store_model_rays();
    drain_strip(DRAIN_BURST, STRIP_RAYS);
  endtask

  // Plane starts come in the first cycle after the previous plane's done.
  task automatic test_short_volumes();
    plane_budget_check = 1'b1;
    plane_gap_longest = 0;
    volume_drain = DRAIN_BURST;
    for (int volume = 0; volume < 5; volume++) begin
      model.strip = volume % 4;
      render_new_volume(1, limit_view());
    end
    model.strip = 2;
    render_new_volume(BENCH_PLANES, limit_view());
  endtask

  task automatic test_resets();
    view_t view;
    int when;
    int reads;
    reset_noise = 1'b1;

    // in the middle of a plane with slab words in flight, then a plane start in the first cycle after
    for (int round = 0; round < 4; round++) begin
      model.strip = round;
      view = (round % 2 == 0) ? limit_view() : wild_view();
      set_slab_pace($urandom_range(100, 30), $urandom_range(4, 0), 0, 0);
      model.make_volume(2);
      configure(view);
      slab_plane = model.planes[0];
      start_plane(1'b1);
      step($urandom_range(2000, 1));
      apply_reset(RESET_CYCLES + ((round == 0) ? 0 : $urandom_range(30, 0)), 1'b1);
      model.begin_volume(view);
      start_plane(1'b1);
      wait_plane_done();
      model.step_plane(0, view);
      slab_plane = model.planes[1];
      plane_gap();
      start_plane(1'b0);
      wait_plane_done();
      model.step_plane(1, view);
      store_model_rays();
      config_noise();
      drain_strip(DRAIN_BURST, STRIP_RAYS);
    end
    set_slab_pace(100, 0, 0, 0);

    // in the middle of a drain with reads in flight, then a read in the first cycle after
    model.strip = 1;
    render_new_volume(1, limit_view());
    reads = $urandom_range(1000, 3);
    for (int ray = 0; ray < reads; ray++) begin
      drain_read(ray);
    end
    apply_reset(RESET_CYCLES, 1'b0);
    drain_read($urandom_range(STRIP_RAYS - 1, 0));
    drain_read($urandom_range(STRIP_RAYS - 1, 0));
    wait_drain_responses();
    render_new_volume(1, limit_view());

    // in the middle of a memory test, then a test started in the first cycle after
    start_memory_test();
    step($urandom_range(8000, 10));
    apply_reset(RESET_CYCLES, 1'b0);
    check(!bist_done && !bist_fail, "memory-test result after a reset");
    start_memory_test();
    finish_memory_test("after a reset that stopped a test");
    model.strip = 2;
    render_new_volume(2, limit_view());

    // while idle, and at a random point of a whole volume
    apply_reset(RESET_CYCLES + 7, 1'b0);
    model.strip = 0;
    view = limit_view();
    model.make_volume(2);
    when = $urandom_range(4000, 100);
    fork
      render_volume(2, view);
      begin
        step(when);
        apply_reset(RESET_CYCLES, 1'b0);
      end
    join_any
    disable fork;
    render_new_volume(2, limit_view());
  endtask

  task automatic test_memory_test();
    plane_budget_check = 1'b1;
    model.strip = 1;
    render_new_volume(1, limit_view());
    start_memory_test();
    finish_memory_test("while idle");
    render_new_volume(2, limit_view());
    start_memory_test();
    finish_memory_test("a second time");
    drain_strip(DRAIN_BURST, 64);
    model.strip = 3;
    render_new_volume(1, limit_view());
  endtask

  // TEST: PLANE EDGES
  function automatic view_t edge_view(int origin_line, int origin_sample, int adv_line, int adv_sample);
    view_t view;
    view = normal_view(origin_line, origin_sample, adv_line, adv_sample);
    view.ramp_low = 8'd0;
    view.ramp_slope = 8'($urandom_range(3, 1));
    view.tint_red = 8'($urandom_range(255, 64));
    view.tint_green = 8'($urandom_range(255, 64));
    view.tint_blue = 8'($urandom_range(255, 64));
    view.stop_level = 10'd1023;
    return view;
  endfunction

  // Samples of the strip's live rays whose exact position lies beyond the 12-bit range, over a
  // volume on a copy of the rays. The count and the steps stay in separate loops, because sign-off's
  // two-state build lost the count when a step followed it in the same loop.
  ray_image_t edge_rays;
  plane_t edge_plane;
  int edge_wrapped = 0;

  function automatic int wrapped_samples(view_t view, int plane_count);
    int count;
    int line;
    int sample;
    int pixel;
    count = 0;
    start_rays(edge_rays, view);
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int ray = 0; ray < STRIP_RAYS; ray++) begin
        pixel = model.pixel_of_ray(ray);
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
      edge_plane = model.planes[plane];
      step_plane(edge_rays, edge_plane, view);
    end
    return count;
  endfunction

  task automatic render_edge_volume(input int strip, input int plane_count, input view_t view, input string what);
    int mismatches;
    model.strip = strip;
    model.make_edge_volume(plane_count);
    edge_wrapped = wrapped_samples(view, plane_count);
    mismatches = drain_mismatches;
    slab_requests = 0;
    render_volume(plane_count, view);
    $display("edges %s: %0d samples wrap, %0d slab requests, %0d drained rays differ from the model",
             what, edge_wrapped, slab_requests, drain_mismatches - mismatches);
  endtask

  // A volume in which no sample of the strip is inside the plane, so nothing may be fetched.
  task automatic render_outside_volume(input int strip, input int plane_count, input view_t view, input bit wraps, input string what);
    render_edge_volume(strip, plane_count, view, what);
    check(!wraps || edge_wrapped > 0, $sformatf("testbench: no sample wraps %s", what));
    check(slab_requests == 0, $sformatf("%0d slab requests %s, where no sample is inside the plane", slab_requests, what));
  endtask

  task automatic test_edges();
    view_t view;
    volume_drain = DRAIN_RANDOM;

    // The last column of strip 3 starts at 126.1 lines, and in plane 3 its second sample passes
    // line 127.9375. Plane 4 steps the rays again after their stored lines have wrapped.
    render_outside_volume(3, 5, edge_view(1002, 0, 9, 0), 1'b1, "past line 127 in strip 3");

    // the mirror, column 0 of strip 0 below line -128 in plane 3
    render_outside_volume(0, 5, edge_view(-2020, 0, -9, 0), 1'b1, "below line -128 in strip 0");

    // lines inside, the last rows past sample 255 and the first rows below sample -256
    render_outside_volume(1, 3, edge_view(64, 1036, 2, 9), 1'b1, "past sample 255 in strip 1");
    render_outside_volume(2, 3, edge_view(64, -2045, -2, -9), 1'b1, "below sample -256 in strip 2");

    // exactly one line above line 0 and one sample before sample 0, outside
    view = edge_view(-16, 0, 0, 0);
    view.col_line = 12'd0;
    render_outside_volume(0, 2, view, 1'b0, "on line -1");
    view = edge_view(64, -8, 0, 0);
    view.row_sample = 12'd0;
    render_outside_volume(1, 2, view, 1'b0, "on sample -1");

    // rows a sixteenth of a line apart and columns one sample apart, across two corners
    view = edge_view(-20, -12, 9, 9);
    view.col_line = 12'd0;
    view.col_sample = 12'd8;
    view.row_line = 12'd1;
    view.row_sample = 12'd0;
    render_edge_volume(0, 2, view, "across line 0 and sample 0");
    view = edge_view(980, 60, -9, -9);
    view.col_line = 12'd0;
    view.col_sample = 12'd8;
    view.row_line = 12'd1;
    view.row_sample = 12'd0;
    render_edge_volume(3, 2, view, "across line 63 and sample 127");

    // Beyond the limit the samples of a step lie about three lines apart, and one outside the
    // plane is clamped into the pair of the one inside.
    render_edge_volume(0, 2, edge_view(32, 0, -100, 0), "clamped at line 0");
    render_edge_volume(3, 2, edge_view(0, 0, 100, 0), "clamped at line 63");
  endtask

  // MAIN
  bit settings_ready = 1'b0;

  initial begin
    wait (settings_ready);
    run_clock();
  end

  initial begin
    wait (settings_ready);
    run_watchdog(watchdog_ns, test_name);
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      slab_credit[port] = 1'b0;
      slab_resp_valid[port] = 1'b0;
      slab_resp_data[port] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($urandom(seed));
    case (test_name)
      "steady": watchdog_ns = 2_000_000.0;
      "views": watchdog_ns = 2_000_000.0;
      "config": watchdog_ns = 2_000_000.0;
      "slab_slow": watchdog_ns = 2_000_000.0;
      "slab_random": watchdog_ns = 3_000_000.0;
      "drain_stall": watchdog_ns = 2_000_000.0;
      "short_volumes": watchdog_ns = 2_000_000.0;
      "resets": watchdog_ns = 3_000_000.0;
      "memory_test": watchdog_ns = 3_000_000.0;
      "edges": watchdog_ns = 2_000_000.0;
      default: watchdog_ns = 100_000.0;
    endcase
    watchdog_ns = watchdog_ns * period / 10.0;
    settings_ready = 1'b1;

    // power-up reset from a random start state
    config_noise();
    apply_reset(RESET_CYCLES + $urandom_range(10, 0), 1'b0);
    check(!bist_done && !bist_fail, "memory-test result after power-up reset");

    case (test_name)
      "steady": test_steady();
      "views": test_views();
      "config": test_config();
      "slab_slow": test_slab_slow();
      "slab_random": test_slab_random();
      "drain_stall": test_drain_stall();
      "short_volumes": test_short_volumes();
      "resets": test_resets();
      "memory_test": test_memory_test();
      "edges": test_edges();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    step(20);
    check(drain_expected.size() == 0, "drain responses outstanding at the end");
    check(!plane_running, "plane still running at the end");
    $display("test %s: %0d rays checked, longest plane within the view limit %0d cycles", test_name, drain_checked, plane_cycles_longest);
    print_verdict();
    $finish;
  end

endmodule
