// Forced stop decisions and event probes inside the top's RTL for the read path harness.
module read_path_probes;

  logic        core_clock;
  logic [3:0]  running;
  logic [3:0]  advance;
  logic [3:0]  consume_stall;
  logic [3:0]  first_plane;
  logic [3:0]  natural_stop;
  logic [3:0]  stop_decision;
  logic [10:0] walker_ray [4];
  logic [10:0] stage_one_ray [4];
  logic [10:0] stage_two_ray [4];

  assign core_clock = read_path_tb.dut.u_compositor_0.clk;

  assign running = {read_path_tb.dut.u_compositor_3.u_step_control.running, read_path_tb.dut.u_compositor_2.u_step_control.running,
                    read_path_tb.dut.u_compositor_1.u_step_control.running, read_path_tb.dut.u_compositor_0.u_step_control.running};
  assign advance = {read_path_tb.dut.u_compositor_3.advance, read_path_tb.dut.u_compositor_2.advance,
                    read_path_tb.dut.u_compositor_1.advance, read_path_tb.dut.u_compositor_0.advance};
  assign consume_stall = {read_path_tb.dut.u_compositor_3.consume_stall, read_path_tb.dut.u_compositor_2.consume_stall,
                          read_path_tb.dut.u_compositor_1.consume_stall, read_path_tb.dut.u_compositor_0.consume_stall};
  assign first_plane = {read_path_tb.dut.u_compositor_3.first_plane_active, read_path_tb.dut.u_compositor_2.first_plane_active,
                        read_path_tb.dut.u_compositor_1.first_plane_active, read_path_tb.dut.u_compositor_0.first_plane_active};

  assign walker_ray[0] = read_path_tb.dut.u_compositor_0.ray_index;
  assign walker_ray[1] = read_path_tb.dut.u_compositor_1.ray_index;
  assign walker_ray[2] = read_path_tb.dut.u_compositor_2.ray_index;
  assign walker_ray[3] = read_path_tb.dut.u_compositor_3.ray_index;

  assign natural_stop[0] = read_path_tb.dut.u_compositor_0.u_sampler.state[33:24] >= read_path_tb.dut.u_compositor_0.u_sampler.stop_level;
  assign natural_stop[1] = read_path_tb.dut.u_compositor_1.u_sampler.state[33:24] >= read_path_tb.dut.u_compositor_1.u_sampler.stop_level;
  assign natural_stop[2] = read_path_tb.dut.u_compositor_2.u_sampler.state[33:24] >= read_path_tb.dut.u_compositor_2.u_sampler.stop_level;
  assign natural_stop[3] = read_path_tb.dut.u_compositor_3.u_sampler.state[33:24] >= read_path_tb.dut.u_compositor_3.u_sampler.stop_level;

  // RAY IN THE STATE STAGE
  // The sampler carries no ray index past the walker, so the index follows its stages 1 and 2 here,
  // on the same advances.
  always @(posedge core_clock) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (advance[partition]) begin
        stage_one_ray[partition] <= walker_ray[partition];
        stage_two_ray[partition] <= stage_one_ray[partition];
      end
    end
  end

  // FORCED STOPS
  // A marked ray leaves stage 2 as stopped, exactly as one whose opacity reached the stop level, from
  // the second plane of the volume on.
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      stop_decision[partition] = natural_stop[partition] ||
                                 (!first_plane[partition] && read_path_tb.stopped[partition][stage_two_ray[partition]]);
    end
  end

  initial begin
    force read_path_tb.dut.u_compositor_0.u_sampler.state_stopped = stop_decision[0];
    force read_path_tb.dut.u_compositor_1.u_sampler.state_stopped = stop_decision[1];
    force read_path_tb.dut.u_compositor_2.u_sampler.state_stopped = stop_decision[2];
    force read_path_tb.dut.u_compositor_3.u_sampler.state_stopped = stop_decision[3];
  end

  // COUNTS
  always @(negedge core_clock) begin
    read_path_tb.probe_cycle(read_path_tb.dut.u_slab.bank_request, read_path_tb.dut.u_slab.bank_grant,
                             read_path_tb.dut.request_valid, read_path_tb.dut.response_valid, running, advance,
                             consume_stall, read_path_tb.dut.ctl_plane_start, read_path_tb.dut.ctl_plane_done);
  end

endmodule

bind read_path_tb read_path_probes u_probes ();
