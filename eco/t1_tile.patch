diff -ruN a/rtl/tile/t1_block_table.sv b/rtl/tile/t1_block_table.sv
--- a/rtl/tile/t1_block_table.sv
+++ b/rtl/tile/t1_block_table.sv
@@ -11,7 +11,7 @@
   // load unit
   input  logic        desc_valid,
   // verilator lint_off UNUSEDSIGNAL
-  input  logic [30:0] desc_data,
+  input  logic [31:0] desc_data,
   // verilator lint_on UNUSEDSIGNAL
   input  logic        desc_bank,
   input  logic        loaded_valid,
@@ -24,6 +24,7 @@
   output logic [1:0]  start_band,
   output logic [4:0]  start_planes,
   output logic        start_parity,
+  output logic        start_segmark,
   output logic        code_bank,
   output logic        coding,
   input  logic        done,
@@ -92,6 +93,7 @@
   logic [1:0]  band [6];
   logic [7:0]  weight [6];
   logic [5:0]  records [6];
+  logic        segmark [6];
 
   // queue pointers
   logic [2:0]  alloc_ptr;
@@ -265,6 +267,7 @@
         weight[e] <= desc_data[24:17];
         entry_number[e] <= desc_data[27:25];
         entry_slot[e] <= desc_data[30:28];
+        segmark[e] <= desc_data[31];
         entry_parity[e] <= desc_bank;
         entry_point[e] <= '0;
         entry_ring_count[e] <= '0;
@@ -364,6 +367,7 @@
       start_band <= code_view.band;
       start_planes <= code_view.planes;
       start_parity <= code_view.parity;
+      start_segmark <= code_ptr[2] ? segmark[{2'b10, code_ptr[0]}] : segmark[{1'b0, code_ptr[1:0]}];
       code_bank <= code_view.parity;
       code_base <= records_next;
       code_weight <= code_view.weight;
diff -ruN a/rtl/tile/t1_coder.sv b/rtl/tile/t1_coder.sv
--- a/rtl/tile/t1_coder.sv
+++ b/rtl/tile/t1_coder.sv
@@ -11,6 +11,7 @@
   input  logic [1:0]  start_band,
   input  logic [4:0]  start_planes,
   input  logic        start_parity,
+  input  logic        segmark,
   output logic        busy,
 
   output logic        rd_en,
@@ -102,7 +103,9 @@
   logic [8:0] second_entry;
   logic       room;
   logic       head_valid;
+  logic [8:0] fifo_head;
   logic [8:0] head;
+  logic       fifo_pop;
   logic       pop;
   logic       stall;
 
@@ -132,11 +135,35 @@
     .first_entry  (first_entry),
     .second_entry (second_entry),
     .room         (room),
-    .pop          (pop),
+    .pop          (fifo_pop),
     .head_valid   (head_valid),
-    .head         (head)
+    .head         (fifo_head)
   );
 
+  // Segmentation symbols. In a marked block the END_CUP entry waits at the head while the MQ coder
+  // takes 1, 0, 1, 0 in the UNIFORM context, and the modeler stops on the FIFO's room meanwhile.
+  // The symbols go in here because the modeler's room admits both entries of a cycle or neither.
+  // The flag is the block table's for the block being coded, which holds until the block is done.
+  localparam logic [8:0] END_CUP = {1'b1, 2'd2, 6'd0};
+  localparam logic [7:0] UNIFORM_CUP = {1'b0, 2'd2, 5'd18};
+
+  logic [2:0] symbols;
+  logic       symbol_turn;
+
+  assign symbol_turn = segmark && fifo_head == END_CUP && symbols != 3'd4;
+  assign head = symbol_turn ? {UNIFORM_CUP, !symbols[0]} : fifo_head;
+  assign fifo_pop = pop && !symbol_turn;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || clear) begin
+      symbols <= '0;
+    end else if (pop && symbol_turn) begin
+      symbols <= symbols + 3'd1;
+    end else if (fifo_pop) begin
+      symbols <= '0;
+    end
+  end
+
   // MQ coder and packer
   logic        out_valid;
   logic        out_end;
diff -ruN a/rtl/tile/t1_load.sv b/rtl/tile/t1_load.sv
--- a/rtl/tile/t1_load.sv
+++ b/rtl/tile/t1_load.sv
@@ -19,7 +19,7 @@
 
   // block table
   output logic        desc_valid,
-  output logic [30:0] desc_data,
+  output logic [31:0] desc_data,
   output logic        desc_bank,
   output logic        loaded_valid,
   output logic [4:0]  loaded_planes,
@@ -66,7 +66,7 @@
 
   assign mine = ld_out_valid && ld_out_tile == tile_id;
   assign desc_valid = mine && ld_out_desc;
-  assign desc_data = ld_out_data[30:0];
+  assign desc_data = ld_out_data[31:0];
   assign desc_bank = next_bank;
   assign beat = mine && !ld_out_desc && filling;
   assign beat_magnitude = ld_out_data[14:0] | ld_out_data[30:16] | ld_out_data[46:32] | ld_out_data[62:48];
diff -ruN a/rtl/tile/t1_tile.sv b/rtl/tile/t1_tile.sv
--- a/rtl/tile/t1_tile.sv
+++ b/rtl/tile/t1_tile.sv
@@ -109,7 +109,7 @@
 
   // load
   logic        desc_valid;
-  logic [30:0] desc_data;
+  logic [31:0] desc_data;
   logic        desc_bank;
   logic        loaded_valid;
   logic [4:0]  loaded_planes;
@@ -169,6 +169,7 @@
   logic [1:0]  start_band;
   logic [4:0]  start_planes;
   logic        start_parity;
+  logic        start_segmark;
   logic        word_valid;
   logic [63:0] word_data;
   logic        word_ready;
@@ -197,6 +198,7 @@
     .start_band   (start_band),
     .start_planes (start_planes),
     .start_parity (start_parity),
+    .segmark      (start_segmark),
     .busy         (coder_busy),
     .rd_en        (rd_en),
     .rd_addr      (rd_addr),
@@ -297,6 +299,7 @@
     .start_band       (start_band),
     .start_planes     (start_planes),
     .start_parity     (start_parity),
+    .start_segmark    (start_segmark),
     .code_bank        (code_bank),
     .coding           (coding),
     .done             (coder_done),
