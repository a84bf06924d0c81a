// Lourmarin-VR top level with its four compositor partitions.
module lourmarin_vr (
  input  logic        clk,
  input  logic        rst_n,

  // plane stream
  input  logic [63:0] plane_data,
  input  logic        plane_valid,
  input  logic        plane_first,
  input  logic        plane_last,
  output logic        plane_ready,

  // pixel stream
  output logic [31:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  output logic        pix_tuser,
  input  logic        pix_tready,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test access port
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                 core_clock;
  logic                 reg_clock;
  logic                 core_rst_n_sync;
  logic                 reg_rst_n_sync;
  logic                 tap_rst_n_sync;

  logic                 xfer_req;
  logic                 xfer_we;
  logic [7:0]           xfer_addr;
  logic [31:0]          xfer_wdata;
  logic                 xfer_ack;
  logic [31:0]          xfer_rdata;

  logic [11:0]          view_origin_line;
  logic [11:0]          view_origin_sample;
  logic [11:0]          view_col_line;
  logic [11:0]          view_col_sample;
  logic [11:0]          view_row_line;
  logic [11:0]          view_row_sample;
  logic [11:0]          view_adv_line;
  logic [11:0]          view_adv_sample;
  logic [7:0]           ramp_low;
  logic [7:0]           ramp_slope;
  logic [23:0]          tint;
  logic [9:0]           stop_level;
  logic [6:0]           volume_planes;
  logic                 framing_error;
  logic                 volume_active;
  logic                 draining;
  logic                 mbist_running;

  logic                 mbist_req;
  logic                 mbist_request;
  logic [4:0]           mbist_word;
  logic                 mbist_word_toggle;
  logic                 mbist_word_taken;

  logic                 hold_ready;
  logic [1:0][1:0]      half_state;
  logic [1:0]           half_plane_valid;
  logic [1:0]           half_plane_first;
  logic [1:0]           half_plane_last;
  logic                 write_valid;
  logic [63:0]          write_data;
  logic                 write_half;
  logic [9:0]           write_word;
  logic                 write_last;
  logic                 write_pop;
  logic                 volume_begin;
  logic                 volume_end;
  logic                 volume_abandon;
  logic                 drop_plane;
  logic                 drop_half;
  logic                 receiving;
  logic                 stream_idle;

  logic                 read_half;
  logic                 start_read;
  logic                 free_half;
  logic                 cfg_load;
  logic                 drain_start;
  logic                 drain_reads_done;
  logic                 drain_image_sent;
  logic                 drain_last_beat;
  logic                 bist_start;
  logic                 slab_bist_busy;
  logic                 slab_bist_done;
  logic                 slab_bist_fail;

  logic [3:0][1:0]      request_valid;
  logic [3:0][1:0][8:0] request_address;
  logic [3:0][1:0]      request_credit;
  logic [7:0]           read_valid;
  logic [7:0][1:0]      read_partition;
  logic [7:0][63:0]     read_data;
  logic [3:0][1:0]      response_valid;
  logic [3:0][1:0][63:0] response_data;

  logic                 ctl_plane_start;
  logic                 ctl_first_plane;
  logic [3:0]           ctl_plane_done;
  logic [3:0][11:0]     cfg_start_line;
  logic [3:0][11:0]     cfg_start_sample;
  logic [3:0][11:0]     cfg_col_line;
  logic [3:0][11:0]     cfg_col_sample;
  logic [3:0][11:0]     cfg_row_line;
  logic [3:0][11:0]     cfg_row_sample;
  logic [3:0][11:0]     cfg_adv_line;
  logic [3:0][11:0]     cfg_adv_sample;
  logic [3:0][7:0]      cfg_ramp_low;
  logic [3:0][7:0]      cfg_ramp_slope;
  logic [3:0][23:0]     cfg_tint;
  logic [3:0][9:0]      cfg_stop_level;
  logic [3:0]           drain_req_valid;
  logic [3:0][10:0]     drain_req_ray;
  logic [3:0]           drain_resp_valid;
  logic [3:0][39:0]     drain_resp_data;
  logic [3:0]           partition_bist_done;
  logic [3:0]           partition_bist_fail;
  logic [3:0][1:0]      partition_scan_out;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .tap_tck         (tap_tck),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .tap_trst_n      (tap_trst_n),
    .core_clock      (core_clock),
    .reg_clock       (reg_clock),
    .core_rst_n_sync (core_rst_n_sync),
    .reg_rst_n_sync  (reg_rst_n_sync),
    .tap_rst_n_sync  (tap_rst_n_sync)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .reg_clock       (reg_clock),
    .reg_rst_n_sync  (reg_rst_n_sync),
    .core_rst_n_sync (core_rst_n_sync),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .xfer_req        (xfer_req),
    .xfer_we         (xfer_we),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata)
  );

  reg_file u_reg_file (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .xfer_req           (xfer_req),
    .xfer_we            (xfer_we),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .view_origin_line   (view_origin_line),
    .view_origin_sample (view_origin_sample),
    .view_col_line      (view_col_line),
    .view_col_sample    (view_col_sample),
    .view_row_line      (view_row_line),
    .view_row_sample    (view_row_sample),
    .view_adv_line      (view_adv_line),
    .view_adv_sample    (view_adv_sample),
    .ramp_low           (ramp_low),
    .ramp_slope         (ramp_slope),
    .tint               (tint),
    .stop_level         (stop_level),
    .volume_planes      (volume_planes),
    .framing_error      (framing_error),
    .volume_active      (volume_active),
    .draining           (draining),
    .mbist_running      (mbist_running),
    .image_last_beat    (drain_last_beat)
  );

  // TEST ACCESS PORT
  tap_controller u_tap_controller (
    .tck          (tap_tck),
    .trst_n       (tap_rst_n_sync),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .mbist_req         (mbist_req),
    .mbist_word        (mbist_word),
    .mbist_word_toggle (mbist_word_toggle),
    .mbist_word_taken  (mbist_word_taken)
  );

  cell_sync u_mbist_request_sync (
    .clk      (core_clock),
    .rst_n    (core_rst_n_sync),
    .data_in  (mbist_req),
    .data_out (mbist_request)
  );

  // PLANE INPUT
  plane_input u_plane_input (
    .clk              (core_clock),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .plane_data       (plane_data),
    .plane_valid      (plane_valid),
    .plane_first      (plane_first),
    .plane_last       (plane_last),
    .plane_ready      (plane_ready),
    .volume_planes    (volume_planes),
    .hold_ready       (hold_ready),
    .half_state       (half_state),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_half       (write_half),
    .write_word       (write_word),
    .write_last       (write_last),
    .write_pop        (write_pop),
    .half_plane_valid (half_plane_valid),
    .half_plane_first (half_plane_first),
    .half_plane_last  (half_plane_last),
    .volume_begin     (volume_begin),
    .volume_end       (volume_end),
    .volume_abandon   (volume_abandon),
    .framing_error    (framing_error),
    .drop_plane       (drop_plane),
    .drop_half        (drop_half),
    .receiving        (receiving),
    .stream_idle      (stream_idle)
  );

  // SLAB AND CROSSBAR
  slab u_slab (
    .clk             (core_clock),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_credit  (request_credit),
    .read_valid      (read_valid),
    .read_partition  (read_partition),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_half      (write_half),
    .write_word      (write_word),
    .write_last      (write_last),
    .write_pop       (write_pop),
    .read_half       (read_half),
    .start_read      (start_read),
    .free_half       (free_half),
    .drop_plane      (drop_plane),
    .drop_half       (drop_half),
    .half_state      (half_state),
    .bist_start      (bist_start),
    .bist_busy       (slab_bist_busy),
    .bist_done       (slab_bist_done),
    .bist_fail       (slab_bist_fail)
  );

  slab_crossbar u_slab_crossbar (
    .read_valid     (read_valid),
    .read_partition (read_partition),
    .read_data      (read_data),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // VIEW
  view_setup u_view_setup (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .volume_begin       (volume_begin),
    .cfg_load           (cfg_load),
    .view_origin_line   (view_origin_line),
    .view_origin_sample (view_origin_sample),
    .view_col_line      (view_col_line),
    .view_col_sample    (view_col_sample),
    .view_row_line      (view_row_line),
    .view_row_sample    (view_row_sample),
    .view_adv_line      (view_adv_line),
    .view_adv_sample    (view_adv_sample),
    .ramp_low           (ramp_low),
    .ramp_slope         (ramp_slope),
    .tint               (tint),
    .stop_level         (stop_level),
    .cfg_start_line     (cfg_start_line),
    .cfg_start_sample   (cfg_start_sample),
    .cfg_col_line       (cfg_col_line),
    .cfg_col_sample     (cfg_col_sample),
    .cfg_row_line       (cfg_row_line),
    .cfg_row_sample     (cfg_row_sample),
    .cfg_adv_line       (cfg_adv_line),
    .cfg_adv_sample     (cfg_adv_sample),
    .cfg_ramp_low       (cfg_ramp_low),
    .cfg_ramp_slope     (cfg_ramp_slope),
    .cfg_tint           (cfg_tint),
    .cfg_stop_level     (cfg_stop_level)
  );

  // PLANE SEQUENCE
  plane_control u_plane_control (
    .clk                 (core_clock),
    .rst_n               (core_rst_n_sync),
    .half_state          (half_state),
    .half_plane_valid    (half_plane_valid),
    .half_plane_first    (half_plane_first),
    .half_plane_last     (half_plane_last),
    .read_half           (read_half),
    .start_read          (start_read),
    .free_half           (free_half),
    .volume_begin        (volume_begin),
    .volume_end          (volume_end),
    .volume_abandon      (volume_abandon),
    .receiving           (receiving),
    .stream_idle         (stream_idle),
    .hold_ready          (hold_ready),
    .cfg_load            (cfg_load),
    .ctl_plane_start     (ctl_plane_start),
    .ctl_first_plane     (ctl_first_plane),
    .ctl_plane_done      (ctl_plane_done),
    .drain_start         (drain_start),
    .drain_reads_done    (drain_reads_done),
    .drain_image_sent    (drain_image_sent),
    .volume_active       (volume_active),
    .draining            (draining),
    .mbist_running       (mbist_running),
    .mbist_request       (mbist_request),
    .mbist_word          (mbist_word),
    .mbist_word_toggle   (mbist_word_toggle),
    .mbist_word_taken    (mbist_word_taken),
    .bist_start          (bist_start),
    .slab_bist_busy      (slab_bist_busy),
    .slab_bist_done      (slab_bist_done),
    .slab_bist_fail      (slab_bist_fail),
    .partition_bist_done (partition_bist_done),
    .partition_bist_fail (partition_bist_fail)
  );

  // PIXEL DRAIN
  pixel_drain u_pixel_drain (
    .clk              (core_clock),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .drain_start      (drain_start),
    .reads_done       (drain_reads_done),
    .image_sent       (drain_image_sent),
    .image_last_beat  (drain_last_beat),
    .drain_req_valid  (drain_req_valid),
    .drain_req_ray    (drain_req_ray),
    .drain_resp_valid (drain_resp_valid),
    .drain_resp_data  (drain_resp_data),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tlast        (pix_tlast),
    .pix_tuser        (pix_tuser),
    .pix_tready       (pix_tready)
  );

  // PARTITIONS
  compositor u_compositor_0 (
    .clk                  (core_clock),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1:0]),
    .scan_out             (partition_scan_out[0]),
    .slab_even_req_valid  (request_valid[0][0]),
    .slab_even_req_addr   (request_address[0][0]),
    .slab_even_credit     (request_credit[0][0]),
    .slab_even_resp_valid (response_valid[0][0]),
    .slab_even_resp_data  (response_data[0][0]),
    .slab_odd_req_valid   (request_valid[0][1]),
    .slab_odd_req_addr    (request_address[0][1]),
    .slab_odd_credit      (request_credit[0][1]),
    .slab_odd_resp_valid  (response_valid[0][1]),
    .slab_odd_resp_data   (response_data[0][1]),
    .ctl_plane_start      (ctl_plane_start),
    .ctl_first_plane      (ctl_first_plane),
    .ctl_plane_done       (ctl_plane_done[0]),
    .cfg_start_line       (cfg_start_line[0]),
    .cfg_start_sample     (cfg_start_sample[0]),
    .cfg_col_line         (cfg_col_line[0]),
    .cfg_col_sample       (cfg_col_sample[0]),
    .cfg_row_line         (cfg_row_line[0]),
    .cfg_row_sample       (cfg_row_sample[0]),
    .cfg_adv_line         (cfg_adv_line[0]),
    .cfg_adv_sample       (cfg_adv_sample[0]),
    .cfg_ramp_low         (cfg_ramp_low[0]),
    .cfg_ramp_slope       (cfg_ramp_slope[0]),
    .cfg_tint             (cfg_tint[0]),
    .cfg_stop_level       (cfg_stop_level[0]),
    .drain_req_valid      (drain_req_valid[0]),
    .drain_req_ray        (drain_req_ray[0]),
    .drain_resp_valid     (drain_resp_valid[0]),
    .drain_resp_data      (drain_resp_data[0]),
    .bist_start           (bist_start),
    .bist_done            (partition_bist_done[0]),
    .bist_fail            (partition_bist_fail[0])
  );

  compositor u_compositor_1 (
    .clk                  (core_clock),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:2]),
    .scan_out             (partition_scan_out[1]),
    .slab_even_req_valid  (request_valid[1][0]),
    .slab_even_req_addr   (request_address[1][0]),
    .slab_even_credit     (request_credit[1][0]),
    .slab_even_resp_valid (response_valid[1][0]),
    .slab_even_resp_data  (response_data[1][0]),
    .slab_odd_req_valid   (request_valid[1][1]),
    .slab_odd_req_addr    (request_address[1][1]),
    .slab_odd_credit      (request_credit[1][1]),
    .slab_odd_resp_valid  (response_valid[1][1]),
    .slab_odd_resp_data   (response_data[1][1]),
    .ctl_plane_start      (ctl_plane_start),
    .ctl_first_plane      (ctl_first_plane),
    .ctl_plane_done       (ctl_plane_done[1]),
    .cfg_start_line       (cfg_start_line[1]),
    .cfg_start_sample     (cfg_start_sample[1]),
    .cfg_col_line         (cfg_col_line[1]),
    .cfg_col_sample       (cfg_col_sample[1]),
    .cfg_row_line         (cfg_row_line[1]),
    .cfg_row_sample       (cfg_row_sample[1]),
    .cfg_adv_line         (cfg_adv_line[1]),
    .cfg_adv_sample       (cfg_adv_sample[1]),
    .cfg_ramp_low         (cfg_ramp_low[1]),
    .cfg_ramp_slope       (cfg_ramp_slope[1]),
    .cfg_tint             (cfg_tint[1]),
    .cfg_stop_level       (cfg_stop_level[1]),
    .drain_req_valid      (drain_req_valid[1]),
    .drain_req_ray        (drain_req_ray[1]),
    .drain_resp_valid     (drain_resp_valid[1]),
    .drain_resp_data      (drain_resp_data[1]),
    .bist_start           (bist_start),
    .bist_done            (partition_bist_done[1]),
    .bist_fail            (partition_bist_fail[1])
  );

  compositor u_compositor_2 (
    .clk                  (core_clock),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:4]),
    .scan_out             (partition_scan_out[2]),
    .slab_even_req_valid  (request_valid[2][0]),
    .slab_even_req_addr   (request_address[2][0]),
    .slab_even_credit     (request_credit[2][0]),
    .slab_even_resp_valid (response_valid[2][0]),
    .slab_even_resp_data  (response_data[2][0]),
    .slab_odd_req_valid   (request_valid[2][1]),
    .slab_odd_req_addr    (request_address[2][1]),
    .slab_odd_credit      (request_credit[2][1]),
    .slab_odd_resp_valid  (response_valid[2][1]),
    .slab_odd_resp_data   (response_data[2][1]),
    .ctl_plane_start      (ctl_plane_start),
    .ctl_first_plane      (ctl_first_plane),
    .ctl_plane_done       (ctl_plane_done[2]),
    .cfg_start_line       (cfg_start_line[2]),
    .cfg_start_sample     (cfg_start_sample[2]),
    .cfg_col_line         (cfg_col_line[2]),
    .cfg_col_sample       (cfg_col_sample[2]),
    .cfg_row_line         (cfg_row_line[2]),
    .cfg_row_sample       (cfg_row_sample[2]),
    .cfg_adv_line         (cfg_adv_line[2]),
    .cfg_adv_sample       (cfg_adv_sample[2]),
    .cfg_ramp_low         (cfg_ramp_low[2]),
    .cfg_ramp_slope       (cfg_ramp_slope[2]),
    .cfg_tint             (cfg_tint[2]),
    .cfg_stop_level       (cfg_stop_level[2]),
    .drain_req_valid      (drain_req_valid[2]),
    .drain_req_ray        (drain_req_ray[2]),
    .drain_resp_valid     (drain_resp_valid[2]),
    .drain_resp_data      (drain_resp_data[2]),
    .bist_start           (bist_start),
    .bist_done            (partition_bist_done[2]),
    .bist_fail            (partition_bist_fail[2])
  );

  compositor u_compositor_3 (
    .clk                  (core_clock),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:6]),
    .scan_out             (partition_scan_out[3]),
    .slab_even_req_valid  (request_valid[3][0]),
    .slab_even_req_addr   (request_address[3][0]),
    .slab_even_credit     (request_credit[3][0]),
    .slab_even_resp_valid (response_valid[3][0]),
    .slab_even_resp_data  (response_data[3][0]),
    .slab_odd_req_valid   (request_valid[3][1]),
    .slab_odd_req_addr    (request_address[3][1]),
    .slab_odd_credit      (request_credit[3][1]),
    .slab_odd_resp_valid  (response_valid[3][1]),
    .slab_odd_resp_data   (response_data[3][1]),
    .ctl_plane_start      (ctl_plane_start),
    .ctl_first_plane      (ctl_first_plane),
    .ctl_plane_done       (ctl_plane_done[3]),
    .cfg_start_line       (cfg_start_line[3]),
    .cfg_start_sample     (cfg_start_sample[3]),
    .cfg_col_line         (cfg_col_line[3]),
    .cfg_col_sample       (cfg_col_sample[3]),
    .cfg_row_line         (cfg_row_line[3]),
    .cfg_row_sample       (cfg_row_sample[3]),
    .cfg_adv_line         (cfg_adv_line[3]),
    .cfg_adv_sample       (cfg_adv_sample[3]),
    .cfg_ramp_low         (cfg_ramp_low[3]),
    .cfg_ramp_slope       (cfg_ramp_slope[3]),
    .cfg_tint             (cfg_tint[3]),
    .cfg_stop_level       (cfg_stop_level[3]),
    .drain_req_valid      (drain_req_valid[3]),
    .drain_req_ray        (drain_req_ray[3]),
    .drain_resp_valid     (drain_resp_valid[3]),
    .drain_resp_data      (drain_resp_data[3]),
    .bist_start           (bist_start),
    .bist_done            (partition_bist_done[3]),
    .bist_fail            (partition_bist_fail[3])
  );

  // SCAN
  // The chains are stitched after placement, and the outputs stay low until then.
  assign scan_out = 8'd0;

endmodule
