diff -ruN a/rtl/common/t1_reset_sync.sv b/rtl/common/t1_reset_sync.sv
--- a/rtl/common/t1_reset_sync.sv
+++ b/rtl/common/t1_reset_sync.sv
@@ -17,8 +17,13 @@
     .q   (pin_synced_n)
   );
 
+  // The logic stays in reset for at least two cycles, however short the pin's pulse, so that the tiles, which
+  // register their reset once more, are in reset together with the top's units for at least one cycle.
+  logic pin_held_n;
+
   always_ff @(posedge clk) begin
-    logic_stage_n <= pin_synced_n;
+    pin_held_n <= pin_synced_n;
+    logic_stage_n <= pin_synced_n && pin_held_n;
   end
 
   assign handshake_rst_n = pin_synced_n;
diff -ruN a/rtl/top/ft_distributor.sv b/rtl/top/ft_distributor.sv
--- a/rtl/top/ft_distributor.sv
+++ b/rtl/top/ft_distributor.sv
@@ -196,9 +196,10 @@
   end
 
   // Outstanding work of each tile, in planes times stripe columns, so one unit is about four coder cycles. A
-  // block adds (P + 1) times its beats when its slot has been sent, the count falls by one every fourth cycle,
-  // and it is cleared whenever both credits of the tile are home. The sign decision rounds the estimate up on
-  // purpose: a count that is too high is cleared by the credits, one that is too low makes a busy tile look free.
+  // block adds one plus the planes of each of its beats when its slot has been sent, the count falls by one every
+  // fourth cycle, and it is cleared whenever both credits of the tile are home. Counting each beat's own planes
+  // keeps blocks whose magnitudes mostly sit far below the top plane from looking busier than they are. The
+  // cleanup decisions above a beat's own planes are left out, so the count is somewhat low.
   localparam int WORK_W = 13;
 
   logic [WORK_W-1:0]  work_q [N_TILES];
@@ -729,61 +730,70 @@
     end
   end
 
-  // Block sizes: planes from the magnitudes, beats from the descriptor. The magnitudes are taken from the
-  // load chain registers a cycle after each beat leaves, which keeps the OR tree off the FIFO read path.
-  logic        beat_q;
-  logic        beat_half_q;
-  logic        beat_row_q;
-  logic        slot_end_q;
-  logic [14:0] beat_magnitude;
-  logic [14:0] or_q [2];
-  logic [14:0] or_next [2];
-  logic [3:0]  stripes;
-  logic [8:0]  block_beats [2];
-  logic        slot_done;
-
-  logic [1:0]  size_blocks_q;
-  logic [14:0] size_or_q [2];
-  logic [8:0]  size_beats_q [2];
-  logic [1:0]  size_valid_q;
-  logic [2:0]  size_tile_q [2];
-  logic [3:0]  size_planes [2];
+  // Block sizes: one plus the planes of each beat, summed per block. The magnitudes are taken from the load chain
+  // registers a cycle after each beat leaves, which keeps the OR tree off the FIFO read path, and the beat's cost
+  // is registered before it is added, so the final beat of a slot is in the sums two cycles after it leaves.
+  logic              beat_q;
+  logic              beat_half_q;
+  logic              beat_row_q;
+  logic              slot_end_q;
+  logic [14:0]       beat_magnitude;
+  logic [4:0]        beat_cost;
+  logic              slot_done;
+
+  logic              cost_beat_q;
+  logic              cost_half_q;
+  logic [4:0]        beat_cost_q;
+  logic [WORK_W-1:0] sum_q [2];
+  logic [WORK_W-1:0] sum_next [2];
+  logic [1:0]        coded_q;
+  logic [1:0]        coded_next;
+
+  logic [1:0]        size_blocks_q;
+  logic [1:0]        size_valid_q;
+  logic [2:0]        size_tile_q [2];
 
   always_comb begin
     beat_magnitude = ld_data[beat_row_q][14:0] | ld_data[beat_row_q][30:16] | ld_data[beat_row_q][46:32]
                    | ld_data[beat_row_q][62:48];
-    for (int h = 0; h < 2; h++) begin
-      or_next[h] = or_q[h] | ((beat_q && beat_half_q == h[0]) ? beat_magnitude : 15'd0);
+    beat_cost = 5'd1;
+    for (int b = 0; b < 15; b++) begin
+      if (beat_magnitude[b]) begin
+        beat_cost = 5'(b + 2);
+      end
     end
-    stripes = 4'(slot_stripe_last) + 4'd1;
-    block_beats[0] = 9'(stripes) * ((slot_width > 7'd32) ? 9'd32 : 9'(slot_width));
-    block_beats[1] = (slot_width > 7'd32) ? 9'(stripes) * 9'(slot_width - 7'd32) : 9'd0;
-    slot_done = state == DATA && beat_out && column_end && stripe_end;
     for (int h = 0; h < 2; h++) begin
-      size_planes[h] = '0;
-      for (int b = 0; b < 15; b++) begin
-        if (size_or_q[h][b]) begin
-          size_planes[h] = 4'(b + 1);
-        end
+      sum_next[h] = sum_q[h];
+      coded_next[h] = coded_q[h];
+      if (cost_beat_q && cost_half_q == h[0]) begin
+        sum_next[h] = sum_q[h] + WORK_W'(beat_cost_q);
+        coded_next[h] = coded_q[h] || beat_cost_q != 5'd1;
       end
     end
+    slot_done = state == DATA && beat_out && column_end && stripe_end;
   end
 
+  // sums handed on and cleared while size_valid_q is set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat_q <= 1'b0;
+      cost_beat_q <= 1'b0;
       slot_end_q <= 1'b0;
       size_valid_q <= '0;
       cost_valid_q <= '0;
-      or_q[0] <= '0;
-      or_q[1] <= '0;
+      for (int h = 0; h < 2; h++) begin
+        sum_q[h] <= '0;
+        coded_q[h] <= 1'b0;
+      end
     end else begin
       beat_q <= state == DATA && beat_out;
+      cost_beat_q <= beat_q;
       slot_end_q <= slot_done;
       size_valid_q <= slot_end_q ? size_blocks_q : 2'b00;
       cost_valid_q <= size_valid_q;
       for (int h = 0; h < 2; h++) begin
-        or_q[h] <= slot_end_q ? 15'd0 : or_next[h];
+        sum_q[h] <= (size_valid_q != '0) ? '0 : sum_next[h];
+        coded_q[h] <= (size_valid_q != '0) ? 1'b0 : coded_next[h];
       end
     end
   end
@@ -793,17 +803,15 @@
   always_ff @(posedge clk) begin
     beat_half_q <= column_q[5];
     beat_row_q <= data_row;
+    cost_half_q <= beat_half_q;
+    beat_cost_q <= beat_cost;
     if (slot_done) begin
       size_blocks_q <= {slot_width > 7'd32, 1'b1};
-      size_beats_q <= block_beats;
       size_tile_q[0] <= left_tile;
       size_tile_q[1] <= right_tile;
     end
-    if (slot_end_q) begin
-      size_or_q <= or_next;
-    end
     for (int h = 0; h < 2; h++) begin
-      cost_q[h] <= (size_planes[h] == 4'd0) ? '0 : WORK_W'(size_planes[h] + 4'd1) * WORK_W'(size_beats_q[h]);
+      cost_q[h] <= coded_next[h] ? sum_next[h] : '0;
       cost_tile_q[h] <= size_tile_q[h];
     end
   end
diff -ruN a/rtl/top/ft_reset_stage.sv b/rtl/top/ft_reset_stage.sv
--- a/rtl/top/ft_reset_stage.sv
+++ b/rtl/top/ft_reset_stage.sv
@@ -5,8 +5,12 @@
   output logic logic_rst_n
 );
 
+  // at least two cycles, as in the synchronizer's own logic stage
+  logic held_n;
+
   always_ff @(posedge clk) begin
-    logic_rst_n <= synced_n;
+    held_n <= synced_n;
+    logic_rst_n <= synced_n && held_n;
   end
 
 endmodule
diff -ruN a/rtl/top/ft_ring_node.sv b/rtl/top/ft_ring_node.sv
--- a/rtl/top/ft_ring_node.sv
+++ b/rtl/top/ft_ring_node.sv
@@ -231,6 +231,24 @@
     endcase
   end
 
+  // After a ring reset neither request starts until the acknowledges of requests from before it have passed. The
+  // core follows a request within four of its cycles and the answer is seen three ring cycles later at most, so
+  // seven quiet ring cycles cover a core clock no slower than the ring clock.
+  logic [2:0] settle_q;
+  logic       settled;
+
+  assign settled = &settle_q;
+
+  always_ff @(posedge clk) begin
+    if (!handshake_rst_n || !rst_n) begin
+      settle_q <= '0;
+    end else if (ack_seen || stat_ack_seen) begin
+      settle_q <= settled ? settle_q : '0;
+    end else if (!settled) begin
+      settle_q <= settle_q + 3'd1;
+    end
+  end
+
   // status read handshake
   logic stat_req_q;
   logic stat_done;
@@ -244,7 +262,7 @@
     end else if (stat_done) begin
       stat_req_q <= 1'b0;
     end else if (head_valid && head_status && !stat_req_q && !stat_ack_seen) begin
-      stat_req_q <= 1'b1;
+      stat_req_q <= settled;
       stat_addr <= head_addr;
     end
   end
@@ -320,8 +338,11 @@
   logic update_req_q;
   logic dirty_q;
   logic start;
+  logic launch;
 
+  // The snapshot follows the registers at every start, and the request rises only once the node has settled.
   assign start = !update_req_q && !ack_seen && (dirty_q || config_write || reload_seen);
+  assign launch = start && settled;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -329,17 +350,17 @@
       dirty_q <= 1'b1;
       epoch_q <= '0;
     end else begin
-      if (start) begin
+      if (launch) begin
         update_req_q <= 1'b1;
       end else if (update_req_q && ack_seen) begin
         update_req_q <= 1'b0;
         epoch_q <= epoch_q + 8'd1;
       end
-      // A STYLE write starts its update through dirty_q, a ring cycle later, so that start keeps its
-      // release 1.3 terms and the snapshot registers keep their logic.
+      // A STYLE write starts its update through dirty_q, a ring cycle later, so that the snapshot
+      // registers keep their logic.
       if (config_write || style_write) begin
-        dirty_q <= !start;
-      end else if (start) begin
+        dirty_q <= !launch;
+      end else if (launch) begin
         dirty_q <= 1'b0;
       end
     end
diff -ruN a/rtl/top/ft_status.sv b/rtl/top/ft_status.sv
--- a/rtl/top/ft_status.sv
+++ b/rtl/top/ft_status.sv
@@ -132,11 +132,10 @@
     .q   (request)
   );
 
+  // The answer has no reset. A core reset must not change the word under the ring's capture, and a read during a
+  // core reset is answered with the counters' reset value, so the ring never waits on a core in reset.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      ack_q <= 1'b0;
-      stat_data <= '0;
-    end else if (request && !ack_q) begin
+    if (request && !ack_q) begin
       ack_q <= 1'b1;
       stat_data <= read_value;
     end else if (!request) begin
@@ -151,9 +150,25 @@
   logic [1:0] pending_q;
   logic [1:0] req_q;
   logic [1:0] ack_seen;
+  logic [5:0] settle_q;
+  logic       settled;
 
   assign event_in = {mb_error, format_error};
 
+  // After a core reset no event is raised until the acknowledges of events from before it have passed. The node
+  // follows a request within three ring cycles, so 63 core cycles cover a ring clock up to 20 times slower.
+  assign settled = &settle_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle_q <= '0;
+    end else if (ack_seen != 2'b00) begin
+      settle_q <= settled ? settle_q : '0;
+    end else if (!settled) begin
+      settle_q <= settle_q + 6'd1;
+    end
+  end
+
   for (genvar b = 0; b < 2; b++) begin : g_error
     t1_sync u_ack_sync (
       .clk (clk),
@@ -165,7 +180,7 @@
       if (!rst_n) begin
         pending_q[b] <= 1'b0;
         req_q[b] <= 1'b0;
-      end else if (!req_q[b] && !ack_seen[b] && (pending_q[b] || event_in[b])) begin
+      end else if (settled && !req_q[b] && !ack_seen[b] && (pending_q[b] || event_in[b])) begin
         req_q[b] <= 1'b1;
         pending_q[b] <= 1'b0;
       end else begin
