diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index 50c39c9..22c7510 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -16,7 +16,9 @@ module register_block (
   output logic [3:0][12:0]  shadow_offset,
   output logic [3:0][11:0]  shadow_slope,
   output logic [3:0]        shadow_step,
-  output logic [3:0]        shadow_row_enable
+  output logic [3:0]        shadow_row_enable,
+  output logic [3:0][11:0]  live_dark_offset,
+  output logic [3:0][11:0]  line_dark_offset
 );
 
   logic              gated_clk;
@@ -29,6 +31,7 @@ module register_block (
   logic [3:0]        live_row_enable;
   logic              commit;
   logic              enable_write;
+  logic [3:0]        dark_write;
 
   // Clock the registers only for a write or a line start
   clock_gate u_clock_gate (
@@ -41,6 +44,10 @@ module register_block (
 
   assign commit = drift_valid & (drift_row == 2'd3);
   assign enable_write = cfg_valid & (cfg_address == 8'h00);
+  assign dark_write[0] = cfg_valid & (cfg_address == 8'h01);
+  assign dark_write[1] = cfg_valid & (cfg_address == 8'h02);
+  assign dark_write[2] = cfg_valid & (cfg_address == 8'h03);
+  assign dark_write[3] = cfg_valid & (cfg_address == 8'h04);
 
   // Stage drift rows 0 to 2
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -77,6 +84,19 @@ module register_block (
     end
   end
 
+  // Write DARK_OFFSET_0 to DARK_OFFSET_3
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      live_dark_offset <= '0;
+    end else begin
+      for (int row = 0; row < 4; row++) begin
+        if (dark_write[row]) begin
+          live_dark_offset[row] <= cfg_data[11:0];
+        end
+      end
+    end
+  end
+
   // Copy live values at each line start
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -92,4 +112,15 @@ module register_block (
     end
   end
 
+  // Copy the dark offsets for the line that starts
+  // Unlike the shadow, this copy serves the line that starts here, because the row writer
+  // uses it while that line arrives.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_dark_offset <= '0;
+    end else if (line_start) begin
+      line_dark_offset <= live_dark_offset;
+    end
+  end
+
 endmodule
diff --git a/rtl/row_writer.sv b/rtl/row_writer.sv
index fc0ffcf..e61818d 100644
--- a/rtl/row_writer.sv
+++ b/rtl/row_writer.sv
@@ -11,6 +11,8 @@ module row_writer
   input  pixel_t           pix_lane_a,
   input  pixel_t           pix_lane_b,
   input  pixel_t           pix_halo,
+  input  pixel_t           sol_dark_offset,
+  input  pixel_t [3:0]     line_dark_offset,
   output logic             line_start,
   output logic             line_keep,
   output logic             line_cut,
@@ -51,6 +53,13 @@ module row_writer
   logic [7:0]     ring_base;
   logic           halo_write;
   logic [7:0]     halo_address;
+  pixel_t         dark_offset;
+  logic [12:0]    lane_a_difference;
+  logic [12:0]    lane_b_difference;
+  logic [12:0]    halo_difference;
+  pixel_t         lane_a_pixel;
+  pixel_t         lane_b_pixel;
+  pixel_t         halo_pixel;
 
   // Accept a beat of a line in progress or a line start
   assign accept = pix_valid & (pix_sol | (line_active & ~beat_count[9]));
@@ -65,6 +74,20 @@ module row_writer
   assign odd_beat = beat[0];
   assign ring_base = {ring, 6'd0} + {3'd0, ring, 3'd0};
 
+  // Pick the offset of the beat's own row
+  // The pix_sol beat takes row 0 from live, because the line copy is loaded only at the
+  // next edge. The copy is indexed by the beat count and not by beat, to keep pix_sol off
+  // the select of the halo write path.
+  assign dark_offset = pix_sol ? sol_dark_offset : line_dark_offset[beat_count[8:7]];
+
+  // Subtract the dark level, saturating at 0
+  assign lane_a_difference = {1'b0, pix_lane_a} - {1'b0, dark_offset};
+  assign lane_b_difference = {1'b0, pix_lane_b} - {1'b0, dark_offset};
+  assign halo_difference = {1'b0, pix_halo} - {1'b0, dark_offset};
+  assign lane_a_pixel = lane_a_difference[12] ? '0 : lane_a_difference[11:0];
+  assign lane_b_pixel = lane_b_difference[12] ? '0 : lane_b_difference[11:0];
+  assign halo_pixel = halo_difference[12] ? '0 : halo_difference[11:0];
+
   // Place the halo pair of beats 0 to 15 east and of beats 112 to 127 west
   assign halo_write = accept & odd_beat & ((pair_step < 6'd8) | (pair_step >= 6'd56));
   assign halo_address = (pair_step < 6'd8)
@@ -97,9 +120,9 @@ module row_writer
       hold_b <= '0;
       hold_halo <= '0;
     end else if (accept && !odd_beat) begin
-      hold_a <= pix_lane_a;
-      hold_b <= pix_lane_b;
-      hold_halo <= pix_halo;
+      hold_a <= lane_a_pixel;
+      hold_b <= lane_b_pixel;
+      hold_halo <= halo_pixel;
     end
   end
 
@@ -117,11 +140,11 @@ module row_writer
       pending_a.valid <= accept & odd_beat;
       pending_a.bank <= pair_step[0];
       pending_a.address <= ring_base + 8'd4 + {3'd0, pair_step[5:1]};
-      pending_a.data <= {pix_lane_a, hold_a};
+      pending_a.data <= {lane_a_pixel, hold_a};
       pending_b.valid <= accept & odd_beat;
       pending_b.bank <= pair_step[0];
       pending_b.address <= ring_base + 8'd36 + {3'd0, pair_step[5:1]};
-      pending_b.data <= {pix_lane_b, hold_b};
+      pending_b.data <= {lane_b_pixel, hold_b};
       pending_b_late <= pending_b;
     end
   end
@@ -135,7 +158,7 @@ module row_writer
       if (halo_write && pair_step[0] == bank[0]) begin
         write_enable[bank] = 1'b1;
         write_address[bank] = halo_address;
-        write_data[bank] = {8'd0, pix_halo, hold_halo};
+        write_data[bank] = {8'd0, halo_pixel, hold_halo};
       end else if (pending_a.valid && pending_a.bank == bank[0]) begin
         write_enable[bank] = 1'b1;
         write_address[bank] = pending_a.address;
diff --git a/rtl/tdi_partition.sv b/rtl/tdi_partition.sv
index 34b501d..c0bbf11 100644
--- a/rtl/tdi_partition.sv
+++ b/rtl/tdi_partition.sv
@@ -57,6 +57,8 @@ module tdi_partition
   logic [3:0][11:0]  shadow_slope;
   logic [3:0]        shadow_step;
   logic [3:0]        shadow_row_enable;
+  logic [3:0][11:0]  live_dark_offset;
+  logic [3:0][11:0]  line_dark_offset;
   logic              build_request;
   logic [1:0]        build_row;
   logic              generator_request;
@@ -174,7 +176,9 @@ module tdi_partition
     .shadow_offset     (shadow_offset),
     .shadow_slope      (shadow_slope),
     .shadow_step       (shadow_step),
-    .shadow_row_enable (shadow_row_enable)
+    .shadow_row_enable (shadow_row_enable),
+    .live_dark_offset  (live_dark_offset),
+    .line_dark_offset  (line_dark_offset)
   );
 
   row_writer u_row_writer (
@@ -186,6 +190,8 @@ module tdi_partition
     .pix_lane_a       (pix_lane_a_q),
     .pix_lane_b       (pix_lane_b_q),
     .pix_halo         (pix_halo_q),
+    .sol_dark_offset  (live_dark_offset[0]),
+    .line_dark_offset (line_dark_offset),
     .line_start       (line_start),
     .line_keep        (line_keep),
     .line_cut         (line_cut),
