--- a/rtl/egf_regs.sv
+++ b/rtl/egf_regs.sv
@@ -45,6 +45,7 @@
   output logic [3:0][15:0][7:0]    increment,
   output logic                     start_req,
   output logic                     drain_req,
+  output logic [3:0]               radar_enable,
 
   input  logic                     clk_in_reset,
   input  logic                     start_ack,
@@ -80,6 +81,7 @@
   localparam logic [9:0] WORD_EGO_VX = 10'h00c;
   localparam logic [9:0] WORD_EGO_VY = 10'h00d;
   localparam logic [9:0] WORD_EGO_YAW_RATE = 10'h00e;
+  localparam logic [9:0] WORD_RADAR_ENABLE = 10'h00f;
   localparam logic [9:0] WORD_UPDATE_ROWS = 10'h038;
   localparam logic [9:0] WORD_UPDATE_CYCLES = 10'h039;
 
@@ -172,7 +174,8 @@
       WORD_AGING,
       WORD_EGO_VX,
       WORD_EGO_VY,
-      WORD_EGO_YAW_RATE: write_writable = 1'b1;
+      WORD_EGO_YAW_RATE,
+      WORD_RADAR_ENABLE: write_writable = 1'b1;
       WORD_GRID_ORIGIN_X,
       WORD_GRID_ORIGIN_Y: begin
         write_writable = 1'b1;
@@ -251,6 +254,15 @@
     end
   end
 
+  // radar enable, taken by the clk side through registers of its own
+  always_ff @(posedge clk_cfg) begin
+    if (rst_cfg) begin
+      radar_enable <= 4'hf;
+    end else if (write_apply & (write_word == WORD_RADAR_ENABLE)) begin
+      radar_enable <= write_data[3:0];
+    end
+  end
+
   // start request, a level held until the clk side has armed
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
@@ -464,6 +476,7 @@
       WORD_EGO_VX: read_value = 32'(signed'(ego_vx_shadow));
       WORD_EGO_VY: read_value = 32'(signed'(ego_vy_shadow));
       WORD_EGO_YAW_RATE: read_value = 32'(signed'(ego_yaw_rate_shadow));
+      WORD_RADAR_ENABLE: read_value = 32'(radar_enable);
       WORD_UPDATE_ROWS: read_value = update_rows;
       WORD_UPDATE_CYCLES: read_value = update_cycles;
       default: read_error = 1'b1;
--- a/rtl/egf.sv
+++ b/rtl/egf.sv
@@ -90,6 +90,7 @@
   logic [3:0][15:0][7:0] increment;
   logic                  start_req;
   logic                  drain_req;
+  logic [3:0]            radar_enable;
 
   // clk side status
   logic                  start_ack;
@@ -150,6 +151,7 @@
     .increment(increment),
     .start_req(start_req),
     .drain_req(drain_req),
+    .radar_enable(radar_enable),
     .clk_in_reset(rst),
     .start_ack(start_ack),
     .drain_ack(drain_ack),
@@ -196,6 +198,7 @@
     .time_drift(time_drift),
     .time_ref(time_ref),
     .snr_min(snr_min),
+    .radar_enable(radar_enable),
     .timeout_cycles(timeout_cycles),
     .pop_valid(pop_valid),
     .pop_radar(pop_radar),
@@ -207,7 +210,7 @@
     .wr_range(write_range),
     .watermark(watermark),
     .watermark_valid(watermark_valid),
-    .timed_out(timed_out),
+    .radar_timed_out(timed_out),
     .drop_old(drop_old),
     .drop_weak(drop_weak)
   );
--- a/rtl/egf_ingress.sv
+++ b/rtl/egf_ingress.sv
@@ -20,6 +20,7 @@
   input  logic [3:0][31:0]     time_drift,
   input  logic [3:0][31:0]     time_ref,
   input  logic [3:0][7:0]      snr_min,
+  input  logic [3:0]           radar_enable,
   input  logic [23:0]          timeout_cycles,
 
   input  logic                 pop_valid,
@@ -34,7 +35,7 @@
 
   output logic [3:0][31:0]     watermark,
   output logic [3:0]           watermark_valid,
-  output logic [3:0]           timed_out,
+  output logic [3:0]           radar_timed_out,
   output logic [3:0][15:0]     drop_old,
   output logic [3:0][15:0]     drop_weak
 );
@@ -56,6 +57,12 @@
   logic [1:0]  slot_count_next;
   logic        accept;
   logic        leave;
+  logic        pass;
+  logic        discard;
+  logic        head_on;
+  logic [3:0]  radar_on;
+  logic [3:0]  timed_out;
+  logic [3:0]  disabled_empty;
   logic        faint;
   logic        stall;
   logic [3:0]  room;
@@ -69,10 +76,20 @@
   assign incoming.azimuth = det_tdata[47:32];
   assign incoming.timestamp = det_tdata[31:0];
 
+  // the enable, taken from the clk_cfg register into this clock
+  always_ff @(posedge clk) begin
+    radar_on <= radar_enable;
+  end
+
   // input buffer of two beats
+  // A beat of a disabled radar leaves at once and is dropped, whatever the
+  // room in its queue, so that it never holds the detection stream.
   assign accept = det_tvalid & det_tready;
   assign faint = slot_head.snr < snr_min[slot_head.radar];
-  assign leave = (slot_count != 2'd0) & room[slot_head.radar] & ~stall;
+  assign head_on = radar_on[slot_head.radar];
+  assign pass = (slot_count != 2'd0) & head_on & room[slot_head.radar] & ~stall;
+  assign discard = (slot_count != 2'd0) & ~head_on;
+  assign leave = pass | discard;
 
   always_comb begin
     slot_count_next = slot_count;
@@ -133,7 +150,7 @@
   for (genvar r = 0; r < RADARS; r++) begin : g_occupancy
     logic enter;
 
-    assign enter = leave & ~faint & (slot_head.radar == 2'(r));
+    assign enter = pass & ~faint & (slot_head.radar == 2'(r));
     assign room[r] = occupancy[r] < 8'(ENTRY_LIMIT);
 
     always_ff @(posedge clk) begin
@@ -148,7 +165,7 @@
   // stage clocks
   // A stage's data registers load only when a beat enters the stage (the valid
   // of the stage before, without a stall), since the data is read only with
-  // the stage's own valid. leave already excludes a stall.
+  // the stage's own valid. pass already excludes a stall.
   logic        s1_clk;
   logic        s2_clk;
   logic        s3_clk;
@@ -162,7 +179,7 @@
 
   egf_clock_gate u_s1_gate (
     .clk         (clk),
-    .enable      (leave),
+    .enable      (pass),
     .test_enable (scan_en),
     .force_open  (rst),
     .gated_clk   (s1_clk)
@@ -214,7 +231,7 @@
     if (rst) begin
       s1_valid <= 1'b0;
     end else if (~stall) begin
-      s1_valid <= leave;
+      s1_valid <= pass;
     end
   end
 
@@ -389,7 +406,8 @@
     logic [23:0] silence_next;
 
     assign mine = s4_radar == 2'(r);
-    assign restart = ~armed | (leave & (slot_head.radar == 2'(r)));
+    // a disabled radar's counter is held, as while disarmed, so it restarts when enabled again
+    assign restart = ~armed | ~radar_on[r] | (leave & (slot_head.radar == 2'(r)));
     // a weak beat was never counted in the occupancy
     assign stale[r] = move & mine & old & ~s4_faint;
     assign popped[r] = pop_valid & (pop_radar == 2'(r));
@@ -399,7 +417,7 @@
         watermark_valid[r] <= 1'b0;
       end else if (move & mine & ~old) begin
         watermark_valid[r] <= 1'b1;
-      end else if (~armed | (timed_out[r] & (occupancy[r] == 8'd0))) begin
+      end else if (~armed | (radar_timed_out[r] & (occupancy[r] == 8'd0))) begin
         watermark_valid[r] <= 1'b0;
       end
     end
@@ -438,6 +456,17 @@
       end
     end
 
+    // a disabled radar is timed out once nothing of it is past the input buffer
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        disabled_empty[r] <= 1'b0;
+      end else begin
+        disabled_empty[r] <= armed & ~radar_on[r] & (occupancy[r] == 8'd0);
+      end
+    end
+
+    assign radar_timed_out[r] = timed_out[r] | disabled_empty[r];
+
     always_ff @(posedge clk) begin
       if (rst) begin
         drop_old[r] <= 16'd0;
