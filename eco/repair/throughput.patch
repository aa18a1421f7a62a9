diff -ruN a/rtl/tile/t1_block_table.sv b/rtl/tile/t1_block_table.sv
--- a/rtl/tile/t1_block_table.sv	2026-12-23 20:35:30.862821827 +0000
+++ b/rtl/tile/t1_block_table.sv	2026-12-23 20:35:30.863889359 +0000
@@ -53,6 +53,7 @@
   output logic [5:0]  entry_valid,
   output logic [5:0]  entry_ready,
   output logic [5:0]  entry_cut,
+  output logic [5:0]  entry_released,
   output logic [5:0]  entry_parity,
   output logic [2:0]  entry_slot [6],
   output logic [2:0]  entry_number [6],
@@ -192,6 +193,7 @@
                   && ({2'b0, records_used} + {4'b0, code_view.records} <= 10'd128);
   assign start_now = can_start && code_view.planes != '0;
   assign start_empty = can_start && code_view.planes == '0;
+  assign entry_released = released;
   assign free_records = free_view.valid && free_view.released && !free_view.records_freed;
   assign retire = retire_view.valid && retire_view.released && retire_view.records_freed;
 
diff -ruN a/rtl/tile/t1_readback.sv b/rtl/tile/t1_readback.sv
--- a/rtl/tile/t1_readback.sv	2026-12-23 20:35:30.862665774 +0000
+++ b/rtl/tile/t1_readback.sv	2026-12-23 20:42:13.420845131 +0000
@@ -3,7 +3,10 @@
 // passing response beat is held until the sums are added. INFO returns the block's counts and pass lengths.
 // DATA returns the body in pass order: the block's ring words are read in ring order and a word is sent when
 // its pass tag is the pass being sent. While scanning we note where the next three passes first appear, so a
-// pass starts at its first word or at the frontier of words already seen, and the scan stays linear.
+// pass starts at its first word or at the frontier of words already seen, and the scan stays linear. While a
+// pass is sent, the records of the next two passes are read ahead, so that the next pass's scan starts in the
+// cycle after the last word of the pass, and an INFO or DATA request that finds the controller idle is looked
+// up as it passes.
 module t1_readback (
   input  logic        clk,
   input  logic        rst_n,
@@ -27,6 +30,7 @@
   input  logic [5:0]  entry_valid,
   input  logic [5:0]  entry_ready,
   input  logic [5:0]  entry_cut,
+  input  logic [5:0]  entry_released,
   input  logic [5:0]  entry_parity,
   input  logic [2:0]  entry_slot [6],
   input  logic [2:0]  entry_number [6],
@@ -93,10 +97,29 @@
                      && rq_out_data[32:30] == tile_id;
   assign req_search = req_op == OP_THRESH || req_op == OP_FINAL;
 
+  // An INFO or DATA request that finds the controller idle is looked up as it passes.
+  logic        passing_fast;
+  logic        passing_found;
+  logic [2:0]  passing_entry;
+
+  assign passing_fast = passing_mine && state == IDLE && !req_valid;
+
+  always_comb begin
+    passing_found = 1'b0;
+    passing_entry = '0;
+    for (int e = 0; e < 6; e++) begin
+      if (entry_valid[e] && !entry_released[e] && entry_slot[e] == rq_out_data[29:27]
+          && entry_number[e] == rq_out_data[26:24]) begin
+        passing_found = 1'b1;
+        passing_entry = 3'(e);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_valid <= 1'b0;
-    end else if (passing_search || passing_mine) begin
+    end else if (passing_search || (passing_mine && !passing_fast)) begin
       req_valid <= 1'b1;
     end else if (req_taken) begin
       req_valid <= 1'b0;
@@ -240,6 +263,26 @@
   logic        word_budget_end;
   logic        scan_exhausted;
 
+  // next pass's cumulative length, read ahead while a pass is sent
+  logic [1:0]  next_count;
+  logic [10:0] next_cumulative [2];
+  logic [10:0] next_lengths [2];
+  logic [1:0]  next_nonzero;
+  logic [10:0] take_length;
+  logic [1:0]  prefetch_pending;
+  logic        prefetch_start;
+  logic [6:0]  prefetch_pass;
+  logic [1:0]  prefetch_ask;
+  logic        prefetch_take;
+  logic        ahead_settled;
+  logic        ahead_valid;
+  logic [6:0]  ahead_first;
+  logic [1:0]  ahead_ask;
+  logic        next_pop;
+  logic [10:0] next_length;
+  logic        next_direct;
+  logic [8:0]  frontier_now;
+
   // own beats
   logic        own_valid;
   logic        own_last;
@@ -255,12 +298,13 @@
     end
   end
 
-  // entry named by an INFO or DATA request
+  // Entry named by an INFO or DATA request. A released entry, whose body has been sent, is not found, so that
+  // a DATA request that the header builder sent ahead past the body's end gets one empty last beat.
   always_comb begin
     match_found = 1'b0;
     match_entry = '0;
     for (int e = 0; e < 6; e++) begin
-      if (entry_valid[e] && entry_slot[e] == req_slot && entry_number[e] == req_block) begin
+      if (entry_valid[e] && !entry_released[e] && entry_slot[e] == req_slot && entry_number[e] == req_block) begin
         match_found = 1'b1;
         match_entry = 3'(e);
       end
@@ -318,9 +362,19 @@
   assign word_new = {1'b0, word_position} >= frontier;
   assign word_match = word_valid && word_tag == scan_pass;
   assign word_bytes = pass_left > 11'd7 ? 3'd7 : pass_left[2:0];
-  assign word_body_end = body_left == {8'b0, word_bytes};
-  assign word_pass_end = pass_left == {8'b0, word_bytes};
+  // A word ends its pass when at most seven bytes are left, and the body when the pass holds all that is left
+  // of it; both are formed from registers ahead of the word.
+  assign word_pass_end = pass_left[10:3] == '0;
+  assign word_body_end = word_pass_end && body_left == pass_left;
   assign word_budget_end = beats_left == 4'd1;
+  assign next_length = next_lengths[0];
+  assign next_direct = next_count != '0 && next_nonzero[0];
+  assign take_length = next_count == 2'd0 ? pass_length : record_cumulative - next_cumulative[0];
+  assign prefetch_pass = {1'b0, scan_pass} + 7'd1 + {5'b0, next_count};
+  assign prefetch_ask = (next_count == 2'd0 && prefetch_pass + 7'd1 < {1'b0, work_count}) ? 2'd2 : 2'd1;
+  assign prefetch_take = state == DATA_SCAN && prefetch_pending != '0 && record_valid;
+  assign next_pop = state == DATA_SCAN && word_match && word_pass_end && !word_body_end && next_direct;
+  assign frontier_now = (word_valid && word_new) ? {1'b0, word_position} + 9'd1 : frontier;
   assign scan_exhausted = state == DATA_SCAN && issue_position >= scan_ring_count && !issued_valid
                        && !fetched_valid && !word_valid;
 
@@ -345,6 +399,7 @@
     info_entry = work_entry;
     release_valid = 1'b0;
     release_entry = scan_entry;
+    prefetch_start = 1'b0;
 
     case (state)
       IDLE: begin
@@ -447,14 +502,27 @@
           if (word_body_end || word_pass_end || word_budget_end) begin
             ring_abort = 1'b1;
           end
-          if (word_pass_end && !word_body_end && !word_budget_end) begin
+          if (word_pass_end && !word_body_end && !word_budget_end && !next_direct) begin
             reader_start = 1'b1;
+            reader_abort = 1'b1;
             reader_first = work_base + {1'b0, scan_pass} + 7'd1;
           end
+          if (word_body_end || word_budget_end) begin
+            reader_abort = 1'b1;
+          end
         end else if (scan_exhausted) begin
           own_valid = 1'b1;
           own_last = 1'b1;
           release_valid = 1'b1;
+          reader_abort = 1'b1;
+        end
+        // Read ahead only in a cycle without a ring word, so that no pass or request can end in it, and
+        // only from the record and count formed in the cycle before, when nothing has moved since.
+        if (!word_valid && !scan_exhausted && ahead_settled && ahead_valid && prefetch_pending == '0) begin
+          prefetch_start = 1'b1;
+          reader_start = 1'b1;
+          reader_first = ahead_first;
+          reader_count = {4'b0, ahead_ask};
         end
       end
 
@@ -480,6 +548,8 @@
         IDLE: begin
           if (req_valid) begin
             state <= req_search ? SEARCH_NEXT : LOOKUP;
+          end else if (passing_fast) begin
+            state <= LOOKUP;
           end
         end
 
@@ -546,7 +616,7 @@
               scan_valid <= 1'b0;
             end else if (word_budget_end) begin
               state <= IDLE;
-            end else if (word_pass_end) begin
+            end else if (word_pass_end && !next_direct) begin
               state <= DATA_LENGTH;
             end
           end else if (scan_exhausted) begin
@@ -571,8 +641,8 @@
 
     case (state)
       IDLE: begin
-        lookup_found <= match_found;
-        lookup_entry <= match_entry;
+        lookup_found <= req_valid ? match_found : passing_found;
+        lookup_entry <= req_valid ? match_entry : passing_entry;
         search_mask <= '0;
         for (int e = 0; e < 6; e++) begin
           if (entry_valid[e] && entry_ready[e] && entry_slot[e] == req_slot) begin
@@ -678,14 +748,26 @@
           end
         end
         if (word_match) begin
-          pass_left <= pass_left - {8'b0, word_bytes};
-          body_left <= body_left - {8'b0, word_bytes};
+          // a word that ends its pass leaves nothing of it; any other word takes seven bytes
+          pass_left <= word_pass_end ? 11'd0 : pass_left - 11'd7;
+          body_left <= word_pass_end ? body_left - {8'b0, pass_left[2:0]} : body_left - 11'd7;
           beats_left <= beats_left - 4'd1;
           resume_position <= {1'b0, word_position} + 9'd1;
           if (word_pass_end) begin
             scan_pass <= scan_pass + 6'd1;
             in_pass <= 1'b0;
           end
+          // the next pass's length is at hand: its scan starts at once
+          if (next_pop) begin
+            in_pass <= 1'b1;
+            pass_left <= next_length;
+            previous_cumulative <= next_cumulative[0];
+            resume_position <= seen_valid[0] ? {1'b0, seen_position[0]} : frontier_now;
+            issue_position <= seen_valid[0] ? {1'b0, seen_position[0]} : frontier_now;
+            seen_valid <= {1'b0, seen_valid[2:1]};
+            seen_position[0] <= seen_position[1];
+            seen_position[1] <= seen_position[2];
+          end
         end
       end
 
@@ -694,6 +776,63 @@
     endcase
   end
 
+  // The next read-ahead's record and count, formed a cycle early. They hold in the next cycle when the scan
+  // stays in DATA_SCAN and neither a pass ends nor a record arrives, which are all that move the pass, the
+  // queue's count or the block.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ahead_settled <= 1'b0;
+    end else begin
+      ahead_settled <= state == DATA_SCAN && !(word_match && word_pass_end) && !prefetch_take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ahead_valid <= next_count != 2'd2 && prefetch_pass < {1'b0, work_count};
+    ahead_first <= work_base + prefetch_pass;
+    ahead_ask <= prefetch_ask;
+  end
+
+  // read-ahead of the next two passes' records
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      next_count <= '0;
+      prefetch_pending <= '0;
+    end else begin
+      if (prefetch_start) begin
+        prefetch_pending <= prefetch_ask;
+      end else if (reader_abort || reader_start) begin
+        prefetch_pending <= '0;
+      end else if (prefetch_take) begin
+        prefetch_pending <= prefetch_pending - 2'd1;
+      end
+      if (state == DATA_TOTAL || state == DATA_LENGTH
+          || (state == DATA_SCAN && word_match && word_pass_end && !next_pop)) begin
+        next_count <= '0;
+      end else begin
+        next_count <= next_count + 2'(prefetch_take) - 2'(next_pop);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    // each record's pass length is formed as it arrives, against the pass before it
+    if (next_pop) begin
+      next_cumulative[0] <= (prefetch_take && next_count == 2'd1) ? record_cumulative : next_cumulative[1];
+      next_lengths[0] <= (prefetch_take && next_count == 2'd1) ? take_length : next_lengths[1];
+      next_nonzero[0] <= (prefetch_take && next_count == 2'd1) ? take_length != '0 : next_nonzero[1];
+    end else if (prefetch_take && next_count == 2'd0) begin
+      next_cumulative[0] <= record_cumulative;
+      next_lengths[0] <= take_length;
+      next_nonzero[0] <= take_length != '0;
+    end
+    if (prefetch_take && next_count - 2'(next_pop) == 2'd1) begin
+      next_cumulative[1] <= record_cumulative;
+      next_lengths[1] <= take_length;
+      next_nonzero[1] <= take_length != '0;
+    end
+  end
+
   // ring reads of the body scan
   assign ring_req = state == DATA_SCAN && issue_position < scan_ring_count && !ring_abort;
   assign ring_addr = scan_ring_start + issue_position[7:0];
diff -ruN a/rtl/tile/t1_tile.sv b/rtl/tile/t1_tile.sv
--- a/rtl/tile/t1_tile.sv	2026-12-23 20:35:30.862972870 +0000
+++ b/rtl/tile/t1_tile.sv	2026-12-23 20:35:30.863994816 +0000
@@ -265,6 +265,7 @@
   logic [5:0]  entry_valid;
   logic [5:0]  entry_ready;
   logic [5:0]  entry_cut;
+  logic [5:0]  entry_released;
   logic [5:0]  entry_parity;
   logic [2:0]  entry_slot [6];
   logic [2:0]  entry_number [6];
@@ -322,6 +323,7 @@
     .entry_valid      (entry_valid),
     .entry_ready      (entry_ready),
     .entry_cut        (entry_cut),
+    .entry_released   (entry_released),
     .entry_parity     (entry_parity),
     .entry_slot       (entry_slot),
     .entry_number     (entry_number),
@@ -425,6 +427,7 @@
     .entry_valid      (entry_valid),
     .entry_ready      (entry_ready),
     .entry_cut        (entry_cut),
+    .entry_released   (entry_released),
     .entry_parity     (entry_parity),
     .entry_slot       (entry_slot),
     .entry_number     (entry_number),
diff -ruN a/rtl/top/ft_chain_master.sv b/rtl/top/ft_chain_master.sv
--- a/rtl/top/ft_chain_master.sv	2026-12-23 20:35:30.863315112 +0000
+++ b/rtl/top/ft_chain_master.sv	2026-12-23 20:35:30.864355823 +0000
@@ -1,7 +1,9 @@
 // Request and response chain master for both tile rows. The allocator's THRESH and FINAL go to both rows at
 // once and wait until both are idle; the header builder's INFO and DATA go to the row of the block's tile,
 // and the allocator wins when both ask. A row takes its next request only after the last beat of its
-// previous response, which we find from the beat count for DATA and from rs_last otherwise.
+// previous response, which we find from the beat count for DATA and from rs_last otherwise, except that a
+// second DATA request to the same row may follow a DATA request before its response is done: the same tile
+// answers the two in turn.
 module ft_chain_master (
   input  logic              clk,
   input  logic              rst_n,
@@ -62,9 +64,16 @@
   logic        read_beat;
   logic        read_end;
   logic [1:0]  row_done;
+  logic        read_queued;
+  logic [3:0]  queued_asked;
+  logic        read_second;
+  logic        read_follows;
 
   assign search_grant = search_req && !busy[0] && !busy[1];
-  assign read_grant = read_req && !search_req && !read_busy && !busy[read_row];
+  assign read_second = read_busy && !read_queued && read_is_data && read_rq[35:33] == OP_DATA && read_row == read_row_q;
+  assign read_grant = read_req && !search_req && (read_busy ? read_second : !busy[read_row]);
+  // a queued request takes over the row when the one before it ends
+  assign read_follows = read_queued || (read_grant && read_busy);
 
   assign read_beat = beat_valid[read_row_q] && busy[read_row_q] && owned_by_read[read_row_q];
   assign read_end = beat_last[read_row_q] || (read_is_data && (read_seen + 4'd1 == read_asked));
@@ -73,7 +82,7 @@
     for (int r = 0; r < 2; r++) begin
       search_rs_valid[r] = beat_valid[r] && busy[r] && !owned_by_read[r];
       search_rs_sum[r] = beat_data[r][24:0];
-      row_done[r] = search_rs_valid[r] || (read_beat && read_row_q == r[0] && read_end);
+      row_done[r] = search_rs_valid[r] || (read_beat && read_row_q == r[0] && read_end && !read_follows);
     end
   end
 
@@ -91,6 +100,8 @@
       read_is_data <= 1'b0;
       read_asked <= '0;
       read_seen <= '0;
+      read_queued <= 1'b0;
+      queued_asked <= '0;
     end else begin
       for (int r = 0; r < 2; r++) begin
         if (search_grant) begin
@@ -104,16 +115,28 @@
         end
       end
 
-      if (read_grant) begin
+      if (read_grant && !read_busy) begin
         read_busy <= 1'b1;
         read_row_q <= read_row;
         read_is_data <= read_rq[35:33] == OP_DATA;
         read_asked <= read_rq[3:0];
         read_seen <= '0;
-      end else if (read_beat) begin
-        read_seen <= read_seen + 4'd1;
-        if (read_end) begin
-          read_busy <= 1'b0;
+      end else begin
+        if (read_grant) begin
+          read_queued <= 1'b1;
+          queued_asked <= read_rq[3:0];
+        end
+        if (read_beat) begin
+          read_seen <= read_seen + 4'd1;
+          if (read_end) begin
+            if (read_follows) begin
+              read_asked <= read_queued ? queued_asked : read_rq[3:0];
+              read_seen <= '0;
+              read_queued <= 1'b0;
+            end else begin
+              read_busy <= 1'b0;
+            end
+          end
         end
       end
     end
diff -ruN a/rtl/top/ft_header_builder.sv b/rtl/top/ft_header_builder.sv
--- a/rtl/top/ft_header_builder.sv	2026-12-23 20:35:30.863121138 +0000
+++ b/rtl/top/ft_header_builder.sv	2026-12-23 20:35:30.864150999 +0000
@@ -2,7 +2,10 @@
 // point and pass lengths) from its tile, code the packet header from them while the later INFO answers arrive,
 // and then read the body of each included block with DATA requests. Header and body bytes are packed into
 // 64-bit words on pkt_data. A DATA request asks only for as many beats as the packet queue can still take,
-// because the response chains cannot be held back.
+// because the response chains cannot be held back. Once the first beat of a DATA request has arrived, a second
+// one may be sent ahead to the same tile for the beats that the queue can take beyond the first's, so that the
+// tile starts on it as soon as it has answered the first. Sent past the body's end, it is answered with one
+// empty last beat, which we drop.
 module ft_header_builder #(
   parameter int N_TILES = 8
 ) (
@@ -48,9 +51,11 @@
 );
 
   localparam int ROW0_TILES = N_TILES / 2;
-  localparam int PACKET_DEPTH = 11;
+  localparam int PACKET_DEPTH = 15;
   localparam int LENGTH_DEPTH = 22;
   localparam int LENGTH_BEATS = 11;
+  // the fewest beats worth a request sent ahead
+  localparam int AHEAD_BEATS = 2;
   localparam logic [2:0] OP_INFO = 3'd3;
   localparam logic [2:0] OP_DATA = 3'd4;
 
@@ -82,7 +87,12 @@
 
   // body reads
   logic [2:0]  body_block;
-  logic        body_wait;
+  logic [1:0]  body_pending;
+  logic        body_seen;
+  logic        body_dropping;
+  logic [3:0]  body_left;
+  logic [3:0]  body_queued;
+  logic        body_advance;
 
   // units
   logic [43:0] lengths_head;
@@ -153,6 +163,9 @@
   logic        body_req;
   logic [3:0]  body_beats;
   logic [3:0]  packet_free;
+  logic [4:0]  ahead_free;
+  logic [3:0]  ahead_beats;
+  logic        ahead_req;
 
   assign ask_block = (state == BODY) ? body_block : info_next;
   assign ask_tile = tile_q[3*ask_block +: 3];
@@ -160,7 +173,14 @@
   assign body_beats = (packet_free >= 4'd11) ? 4'd8 : packet_free - 4'd3;
   assign info_req = (state == HEADER) && !info_wait && info_next != 3'd6
                     && lengths_fill <= 5'(LENGTH_DEPTH - LENGTH_BEATS);
-  assign body_req = (state == BODY) && !body_wait && packet_free >= 4'd4 && funnel_ready;
+  // queue words left for a request sent ahead: the three that the first request keeps in hand, less its
+  // beats still to come
+  assign ahead_free = {1'b0, packet_free} - 5'd3 - {1'b0, body_left};
+  assign ahead_beats = (!ahead_free[4] && ahead_free >= 5'd8) ? 4'd8 : ahead_free[3:0];
+  assign ahead_req = (state == BODY) && body_pending == 2'd1 && body_seen && !body_dropping
+                     && !(read_rs_valid && read_rs_last) && !ahead_free[4] && ahead_free >= 5'(AHEAD_BEATS)
+                     && funnel_ready;
+  assign body_req = ((state == BODY) && body_pending == 2'd0 && packet_free >= 4'd4 && funnel_ready) || ahead_req;
   assign read_req = info_req || body_req;
   assign read_row = ask_tile >= 3'(ROW0_TILES);
 
@@ -171,7 +191,7 @@
     read_rq[29:27] = slot_q;
     read_rq[26:24] = ask_block;
     if (state == BODY) begin
-      read_rq[3:0] = body_beats;
+      read_rq[3:0] = body_pending == 2'd0 ? body_beats : ahead_beats;
     end
   end
 
@@ -218,7 +238,6 @@
       info_first <= 1'b0;
       info_next <= 3'd6;
       known <= '0;
-      body_wait <= 1'b0;
       body_block <= 3'd6;
     end else begin
       case (state)
@@ -251,16 +270,10 @@
         end
 
         BODY: begin
-          if (read_grant) begin
-            body_wait <= 1'b1;
-          end
-          if (read_rs_done) begin
-            body_wait <= 1'b0;
-            if (read_rs_last) begin
-              body_block <= body_after;
-              if (body_after == 3'd6) begin
-                state <= IDLE;
-              end
+          if (body_advance) begin
+            body_block <= body_after;
+            if (body_after == 3'd6) begin
+              state <= IDLE;
             end
           end
         end
@@ -274,6 +287,43 @@
 
   assign build_taken = (state == IDLE) && build_valid;
 
+  // body requests in flight: the block moves on once its last beat is in and no request is left
+  assign body_advance = (state == BODY) && read_rs_done && read_rs_last && (body_dropping || body_pending == 2'd1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      body_pending <= '0;
+      body_seen <= 1'b0;
+      body_dropping <= 1'b0;
+    end else if (state == BODY) begin
+      body_pending <= body_pending + 2'(read_grant) - 2'(read_rs_done);
+      if (read_rs_done || (read_grant && body_pending == 2'd0)) begin
+        body_seen <= 1'b0;
+      end else if (read_rs_valid) begin
+        body_seen <= 1'b1;
+      end
+      if (read_rs_done && read_rs_last && body_dropping) begin
+        body_dropping <= 1'b0;
+      end else if (read_rs_done && read_rs_last && body_pending == 2'd2) begin
+        body_dropping <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == BODY && read_grant) begin
+      if (body_pending == 2'd0) begin
+        body_left <= body_beats;
+      end else begin
+        body_queued <= ahead_beats;
+      end
+    end else if (state == BODY && read_rs_done) begin
+      body_left <= body_queued;
+    end else if (state == BODY && read_rs_valid) begin
+      body_left <= body_left - 4'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (build_taken) begin
       slot_q <= build_slot;
@@ -365,7 +415,7 @@
   // header bytes, then body beats
   always_comb begin
     if (state == BODY) begin
-      funnel_valid = read_rs_valid;
+      funnel_valid = read_rs_valid && !body_dropping;
       funnel_count = read_rs_data[58:56];
       funnel_data = read_rs_data[55:0];
       funnel_end = read_rs_last && body_after == 3'd6;
@@ -415,7 +465,9 @@
 
   body_never_waits: assert property (@(posedge clk) disable iff (!rst_n)
     (state == BODY && read_rs_valid) |-> funnel_ready);
-  info_one_answer: assert property (@(posedge clk) disable iff (!rst_n) read_rs_valid |-> (info_wait || body_wait));
+  info_one_answer: assert property (@(posedge clk) disable iff (!rst_n) read_rs_valid |-> (info_wait || body_pending != '0));
+  dropped_beat_empty: assert property (@(posedge clk) disable iff (!rst_n)
+    (state == BODY && read_rs_valid && body_dropping) |-> (read_rs_last && read_rs_data[58:56] == 3'd0));
   info_within_kept: assert property (@(posedge clk) disable iff (!rst_n)
     (info_beat && info_first) |-> read_rs_data[10:5] <= read_rs_data[17:12]);
   pass_length_range: assert property (@(posedge clk) disable iff (!rst_n) lengths_push |-> !length_high);
