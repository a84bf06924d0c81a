diff --git a/rtl/lourmarin_vr.sv b/rtl/lourmarin_vr.sv
index 7f5ef9c..9d163f5 100644
--- a/rtl/lourmarin_vr.sv
+++ b/rtl/lourmarin_vr.sv
@@ -103,6 +103,7 @@ module lourmarin_vr (
   logic                 drain_start;
   logic                 drain_reads_done;
   logic                 drain_image_sent;
+  logic                 drain_last_beat;
   logic                 bist_start;
   logic                 slab_bist_busy;
   logic                 slab_bist_done;
@@ -200,7 +201,8 @@ module lourmarin_vr (
     .framing_error      (framing_error),
     .volume_active      (volume_active),
     .draining           (draining),
-    .mbist_running      (mbist_running)
+    .mbist_running      (mbist_running),
+    .image_last_beat    (drain_last_beat)
   );
 
   // TEST ACCESS PORT
@@ -370,6 +372,7 @@ module lourmarin_vr (
     .drain_start      (drain_start),
     .reads_done       (drain_reads_done),
     .image_sent       (drain_image_sent),
+    .image_last_beat  (drain_last_beat),
     .drain_req_valid  (drain_req_valid),
     .drain_req_ray    (drain_req_ray),
     .drain_resp_valid (drain_resp_valid),
diff --git a/rtl/pixel_drain.sv b/rtl/pixel_drain.sv
index 7fa9652..f9ef98a 100644
--- a/rtl/pixel_drain.sv
+++ b/rtl/pixel_drain.sv
@@ -6,6 +6,7 @@ module pixel_drain (
   input  logic             drain_start,
   output logic             reads_done,
   output logic             image_sent,
+  output logic             image_last_beat,
 
   // partition drain ports
   output logic [3:0]       drain_req_valid,
@@ -200,6 +201,8 @@ module pixel_drain (
   // pix_tready is the only input that reaches a register enable without a port register,
   // because the source must move to the next beat on the edge of the transfer.
   assign advance = !pix_tvalid || pix_tready;
+  // The image's last beat is accepted in this cycle.
+  assign image_last_beat = pix_tvalid && pix_tready && output_final;
   assign pop     = advance && (fifo_count != 4'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -211,7 +214,7 @@ module pixel_drain (
       output_final <= 1'b0;
       image_sent   <= 1'b0;
     end else begin
-      image_sent <= pix_tvalid && pix_tready && output_final;
+      image_sent <= image_last_beat;
       if (advance) begin
         pix_tvalid <= (fifo_count != 4'd0);
       end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 59969d5..be130ec 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -24,7 +24,8 @@ module reg_file (
   input  logic        framing_error,
   input  logic        volume_active,
   input  logic        draining,
-  input  logic        mbist_running
+  input  logic        mbist_running,
+  input  logic        image_last_beat
 );
 
   // REGISTER MAP
@@ -61,6 +62,7 @@ module reg_file (
   logic        commit;
   logic [31:0] read_data;
   logic        framing_error_seen;
+  logic        image_done;
 
   logic [11:0] pending_origin_line;
   logic [11:0] pending_origin_sample;
@@ -102,7 +104,7 @@ module reg_file (
   always_comb begin
     case (xfer_addr)
       ID_ADDRESS:            read_data = ID_VALUE;
-      STATUS_ADDRESS:        read_data = {28'd0, mbist_running, draining, volume_active, framing_error_seen};
+      STATUS_ADDRESS:        read_data = {27'd0, image_done, mbist_running, draining, volume_active, framing_error_seen};
       VOLUME_PLANES_ADDRESS: read_data = {25'd0, volume_planes};
       ORIGIN_LINE_ADDRESS:   read_data = {{20{pending_origin_line[11]}}, pending_origin_line};
       ORIGIN_SAMPLE_ADDRESS: read_data = {{20{pending_origin_sample[11]}}, pending_origin_sample};
@@ -138,6 +140,17 @@ module reg_file (
     end
   end
 
+  // An image's last accepted beat wins over a clear in the same cycle, so that no completion is lost.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      image_done <= 1'b0;
+    end else if (image_last_beat) begin
+      image_done <= 1'b1;
+    end else if (write && (xfer_addr == STATUS_ADDRESS) && xfer_wdata[4]) begin
+      image_done <= 1'b0;
+    end
+  end
+
   // VOLUME PLANES
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
