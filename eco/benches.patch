diff -ruN a/tb/fergana_t1_tb.sv b/tb/fergana_t1_tb.sv
--- a/tb/fergana_t1_tb.sv
+++ b/tb/fergana_t1_tb.sv
@@ -359,6 +359,7 @@
 
   logic [31:0] reg_tile_enable;
   logic [31:0] reg_error;
+  logic [31:0] reg_style;
   logic [31:0] reg_budget [8];
   logic [31:0] reg_mb [8];
   logic [31:0] reg_weight [8];
@@ -367,6 +368,7 @@
   function automatic void registers_reset();
     reg_tile_enable = (32'd1 << TILES) - 1;
     reg_error = '0;
+    reg_style = '0;
     for (int l = 0; l < 8; l++) begin
       reg_budget[l] = BUDGET_RESET;
       reg_mb[l] = MB_RESET;
@@ -398,6 +400,10 @@
         mask = 32'hFFFF_FFF9;
     end else if (address == REG_EPOCH) begin
       mask = '0;
+    end else if (address == REG_STYLE) begin
+      if (write)
+        reg_style = {31'd0, data[0]};
+      value = reg_style;
     end else if (address >= REG_BUDGET && address < REG_BUDGET + 8) begin
       if (write)
         reg_budget[address - REG_BUDGET] = data;
diff -ruN a/tb/fergana_tb_pkg.sv b/tb/fergana_tb_pkg.sv
--- a/tb/fergana_tb_pkg.sv
+++ b/tb/fergana_tb_pkg.sv
@@ -15,6 +15,7 @@
   localparam logic [7:0] REG_TILE_ENABLE = 8'h01;
   localparam logic [7:0] REG_ERROR = 8'h02;
   localparam logic [7:0] REG_EPOCH = 8'h03;
+  localparam logic [7:0] REG_STYLE = 8'h04;
   localparam logic [7:0] REG_BUDGET = 8'h08;
   localparam logic [7:0] REG_MB = 8'h10;
   localparam logic [7:0] REG_WEIGHT = 8'h18;
@@ -25,7 +26,7 @@
   localparam logic [7:0] REG_DROPPED = 8'h32;
   localparam logic [7:0] REG_PRECINCTS = 8'h33;
 
-  localparam logic [31:0] ID_VALUE = 32'h4654_3101;
+  localparam logic [31:0] ID_VALUE = 32'h4654_3102;
   localparam logic [31:0] BUDGET_RESET = 32'h0000_0800;
   localparam logic [31:0] MB_RESET = 32'h0000_2D6B;
   localparam logic [31:0] WEIGHT_RESET = 32'h0010_1010;
diff -ruN a/tb/t1_tile_tb.sv b/tb/t1_tile_tb.sv
--- a/tb/t1_tile_tb.sv
+++ b/tb/t1_tile_tb.sv
@@ -133,6 +133,9 @@
   int block_bytes [MAX_BLOCKS];
   longint block_decisions [MAX_BLOCKS];
   longint block_entries [MAX_BLOCKS];
+  bit block_segmark [MAX_BLOCKS];
+  longint block_symbols [MAX_BLOCKS];
+  longint case_symbols = 0;
   int block_slot [MAX_BLOCKS];
   int block_number [MAX_BLOCKS];
   int block_width [MAX_BLOCKS];
@@ -150,6 +153,7 @@
     int byte_index;
     int entry;
     int ends;
+    int first_entry;
     logic [63:0] descriptor;
     summary = new();
     case_dir = {"tests/cases/", case_name};
@@ -190,6 +194,7 @@
     record = 0;
     byte_index = 0;
     entry = 0;
+    case_symbols = 0;
     for (int b = 0; b < block_count; b++) begin
       while (beat < beats && !(load_beats[beat][67] && load_beats[beat][66:64] == 0))
         beat++;
@@ -204,6 +209,7 @@
       block_height[b] = descriptor[11:6];
       block_number[b] = descriptor[27:25];
       block_slot[b] = descriptor[30:28];
+      block_segmark[b] = descriptor[31];
       block_beats[b] = 1 + block_width[b] * ((block_height[b] + 3) / 4);
       beat += block_beats[b];
       block_planes[b] = block_lines[b][31:24];
@@ -225,23 +231,48 @@
       // modeler entries of the block end with its last end-of-pass entry
       block_decisions[b] = 0;
       block_entries[b] = 0;
+      block_symbols[b] = 0;
       ends = 0;
+      first_entry = entry;
       while (ends < block_passes[b] && entry < entry_count) begin
         if (entries[entry][15])
           ends++;
         else
           block_decisions[b]++;
+
+        // a marked block has the symbol before every end of cleanup, an unmarked one never
+        if (entries[entry][15] && entries[entry][13:12] == 2'd2) begin
+          if (symbols_before(entry, first_entry) != block_segmark[b])
+            fail($sformatf("case block %0d: descriptor bit 31 is %0b, but pass %0d %s the segmentation symbol", b,
+                           block_segmark[b], entries[entry][11:6],
+                           block_segmark[b] ? string'("lacks") : string'("ends in")));
+          if (block_segmark[b])
+            block_symbols[b] += 4;
+        end
         block_entries[b]++;
         entry++;
       end
+      case_symbols += block_symbols[b];
     end
     if (pass != passes || record != record_count || byte_index != bytes || entry != entry_count)
       fail($sformatf("case files disagree: passes %0d/%0d records %0d/%0d bytes %0d/%0d entries %0d/%0d", pass, passes,
                      record, record_count, byte_index, bytes, entry, entry_count));
-    note($sformatf("case %s: %0d blocks, %0d queries (%s)", case_name, block_count, query_count,
-                   summary.text("description")));
+    note($sformatf("case %s: %0d blocks, %0d queries, %0d segmentation symbols (%s)", case_name, block_count,
+                   query_count, case_symbols, summary.text("description")));
   endtask
 
+  // The segmentation symbol (1, 0, 1, 0 in the UNIFORM context) right before an end-of-cleanup entry
+  function automatic bit symbols_before(int e, int first);
+    logic [3:0] pattern = 4'b1010;
+    if (e - 4 < first)
+      return 0;
+    for (int i = 0; i < 4; i++)
+      if (entries[e - 4 + i][15] || entries[e - 4 + i][13:12] != 2'd2 || entries[e - 4 + i][5:1] != 5'd18 ||
+          entries[e - 4 + i][0] != pattern[3 - i])
+        return 0;
+    return 1;
+  endfunction
+
   // Truncation point of a case block at a threshold, from its records
   function automatic int truncation(int b, logic [15:0] threshold);
     int point = 0;
@@ -500,6 +531,7 @@
   // Load driver: a block goes out only against a credit; beats of other tiles fill some gaps
 
   bit load_foreign = 1;
+  bit idle_loads = 0;
   bit slot_free [8];
   bit abort_jobs = 0;
 
@@ -536,8 +568,23 @@
     int b;
     logic [63:0] descriptor;
     logic [67:0] beat;
+    longint entries_before;
     for (int j = 0; j < job_count; j++) begin
       b = job_block[j];
+
+      // With idle_loads each descriptor waits until the coder has stopped and its clock gate has closed
+      if (idle_loads) begin
+        while (jobs_done < jobs_loaded) begin
+          if (abort_jobs)
+            return;
+          idle_or_foreign();
+        end
+        entries_before = entries_seen;
+        repeat ($urandom_range(40, 8))
+          idle_or_foreign();
+        if (entries_seen != entries_before)
+          fail($sformatf("coder took %0d entries with every loaded block done", entries_seen - entries_before));
+      end
       while (credits == 0 || !slot_free[job_slot[j]] && (j == 0 || job_group[j - 1] != job_group[j])) begin
         if (abort_jobs)
           return;
@@ -979,6 +1026,15 @@
     run_jobs();
   endtask
 
+  // The whole case, each descriptor reaching an idle tile
+  task automatic test_idle();
+    load_case();
+    jobs_from_case();
+    idle_loads = 1;
+    reset_tile(6);
+    run_jobs();
+  endtask
+
   // A reset while blocks are coded and read back, then the whole case again
   task automatic test_reset();
     load_case();
@@ -1171,6 +1227,7 @@
 
     case (test_name)
       "sequence": test_sequence();
+      "idle": test_idle();
       "reset": test_reset();
       "records": test_records();
       "wait": test_wait();
diff -ruN a/tb/unit/top/ft_distributor_tb.sv b/tb/unit/top/ft_distributor_tb.sv
--- a/tb/unit/top/ft_distributor_tb.sv
+++ b/tb/unit/top/ft_distributor_tb.sv
@@ -60,6 +60,7 @@
   logic                cfg_active;
   logic [N_TILES-1:0]  cfg_tile_enable;
   logic [191:0]        cfg_weight;
+  logic [1:0]          cfg_segmark;
   logic [N_TILES-1:0]  credit;
   logic [1:0]          ld_valid;
   logic [1:0]          ld_desc;
@@ -92,6 +93,7 @@
     .cfg_active      (cfg_active),
     .cfg_tile_enable (cfg_tile_enable),
     .cfg_weight      (cfg_weight),
+    .cfg_segmark     (cfg_segmark),
     .credit          (credit),
     .ld_valid        (ld_valid),
     .ld_desc         (ld_desc),
@@ -129,6 +131,7 @@
     int          slot;
     logic [2:0]  tile [6];
     logic [23:0] weights;
+    logic        segmark;
     int          blocks_done;
     int          emit_at;
 
@@ -218,6 +221,7 @@
       d[24:17] = owner.weights[8 * (k / 2) +: 8];
       d[27:25] = 3'(k);
       d[30:28] = 3'(owner.slot);
+      d[31] = owner.segmark;
       return d;
     endfunction
 
@@ -334,6 +338,7 @@
   // configuration sets
   logic [N_TILES-1:0] set_enable [2];
   logic [191:0]       set_weight [2];
+  logic [1:0]         set_segmark;
   int                 set_count [2];
 
   function automatic logic [N_TILES-1:0] random_enable();
@@ -354,10 +359,13 @@
     for (int l = 0; l < 8; l++) begin
       set_weight[s][24*l +: 24] = 24'(random_word());
     end
+    // parity of the weights, which leaves the random stream of earlier runs unchanged
+    set_segmark[s] = ^set_weight[s];
   endfunction
 
   assign cfg_tile_enable = set_enable[cfg_active];
   assign cfg_weight = set_weight[cfg_active];
+  assign cfg_segmark = set_segmark;
 
   // tile models: load chains, credit return after a coding delay (arrays sized for the largest cluster)
   int  outstanding [8];
@@ -503,6 +511,9 @@
   end
 
   // content check of what each tile received
+  int marked_descriptors = 0;
+  int descriptors_after_switch = 0;
+
   always @(posedge clk) begin
     if (rst_n) begin
       for (int t = 0; t < N_TILES; t++) begin
@@ -517,6 +528,10 @@
             if (!l.desc || l.data !== current[t].descriptor()) begin
               fail($sformatf("tile %0d: descriptor %h, expected %h", t, l.data, current[t].descriptor()));
             end
+            marked_descriptors += current[t].owner.segmark;
+            if (set_segmark[0] != set_segmark[1] && current[t].owner.set != int'(cfg_active)) begin
+              descriptors_after_switch++;
+            end
             current[t].received = 0;
           end else begin
             l = arrived[t].pop_front();
@@ -540,6 +555,7 @@
     int                 set;
     logic [N_TILES-1:0] enable;
     logic [191:0]       weight;
+    logic               segmark;
   } tag_t;
 
   tag_t    tags [$];
@@ -587,6 +603,7 @@
         tg.set = tag_set;
         tg.enable = set_enable[tag_set];
         tg.weight = set_weight[tag_set];
+        tg.segmark = set_segmark[tag_set];
         tags.push_back(tg);
         set_count[tag_set]++;
       end
@@ -639,6 +656,7 @@
     p.set = tg.set;
     p.slot = slot_counter;
     p.weights = tg.weight[24 * p.level +: 24];
+    p.segmark = tg.segmark;
     p.blocks_done = 0;
     p.emit_at = -1;
 
@@ -1087,6 +1105,8 @@
     $display("FIGURE distributor_most_in_flight %0d", most_in_flight);
     if (test_name == "backlog" && most_in_flight != 8) fail("backlog run never reached eight precincts in flight");
     $display("FIGURE distributor_set_switches %0d", switches);
+    $display("FIGURE distributor_marked_descriptors %0d", marked_descriptors);
+    $display("FIGURE distributor_descriptors_after_switch %0d", descriptors_after_switch);
     $display("FIGURE distributor_choices_checked %0d", choices_checked);
     $display("FIGURE distributor_load_checks %0d", loads_checked);
     $display("FIGURE distributor_tie_checks %0d", ties_checked);
diff -ruN a/tb/unit/top/ft_ring_node_tb.sv b/tb/unit/top/ft_ring_node_tb.sv
--- a/tb/unit/top/ft_ring_node_tb.sv
+++ b/tb/unit/top/ft_ring_node_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int         N_TILES = 8;
   localparam logic [5:0] NODE_ID = 6'd1;
-  localparam int         CFG_W = N_TILES + 440;
+  localparam int         CFG_W = N_TILES + 441;
 
   int seed;
 
@@ -73,6 +73,7 @@
   logic [127:0]       budget_1;
   logic [119:0]       mb_0;
   logic [119:0]       mb_1;
+  logic [1:0]         segmark;
   logic [N_TILES-1:0] st_done;
   logic [N_TILES-1:0] st_cut;
   logic [N_TILES-1:0] st_decision;
@@ -122,7 +123,8 @@
     .budget_0      (budget_0),
     .budget_1      (budget_1),
     .mb_0          (mb_0),
-    .mb_1          (mb_1)
+    .mb_1          (mb_1),
+    .segmark       (segmark)
   );
 
   ft_status #(.N_TILES(N_TILES)) u_status (
@@ -158,11 +160,17 @@
   logic [15:0]        m_budget [8];
   logic [14:0]        m_mb [8];
   logic [23:0]        m_weight [8];
+  logic               m_style;
   int                 takes;
+  bit                 update_due;
+  int                 takes_settled;
+  int                 style_writes = 0;
 
   function automatic void model_reset();
     m_enable = '1;
     m_error = '0;
+    m_style = 1'b0;
+    update_due = 1'b0;
     for (int l = 0; l < 8; l++) begin
       m_budget[l] = 16'h0800;
       m_mb[l] = 15'h2D6B;
@@ -216,11 +224,12 @@
     if (addr >= 8'h20 && addr <= 8'h33) begin
       result = status_value(addr);
     end else if (addr == 8'h00) begin
-      result = 32'h4654_3101;
+      result = 32'h4654_3102;
     end else if (addr == 8'h01) begin
       if (write) begin
         if ($countones(value[N_TILES-1:0]) >= 3) begin
           m_enable = value[N_TILES-1:0];
+          update_due = 1'b1;
         end else begin
           m_error[0] = 1'b1;
         end
@@ -233,6 +242,12 @@
       result = 32'(m_error);
     end else if (addr == 8'h03) begin
       result = 32'(takes % 256);
+    end else if (addr == 8'h04) begin
+      if (write) begin
+        m_style = value[0];
+        style_writes++;
+      end
+      result = 32'(m_style);
     end else if (addr[7:3] == 5'h01) begin
       if (write) m_budget[addr[2:0]] = value[15:0];
       result = 32'(m_budget[addr[2:0]]);
@@ -243,6 +258,7 @@
       if (write) m_weight[addr[2:0]] = value[23:0];
       result = 32'(m_weight[addr[2:0]]);
     end
+    if (write && (addr == 8'h04 || (addr >= 8'h08 && addr <= 8'h1F))) update_due = 1'b1;
     return {2'd2, message[45:32], result};
   endfunction
 
@@ -268,6 +284,7 @@
       status_open = 0;
       model_reset();
       takes = 0;
+      takes_settled = 0;
     end
 
     if (ring_in_ready && !ring_rst_n) fail("ring_in_ready high with the logic in reset");
@@ -386,6 +403,9 @@
       guard++;
     end while ((update_req || update_ack || reload_req || dut.dirty_q) && guard < 2000);
     if (guard >= 2000) fail("configuration update never completed");
+    if (update_due && takes == takes_settled) fail("configuration write started no update");
+    update_due = 1'b0;
+    takes_settled = takes;
   endtask
 
   task automatic access(input int kind, input logic [7:0] addr, input logic [31:0] value);
@@ -399,6 +419,7 @@
     mb = active ? mb_1 : mb_0;
     if (!loaded) fail("core configuration not loaded");
     if (tile_enable !== m_enable) fail($sformatf("core tile enable %h, ring %h", tile_enable, m_enable));
+    if (segmark[active] !== m_style) fail($sformatf("core SEGMARK %b, ring %b", segmark[active], m_style));
     for (int l = 0; l < 8; l++) begin
       if (budget[16*l +: 16] !== m_budget[l]) fail($sformatf("core budget[%0d] %h, ring %h", l, budget[16*l +: 16], m_budget[l]));
       if (mb[15*l +: 15] !== m_mb[l]) fail($sformatf("core mb[%0d] %h, ring %h", l, mb[15*l +: 15], m_mb[l]));
@@ -418,7 +439,7 @@
       int roll = random_range(0, 9);
       logic [7:0] addr = 8'(random_range(0, 31));
       // EPOCH moves with updates in flight, so it is read only when the ring is quiet
-      if (addr == 8'h03) addr = 8'h04;
+      if (addr == 8'h03) addr = 8'h05;
       if (roll < 3) begin
         send_queue.push_back(message(random_range(0, 3), 6'(random_range(2, 63)), 8'(random_word()), random_word()));
       end else if (roll < 4) begin
@@ -494,6 +515,29 @@
     access(1, 8'h03, 0);
     drain();
 
+    // STYLE alone starts one update, and the set it leaves keeps the old SEGMARK
+    begin
+      int          takes_before;
+      bit          old_style;
+      logic [31:0] value;
+      takes_before = takes;
+      old_style = m_style;
+      value = random_word();
+      value[0] = !old_style;
+      access(0, 8'h04, value);
+      drain();
+      settle();
+      if (takes != takes_before + 1) fail($sformatf("STYLE write gave %0d updates, expected 1", takes - takes_before));
+      check_core_set();
+      if (segmark[!active] !== old_style) fail("SEGMARK of the previous set changed");
+      takes_before = takes;
+      for (int a = 5; a < 8; a++) access(0, 8'(a), random_word());
+      drain();
+      settle();
+      if (takes != takes_before) fail("write to an unmapped address started an update");
+      read_everything();
+    end
+
     // full rate: one message a cycle
     valid_pct = 100;
     ready_pct = 100;
@@ -616,6 +660,7 @@
     $display("FIGURE ring_messages_checked %0d", delivered);
     $display("FIGURE ring_status_reads %0d", status_reads);
     $display("FIGURE ring_updates_taken %0d", all_takes);
+    $display("FIGURE ring_style_writes %0d", style_writes);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/unit/top/run.sh b/tb/unit/top/run.sh
--- a/tb/unit/top/run.sh
+++ b/tb/unit/top/run.sh
@@ -17,7 +17,7 @@
     > "$out/lint_$unit.log" 2>&1 || { echo "LINT FAIL $unit"; tail -5 "$out/lint_$unit.log"; status=1; }
 done
 for tiles in 6 7 8; do
-  verilator --lint-only -Wall -GN_TILES=$tiles --top-module fergana_t1 \
+  verilator --lint-only -Wall -GN_TILES=$tiles -I"$root"/rtl/top --top-module fergana_t1 \
     "$root"/rtl/common/*.sv "$root"/rtl/tile/*.sv "$root"/rtl/top/*.sv "$root"/tb/models/*.sv \
     > "$out/lint_top_$tiles.log" 2>&1 \
     || { echo "LINT FAIL fergana_t1 N_TILES=$tiles"; tail -5 "$out/lint_top_$tiles.log"; status=1; }
