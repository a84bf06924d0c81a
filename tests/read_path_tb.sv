// Renders per-strip stop patterns on the top and counts the events of the slab read path.
`timescale 1ns / 1ps

module read_path_tb;

  localparam int  STRIPS       = 4;
  localparam int  RAYS         = 2048;
  localparam int  PLANE_WORDS  = 1024;
  localparam int  IMAGE_BEATS  = 8192;
  localparam int  PLANE_CYCLES = 20000;      // far above any plane with waits
  localparam real PERIOD       = 10.0;
  localparam real REG_PERIOD   = 40.0;
  localparam real TEST_PERIOD  = 100.0;
  localparam real DRIVE        = 2.0;

  // REGISTER NUMBERS
  localparam logic [7:0] REGISTER_VOLUME_PLANES = 8'h02;
  localparam logic [7:0] REGISTER_ORIGIN_LINE   = 8'h10;
  localparam logic [7:0] REGISTER_ORIGIN_SAMPLE = 8'h11;
  localparam logic [7:0] REGISTER_COL_LINE      = 8'h12;
  localparam logic [7:0] REGISTER_COL_SAMPLE    = 8'h13;
  localparam logic [7:0] REGISTER_ROW_LINE      = 8'h14;
  localparam logic [7:0] REGISTER_ROW_SAMPLE    = 8'h15;
  localparam logic [7:0] REGISTER_ADV_LINE      = 8'h16;
  localparam logic [7:0] REGISTER_ADV_SAMPLE    = 8'h17;
  localparam logic [7:0] REGISTER_VIEW_COMMIT   = 8'h18;
  localparam logic [7:0] REGISTER_RAMP          = 8'h19;
  localparam logic [7:0] REGISTER_TINT          = 8'h1A;
  localparam logic [7:0] REGISTER_STOP_LEVEL    = 8'h1B;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] plane_data = '0;
  logic        plane_valid = 1'b0;
  logic        plane_first = 1'b0;
  logic        plane_last = 1'b0;
  wire         plane_ready;
  wire  [31:0] pix_tdata;
  wire         pix_tvalid;
  wire         pix_tlast;
  wire         pix_tuser;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  wire         tap_tdo;
  wire  [7:0]  scan_out;

  lourmarin_vr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .plane_data (plane_data),
    .plane_valid(plane_valid),
    .plane_first(plane_first),
    .plane_last (plane_last),
    .plane_ready(plane_ready),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .pix_tready (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (1'b1),
    .tap_tdi    (1'b0),
    .tap_tdo    (tap_tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The three clocks have no common edge.
  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #7.1;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #23.9;
    forever begin
      tap_tck = 1'b1;
      #(TEST_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TEST_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // PATTERN
  // stopped[strip][ray] is read by the probes, which force the stop decision of each partition.
  int          errors = 0;
  int          pattern_index = 0;
  int          plane_count = 4;
  logic [11:0] origin_line;
  logic [11:0] origin_sample;
  logic [11:0] adv_line;
  logic [11:0] adv_sample;
  int          pace_words;
  int          pace_cycles;
  logic        stopped [STRIPS][RAYS];

  function automatic void report_error(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  // A pace of N streams a plane in N cycles, and a pace of 0 a word every cycle.
  function automatic bit parse_pace(string text);
    int cycles;
    if ($sscanf(text, "%d", cycles) != 1 || text != $sformatf("%0d", cycles)) begin
      return 1'b0;
    end
    if (cycles == 0) begin
      pace_words = 1;
      pace_cycles = 1;
    end else begin
      pace_words = PLANE_WORDS;
      pace_cycles = cycles;
    end
    return pace_words <= pace_cycles;
  endfunction

  // REGISTER HOST
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(DRIVE);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    reg_req = 1'b0;
    if (waited >= 64) begin
      report_error($sformatf("no reg_ack for register %h", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (waited >= 64) begin
      report_error($sformatf("reg_ack stays high after register %h", address));
    end
  endtask

  function automatic logic [31:0] sign_extend(logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  // The ramp starts at 255, so no sample has opacity and only the forced rays stop.
  task automatic configure();
    register_write(REGISTER_VOLUME_PLANES, 32'(plane_count));
    register_write(REGISTER_ORIGIN_LINE, sign_extend(origin_line));
    register_write(REGISTER_ORIGIN_SAMPLE, sign_extend(origin_sample));
    register_write(REGISTER_COL_LINE, 32'd8);
    register_write(REGISTER_COL_SAMPLE, 32'd0);
    register_write(REGISTER_ROW_LINE, 32'd0);
    register_write(REGISTER_ROW_SAMPLE, 32'd16);
    register_write(REGISTER_ADV_LINE, sign_extend(adv_line));
    register_write(REGISTER_ADV_SAMPLE, sign_extend(adv_sample));
    register_write(REGISTER_RAMP, {16'h0, 8'd1, 8'd255});
    register_write(REGISTER_TINT, 32'h00FF_FFFF);
    register_write(REGISTER_STOP_LEVEL, 32'd1023);
    register_write(REGISTER_VIEW_COMMIT, 32'h1);
  endtask

  // PLANE STREAM
  // The beamformer earns pace_words words every pace_cycles cycles. While plane_ready is low it
  // banks at most one word beside the one on offer, so a long stall is not made up later.
  task automatic send_volume();
    int credit;
    bit taken;
    credit = pace_cycles;
    for (int plane = 0; plane < plane_count; plane++) begin
      for (int word = 0; word < PLANE_WORDS; word++) begin
        while (credit < pace_cycles) begin
          plane_valid = 1'b0;
          @(posedge clk);
          #(DRIVE);
          credit += pace_words;
        end
        plane_data = {$urandom, $urandom};
        plane_first = (plane == 0 && word == 0);
        plane_last = (word == PLANE_WORDS - 1);
        plane_valid = 1'b1;
        do begin
          taken = (plane_ready === 1'b1);
          @(posedge clk);
          #(DRIVE);
          credit = (credit + pace_words > 2 * pace_cycles) ? 2 * pace_cycles : credit + pace_words;
        end while (!taken);
        credit -= pace_cycles;
      end
    end
    plane_valid = 1'b0;
    plane_first = 1'b0;
    plane_last = 1'b0;
  endtask

  // PIXEL SINK
  int image_beats = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && pix_tvalid === 1'b1) begin
      image_beats++;
    end
  end

  // COUNTS
  // The probes call probe_cycle in the middle of every core cycle. A cycle of a running partition
  // without an advance is a wait when the sampling stage lacks a slab word and a stall otherwise.
  bit          probes_attached = 1'b0;
  bit          counting = 1'b0;
  bit          plane_open = 1'b0;
  int          planes_seen = 0;
  longint      start_cycle = 0;
  longint      done_cycle [STRIPS];
  logic [3:0]  done_seen = '0;
  int          stalls [STRIPS];
  int          waits [STRIPS];
  int          conflict_cycles = 0;
  int          lost_reads = 0;
  int          worst_read = 0;
  int          requests = 0;
  logic [3:0][1:0] read_lost = '0;
  longint      request_cycles [STRIPS][2][$];

  function automatic void clear_plane_counts();
    for (int partition = 0; partition < STRIPS; partition++) begin
      stalls[partition] = 0;
      waits[partition] = 0;
    end
    conflict_cycles = 0;
    lost_reads = 0;
    worst_read = 0;
    requests = 0;
  endfunction

  function automatic void clear_pattern_counts();
    clear_plane_counts();
    plane_open = 1'b0;
    planes_seen = 0;
    read_lost = '0;
    for (int partition = 0; partition < STRIPS; partition++) begin
      for (int port = 0; port < 2; port++) begin
        request_cycles[partition][port].delete();
      end
    end
  endfunction

  function automatic void probe_cycle(logic [7:0][3:0] bank_request, logic [7:0][3:0] bank_grant, logic [3:0][1:0] request_valid,
                                      logic [3:0][1:0] response_valid, logic [3:0] running, logic [3:0] advance,
                                      logic [3:0] consume_stall, logic plane_start, logic [3:0] plane_done);
    bit conflict;
    bit requested;
    bit granted;
    longint issued;
    probes_attached = 1'b1;
    if (!counting) begin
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
    end
    for (int partition = 0; partition < STRIPS; partition++) begin
      for (int parity = 0; parity < 2; parity++) begin
        requested = 1'b0;
        granted = 1'b0;
        for (int group = 0; group < 4; group++) begin
          requested |= bank_request[2 * group + parity][partition];
          granted |= bank_grant[2 * group + parity][partition];
        end
        if (requested && !granted && !read_lost[partition][parity]) begin
          lost_reads++;
        end
        read_lost[partition][parity] = requested && !granted;
      end
    end

    // A read is timed from the edge that puts its request on the partition's output to the edge at
    // which the partition's input register takes the word, one edge after the response is seen at
    // the port. A read that wins at once counts four, as the plan counts it.
    for (int partition = 0; partition < STRIPS; partition++) begin
      for (int port = 0; port < 2; port++) begin
        if (response_valid[partition][port]) begin
          if (request_cycles[partition][port].size() == 0) begin
            report_error($sformatf("response without a request on port %0d of partition %0d", port, partition));
          end else begin
            issued = request_cycles[partition][port].pop_front();
            if (int'(core_cycle - issued) + 1 > worst_read) begin
              worst_read = int'(core_cycle - issued) + 1;
            end
          end
        end
        if (request_valid[partition][port]) begin
          request_cycles[partition][port].push_back(core_cycle);
          requests++;
        end
      end
    end

    for (int partition = 0; partition < STRIPS; partition++) begin
      if (running[partition] && !advance[partition]) begin
        if (consume_stall[partition]) begin
          waits[partition]++;
        end else begin
          stalls[partition]++;
        end
      end
    end

    // plane times
    if (plane_start) begin
      if (plane_open) begin
        report_error("plane started before every partition was done");
      end
      plane_open = 1'b1;
      start_cycle = core_cycle;
      done_seen = '0;
    end
    for (int partition = 0; partition < STRIPS; partition++) begin
      if (plane_done[partition] && plane_open) begin
        done_cycle[partition] = core_cycle;
        done_seen[partition] = 1'b1;
      end
    end
    if (plane_open && done_seen == 4'hF) begin
      for (int partition = 0; partition < STRIPS; partition++) begin
        $display("rtl %0d %0d %0d %0d %0d %0d", pattern_index, planes_seen, partition, done_cycle[partition] - start_cycle,
                 stalls[partition], waits[partition]);
      end
      $display("rtl %0d %0d conflicts %0d lost %0d worst_read %0d requests %0d", pattern_index, planes_seen, conflict_cycles,
               lost_reads, worst_read, requests);
      clear_plane_counts();
      plane_open = 1'b0;
      planes_seen++;
    end
  endfunction

  // ONE PATTERN
  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    plane_valid = 1'b0;
    reg_req = 1'b0;
    #300.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    repeat (3) @(posedge tap_tck);
  endtask

  task automatic run_pattern(string name);
    longint deadline;
    reset_all();
    configure();
    clear_pattern_counts();
    image_beats = 0;
    counting = 1'b1;
    deadline = core_cycle + longint'(plane_count + 2) * PLANE_CYCLES;
    fork
      send_volume();
      begin
        wait (image_beats >= IMAGE_BEATS || core_cycle > deadline);
      end
    join_any
    wait (image_beats >= IMAGE_BEATS || core_cycle > deadline);
    disable fork;
    counting = 1'b0;
    if (image_beats < IMAGE_BEATS) begin
      report_error($sformatf("pattern %0d (%s): %0d of %0d pixels after %0d cycles", pattern_index, name, image_beats, IMAGE_BEATS,
                             longint'(plane_count + 2) * PLANE_CYCLES));
    end
    if (planes_seen != plane_count) begin
      report_error($sformatf("pattern %0d (%s): %0d of %0d planes counted", pattern_index, name, planes_seen, plane_count));
    end
    $display("rtl %0d done", pattern_index);
  endtask

  // PATTERN FILE
  int          file;
  int          patterns;
  int          index;
  int          fields;
  string       name;
  string       pace;
  string       path;
  logic [31:0] bits;

  initial begin
    if (!$value$plusargs("patterns=%s", path)) begin
      $display("ERROR no +patterns=FILE");
      $finish;
    end
    void'($value$plusargs("planes=%d", plane_count));
    void'($urandom(1));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    if (plane_count < 2) begin
      report_error($sformatf("%0d planes, at least two are needed for the next plane to stream in", plane_count));
    end
    repeat (2) @(negedge clk);
    if (!probes_attached) begin
      report_error("no probes, the harness needs tests/read_path_probes.sv");
    end
    fields = $fscanf(file, "%d\n", patterns);
    if (fields != 1 || patterns < 1) begin
      report_error($sformatf("cannot parse the pattern count of %s", path));
    end
    for (int pattern = 0; pattern < patterns && errors == 0; pattern++) begin
      fields = $fscanf(file, "pattern %d %d %d %d %d %s %s\n", index, origin_line, origin_sample, adv_line, adv_sample, pace, name);
      if (fields != 7 || index != pattern || !parse_pace(pace)) begin
        report_error($sformatf("cannot parse pattern %0d of %s", pattern, path));
        break;
      end
      fields = 1;
      for (int strip = 0; strip < STRIPS && fields == 1; strip++) begin
        for (int word = 0; word < RAYS / 32; word++) begin
          fields = $fscanf(file, "%h\n", bits);
          if (fields != 1) begin
            break;
          end
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            stopped[strip][32 * word + bit_index] = bits[bit_index];
          end
        end
      end
      if (fields != 1) begin
        report_error($sformatf("cannot parse pattern %0d of %s", pattern, path));
        break;
      end
      pattern_index = pattern;
      run_pattern(name);
    end
    $fclose(file);
    if (errors == 0) begin
      $display("READ PATH BENCH DONE %0d patterns", patterns);
    end else begin
      $display("READ PATH BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
