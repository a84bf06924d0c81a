diff --git a/tb/bench_checks.svh b/tb/bench_checks.svh
index 9422283..416ada5 100644
--- a/tb/bench_checks.svh
+++ b/tb/bench_checks.svh
@@ -1,6 +1,7 @@
   // PLANE TIME
   localparam int PLANE_CYCLES_ALL_LIVE = 2116;                       // within the view limit, no ray stopped
   localparam int PLANE_CYCLES_BOUND = PLANE_CYCLES_ALL_LIVE + 32 * 7;   // within the view limit, seven more jumps a column
+  localparam int PLANE_CYCLES_LIMIT = 2500;
 
   // A run may lower the bound with +plane_cycles_bound=N to see its check fail, but never raise it.
   function automatic int plane_cycles_bound();
diff --git a/tb/compositor_tb.sv b/tb/compositor_tb.sv
index 5569080..19a84c9 100644
--- a/tb/compositor_tb.sv
+++ b/tb/compositor_tb.sv
@@ -429,6 +429,9 @@ module compositor_tb;
         report_error("drain response without a read");
       end else begin
         expected = drain_expected.pop_front();
+        if ($isunknown(drain_resp_data)) begin
+          report_error($sformatf("ray %0d of strip %0d drained %h, with unknown bits", expected.ray, model.strip, drain_resp_data));
+        end
         check(expected.due == 64'(cycle),
               $sformatf("drain response for ray %0d at cycle %0d, expected at %0d", expected.ray, cycle, expected.due));
         if (expected.known) begin
diff --git a/tb/lourmarin_vr_probes.sv b/tb/lourmarin_vr_probes.sv
new file mode 100644
index 0000000..786e8fa
--- /dev/null
+++ b/tb/lourmarin_vr_probes.sv
@@ -0,0 +1,22 @@
+// Probes into the top's RTL for the drift run of its testbench.
+module lourmarin_vr_probes;
+
+  logic [3:0] running;
+  logic [3:0] advance;
+  logic [3:0] consume_stall;
+
+  assign running = {lourmarin_vr_tb.dut.u_compositor_3.u_step_control.running, lourmarin_vr_tb.dut.u_compositor_2.u_step_control.running,
+                    lourmarin_vr_tb.dut.u_compositor_1.u_step_control.running, lourmarin_vr_tb.dut.u_compositor_0.u_step_control.running};
+  assign advance = {lourmarin_vr_tb.dut.u_compositor_3.advance, lourmarin_vr_tb.dut.u_compositor_2.advance,
+                    lourmarin_vr_tb.dut.u_compositor_1.advance, lourmarin_vr_tb.dut.u_compositor_0.advance};
+  assign consume_stall = {lourmarin_vr_tb.dut.u_compositor_3.consume_stall, lourmarin_vr_tb.dut.u_compositor_2.consume_stall,
+                          lourmarin_vr_tb.dut.u_compositor_1.consume_stall, lourmarin_vr_tb.dut.u_compositor_0.consume_stall};
+
+  always @(negedge lourmarin_vr_tb.clk) begin
+    lourmarin_vr_tb.probe_cycle(lourmarin_vr_tb.dut.u_slab.bank_request, lourmarin_vr_tb.dut.u_slab.bank_grant, running, advance,
+                                consume_stall, lourmarin_vr_tb.dut.ctl_plane_start, lourmarin_vr_tb.dut.ctl_plane_done);
+  end
+
+endmodule
+
+bind lourmarin_vr_tb lourmarin_vr_probes u_probes ();
diff --git a/tb/lourmarin_vr_tb.sv b/tb/lourmarin_vr_tb.sv
index 6e80411..15ff3bc 100644
--- a/tb/lourmarin_vr_tb.sv
+++ b/tb/lourmarin_vr_tb.sv
@@ -595,6 +595,9 @@ module lourmarin_vr_tb;
     if (pix_tuser !== (image_beat == 0)) begin
       report_error($sformatf("pix_tuser %b on beat %0d", pix_tuser, image_beat));
     end
+    if ($isunknown(pix_tdata)) begin
+      report_error($sformatf("image %0d pixel (%0d, %0d) is %h, with unknown bits", images_received, image_beat % IMAGE_WIDTH, image_beat / IMAGE_WIDTH, pix_tdata));
+    end
     if (expected_checked < expected_written) begin
       expected = expected_images[expected_checked % EXPECTED_SLOTS][image_beat];
       if (pix_tdata !== expected) begin
@@ -1179,6 +1182,7 @@ module lourmarin_vr_tb;
       $display("FIGURE volume_gap_cycles %0d", max_volume_gap_cycles);
     end
     check(max_plane_cycles <= plane_cycles_bound(), $sformatf("plane_cycles %0d over the bound of %0d", max_plane_cycles, plane_cycles_bound()));
+    check(max_plane_cycles <= PLANE_CYCLES_LIMIT, $sformatf("plane_cycles %0d over the limit of %0d", max_plane_cycles, PLANE_CYCLES_LIMIT));
   endtask
 
   // TEST: WORKLOAD
@@ -1828,6 +1832,15 @@ module lourmarin_vr_tb;
     for (int index = 0; index < 12; index++) begin
       register_expect(8'h10 + 8'(index), mirror_value(8'h10 + 8'(index)));
     end
+
+    // The first volume since power-up has the stop level at 0, so every ray is stopped from its start,
+    // no slab word is ever fetched, and every pixel drains the start state.
+    view = random_view_settings(position_view(0, 0, 9, -9));
+    view.stop_level = 10'd0;
+    configure(view, 1);
+    make_random_volume(1);
+    render_checked_volume(1);
+
     view = random_view_settings(position_view(0, 0, 9, -9));
     configure(view, 2);
     make_random_volume(2);
@@ -1918,6 +1931,260 @@ module lourmarin_vr_tb;
     render_checked_volume(1);
   endtask
 
+  // RTL PROBES
+  // The drift run counts events inside the design through tb/lourmarin_vr_probes.sv, which binds
+  // itself into this bench and calls probe_cycle in the middle of every core cycle. The bench names
+  // no signal inside the design, because sign-off also runs it on netlists.
+  bit probes_attached = 1'b0;
+  bit probe_counting = 1'b0;
+  bit probe_plane_open = 1'b0;
+  longint probe_start_cycle = 0;
+  longint probe_done_cycle [4];
+  logic [3:0] probe_done_seen = '0;
+  logic [3:0][1:0] read_lost = '0;
+  int probe_planes = 0;
+  int conflict_cycles = 0;
+  int lost_reads = 0;
+  int plane_conflict_cycles = 0;
+  int plane_lost_reads = 0;
+  int plane_waits [4] = '{0, 0, 0, 0};
+  int plane_stalls [4] = '{0, 0, 0, 0};
+  int fetch_waits [4] = '{0, 0, 0, 0};
+  longint largest_drift = 0;
+  longint volume_longest_plane = 0;
+
+  function automatic void probe_cycle(logic [7:0][3:0] bank_request, logic [7:0][3:0] bank_grant, logic [3:0] running,
+                                      logic [3:0] advance, logic [3:0] consume_stall, logic plane_start, logic [3:0] plane_done);
+    bit conflict;
+    bit requested;
+    bit granted;
+    probes_attached = 1'b1;
+    if (!probe_counting) begin
+      return;
+    end
+
+    // bank conflicts and reads that lose an arbitration
+    conflict = 1'b0;
+    for (int bank = 0; bank < 8; bank++) begin
+      if ($countones(bank_request[bank]) > 1) begin
+        conflict = 1'b1;
+      end
+    end
+    if (conflict) begin
+      conflict_cycles++;
+      plane_conflict_cycles++;
+    end
+    for (int partition = 0; partition < 4; partition++) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        requested = 1'b0;
+        granted = 1'b0;
+        for (int group = 0; group < 4; group++) begin
+          requested |= bank_request[2 * group + parity][partition];
+          granted |= bank_grant[2 * group + parity][partition];
+        end
+        if (requested && !granted) begin
+          if (!read_lost[partition][parity]) begin
+            lost_reads++;
+            plane_lost_reads++;
+          end
+        end
+        read_lost[partition][parity] = requested && !granted;
+      end
+    end
+
+    // A cycle without an advance is a wait when the sampling stage lacks a slab word, a stall otherwise.
+    for (int partition = 0; partition < 4; partition++) begin
+      if (running[partition] && !advance[partition]) begin
+        if (consume_stall[partition]) begin
+          plane_waits[partition]++;
+        end else begin
+          plane_stalls[partition]++;
+        end
+      end
+    end
+
+    // plane times
+    if (plane_start) begin
+      check(!probe_plane_open, "plane started before every partition was done");
+      probe_plane_open = 1'b1;
+      probe_start_cycle = core_cycle;
+      probe_done_seen = '0;
+    end
+    for (int partition = 0; partition < 4; partition++) begin
+      if (plane_done[partition] && probe_plane_open) begin
+        probe_done_cycle[partition] = core_cycle;
+        probe_done_seen[partition] = 1'b1;
+      end
+    end
+    if (probe_plane_open && probe_done_seen == 4'hF) begin
+      finish_probe_plane();
+    end
+  endfunction
+
+  function automatic void finish_probe_plane();
+    longint cycles [4];
+    longint earliest;
+    longint latest;
+    int bound;
+    bound = plane_cycles_bound();
+    earliest = probe_done_cycle[0];
+    latest = probe_done_cycle[0];
+    for (int partition = 0; partition < 4; partition++) begin
+      cycles[partition] = probe_done_cycle[partition] - probe_start_cycle;
+      check(cycles[partition] <= bound, $sformatf("plane %0d of partition %0d took %0d cycles from start to done, over the bound of %0d", probe_planes, partition, cycles[partition], bound));
+      check(cycles[partition] <= PLANE_CYCLES_LIMIT, $sformatf("plane %0d of partition %0d took %0d cycles from start to done, over the limit of %0d", probe_planes, partition, cycles[partition], PLANE_CYCLES_LIMIT));
+      earliest = (probe_done_cycle[partition] < earliest) ? probe_done_cycle[partition] : earliest;
+      latest = (probe_done_cycle[partition] > latest) ? probe_done_cycle[partition] : latest;
+    end
+    $display("drift plane %0d: %0d %0d %0d %0d cycles from start to done, stalls %0d %0d %0d %0d, waits %0d %0d %0d %0d, %0d conflict cycles, %0d lost reads",
+             probe_planes, cycles[0], cycles[1], cycles[2], cycles[3], plane_stalls[0], plane_stalls[1], plane_stalls[2], plane_stalls[3],
+             plane_waits[0], plane_waits[1], plane_waits[2], plane_waits[3], plane_conflict_cycles, plane_lost_reads);
+    if (latest - earliest > largest_drift) begin
+      largest_drift = latest - earliest;
+    end
+    if (latest - probe_start_cycle > volume_longest_plane) begin
+      volume_longest_plane = latest - probe_start_cycle;
+    end
+    for (int partition = 0; partition < 4; partition++) begin
+      fetch_waits[partition] += plane_waits[partition];
+      plane_waits[partition] = 0;
+      plane_stalls[partition] = 0;
+    end
+    plane_conflict_cycles = 0;
+    plane_lost_reads = 0;
+    probe_plane_open = 1'b0;
+    probe_planes++;
+  endfunction
+
+  // TEST: PARTITIONS OUT OF STEP
+  ray_image_t pattern_rays;
+
+  // Only the samples at multiples of 16 are dark, so that in the normal view at sample 0 only rows
+  // 0, 8, ..., 56 of each column stay live. This is the partition bench's sparse plane.
+  function automatic void make_sparse_dark_plane(int plane);
+    for (int index = 0; index < PLANE_SIZE; index++) begin
+      volume_planes[plane][index] = byte'((index % 16 == 0) ? 0 : 255);
+    end
+  endfunction
+
+  // Plane 0 stops every ray of one strip but rows 0, 8, ..., 56, and no ray of the other strips. The
+  // drift view starts half a line into the plane, so strip k covers lines 16k + 0.5 to 16k + 16.
+  // Lines 16k + 1 to 16k + 15 are bright but for three samples around each live row, and line
+  // 16k + 16 is half as bright, so that with the ramp starting at 106 the strip's first and last
+  // columns stop while the columns beside them in the next strips stay under the ramp. The later
+  // planes stay at 112 or below, too dark for a live ray to reach the stop level.
+  function automatic void make_drift_volume(int strip, int plane_count);
+    bit bright;
+    int value;
+    for (int line = 0; line < PLANE_LINES; line++) begin
+      for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
+        bright = !((sample % 16) inside {15, 0, 1});
+        value = 0;
+        if (bright && line > 16 * strip && line < 16 * strip + 16) begin
+          value = 255;
+        end else if (bright && line == 16 * strip + 16) begin
+          value = 128;
+        end
+        volume_planes[0][line * LINE_SAMPLES + sample] = byte'(value);
+      end
+    end
+    for (int plane = 1; plane < plane_count; plane++) begin
+      for (int index = 0; index < PLANE_SIZE; index++) begin
+        volume_planes[plane][index] = byte'($urandom_range(112));
+      end
+    end
+  endfunction
+
+  function automatic view_t drift_view(int adv_line, int adv_sample);
+    view_t view;
+    view = position_view(8, 0, adv_line, adv_sample);
+    view.ramp_low = 8'd106;
+    view.ramp_slope = 8'd48;
+    view.tint_red = 8'd255;
+    view.tint_green = 8'd160;
+    view.tint_blue = 8'd96;
+    view.stop_level = 10'd1000;
+    return view;
+  endfunction
+
+  // Rows other than 0, 8, ..., 56 of the sparse strips must be stopped and every other ray live.
+  function automatic void stop_pattern_expect(const ref ray_image_t rays, input view_t view, input logic [3:0] sparse_strips, input string when);
+    int wrong;
+    bit stopped;
+    wrong = 0;
+    for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
+      stopped = (rays[pixel].opacity >= int'(view.stop_level));
+      if (stopped != (sparse_strips[(pixel % IMAGE_WIDTH) / 32] && (pixel / IMAGE_WIDTH) % 8 != 0)) begin
+        wrong++;
+      end
+    end
+    check(wrong == 0, $sformatf("testbench: %0d rays off the stop pattern %s", wrong, when));
+  endfunction
+
+  task automatic render_pattern_volume(input view_t view, input int plane_count, input logic [3:0] sparse_strips, input bit pattern_held);
+    start_rays(pattern_rays, view);
+    step_plane(pattern_rays, volume_planes[0], view);
+    stop_pattern_expect(pattern_rays, view, sparse_strips, "after plane 0");
+    configure(view, plane_count);
+    volume_longest_plane = 0;
+    render_checked_volume(plane_count);
+    if (pattern_held) begin
+      stop_pattern_expect(model_rays, view, sparse_strips, "after the last plane");
+    end
+  endtask
+
+  task automatic test_drift();
+    view_t view;
+    int sparse_plane_cycles;
+    longint drift_plane_cycles;
+    int strips [4] = '{2, 1, 1, 2};
+    int adv_line [4] = '{9, -9, 9, -9};
+    int adv_sample [4] = '{9, -9, -9, 9};
+    int planes [4] = '{8, 4, 4, 4};
+    int plane_count;
+
+    check(probes_attached, "no RTL probes, the drift run needs tb/lourmarin_vr_probes.sv");
+    measure_planes = 1'b1;
+    probe_counting = 1'b1;
+
+    // the partition bench's sparse plane in every strip
+    view = random_view_settings(position_view(0, 0, 0, 0));
+    view.ramp_low = 8'd0;
+    view.ramp_slope = 8'd8;
+    view.stop_level = 10'd1000;
+    make_random_volume(2);
+    make_sparse_dark_plane(0);
+    render_pattern_volume(view, 2, 4'hF, 1'b0);
+    sparse_plane_cycles = int'(volume_longest_plane);
+
+    // One strip with one live ray in eight rows, views at the limit. With both advances at +9 the
+    // strip below the sparse one reaches its banks while it lags most, and the eighth plane is the
+    // last before row 56 leaves word 14.
+    drift_plane_cycles = 0;
+    plane_count = 2;
+    for (int volume = 0; volume < 4; volume++) begin
+      view = drift_view(adv_line[volume], adv_sample[volume]);
+      make_drift_volume(strips[volume], planes[volume]);
+      render_pattern_volume(view, planes[volume], 4'(1 << strips[volume]), 1'b1);
+      plane_count += planes[volume];
+      if (volume_longest_plane > drift_plane_cycles) begin
+        drift_plane_cycles = volume_longest_plane;
+      end
+    end
+    probe_counting = 1'b0;
+    check(probe_planes == plane_count, $sformatf("the probes saw %0d of %0d planes", probe_planes, plane_count));
+
+    print_plane_figures();
+    $display("FIGURE sparse_plane_cycles %0d", sparse_plane_cycles);
+    $display("FIGURE drift_plane_cycles %0d", drift_plane_cycles);
+    $display("FIGURE drift_cycles %0d", largest_drift);
+    $display("FIGURE conflict_cycles %0d", conflict_cycles);
+    $display("FIGURE lost_reads %0d", lost_reads);
+    for (int partition = 0; partition < 4; partition++) begin
+      $display("FIGURE fetch_waits_%0d %0d", partition, fetch_waits[partition]);
+    end
+  endtask
+
   // MAIN
   bit settings_ready = 1'b0;
 
@@ -1970,6 +2237,7 @@ module lourmarin_vr_tb;
       "resets": watchdog_ns = 2_000_000.0;
       "reset_sweep": watchdog_ns = 1_000_000.0;
       "test_mode": watchdog_ns = 500_000.0;
+      "drift": watchdog_ns = 1_500_000.0;
       default: watchdog_ns = 100_000.0;
     endcase
     $display("test %s, seed %0d, core period %0.2f ns, phases %0.1f %0.1f %0.1f ns", test_name, seed, core_period, core_phase, register_phase, test_phase);
@@ -2010,6 +2278,7 @@ module lourmarin_vr_tb;
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
       "test_mode": test_test_mode();
+      "drift": test_drift();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 
