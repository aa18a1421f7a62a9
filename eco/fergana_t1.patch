diff -ruN a/rtl/top/fergana_t1.sv b/rtl/top/fergana_t1.sv
--- a/rtl/top/fergana_t1.sv
+++ b/rtl/top/fergana_t1.sv
@@ -46,7 +46,7 @@
 );
 
   localparam int ROW0_TILES = N_TILES / 2;
-  localparam int CFG_W = N_TILES + 440;
+  localparam int CFG_W = N_TILES + 441;
   localparam logic [2:0] OP_THRESH = 3'd1;
   localparam logic [2:0] OP_FINAL = 3'd2;
 
@@ -252,6 +252,7 @@
   logic [127:0]       cfg_budget_1;
   logic [119:0]       cfg_mb_0;
   logic [119:0]       cfg_mb_1;
+  logic [1:0]         cfg_segmark;
   logic               tag_valid;
   logic               tag_set;
   logic               emitted_valid;
@@ -275,7 +276,8 @@
     .budget_0      (cfg_budget_0),
     .budget_1      (cfg_budget_1),
     .mb_0          (cfg_mb_0),
-    .mb_1          (cfg_mb_1)
+    .mb_1          (cfg_mb_1),
+    .segmark       (cfg_segmark)
   );
 
   // distributor
@@ -303,6 +305,7 @@
     .cfg_active      (cfg_active),
     .cfg_tile_enable (cfg_tile_enable),
     .cfg_weight      (cfg_weight),
+    .cfg_segmark     (cfg_segmark),
     .credit          (st_credit),
     .ld_valid        (row_ld_valid),
     .ld_desc         (row_ld_desc),
diff -ruN a/rtl/top/ft_config.sv b/rtl/top/ft_config.sv
--- a/rtl/top/ft_config.sv
+++ b/rtl/top/ft_config.sv
@@ -4,7 +4,7 @@
 // the node for a reload and keep the coefficient input closed until the first update has been taken.
 module ft_config #(
   parameter int N_TILES = 8,
-  parameter int CFG_W = N_TILES + 440
+  parameter int CFG_W = N_TILES + 441
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -31,16 +31,21 @@
   output logic [127:0]        budget_0,
   output logic [127:0]        budget_1,
   output logic [119:0]        mb_0,
-  output logic [119:0]        mb_1
+  output logic [119:0]        mb_1,
+
+  // SEGMARK of both sets, for the block descriptors
+  output logic [1:0]          segmark
 );
 
   localparam int MB_LSB = 128;
   localparam int WEIGHT_LSB = 248;
   localparam int ENABLE_LSB = 440;
+  localparam int STYLE_BIT = ENABLE_LSB + N_TILES;
   localparam int MAX_PRECINCTS = 8;
 
   // register reset values, in update bus order
   localparam logic [CFG_W-1:0] CFG_RESET = {
+    1'b0,
     {N_TILES{1'b1}},
     {8{24'h101010}},
     {8{15'h2D6B}},
@@ -107,6 +112,7 @@
   assign budget_1 = set_q[1][0 +: 128];
   assign mb_0 = set_q[0][MB_LSB +: 120];
   assign mb_1 = set_q[1][MB_LSB +: 120];
+  assign segmark = {set_q[1][STYLE_BIT], set_q[0][STYLE_BIT]};
 
   for (genvar s = 0; s < 2; s++) begin : g_count_check
     count_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
diff -ruN a/rtl/top/ft_distributor.sv b/rtl/top/ft_distributor.sv
--- a/rtl/top/ft_distributor.sv
+++ b/rtl/top/ft_distributor.sv
@@ -24,6 +24,9 @@
   input  logic [N_TILES-1:0]  cfg_tile_enable,
   input  logic [191:0]        cfg_weight,
 
+  // SEGMARK of both sets
+  input  logic [1:0]          cfg_segmark,
+
   // credit pulses, one per tile
   input  logic [N_TILES-1:0]  credit,
 
@@ -402,7 +405,9 @@
     end
   end
 
-  // block descriptor beats of the current slot
+  // Block descriptor beats of the current slot. SEGMARK is taken from the precinct's own set rather than the
+  // set in effect, because an update can switch sets before the last slot's descriptors leave. The tagged set
+  // is not rewritten while the precinct is in flight.
   logic [63:0] block_desc [2];
 
   always_comb begin
@@ -419,6 +424,7 @@
       block_desc[h][24:17] = slot_weight;
       block_desc[h][27:25] = left_block + 3'(h);
       block_desc[h][30:28] = this_slot_q;
+      block_desc[h][31] = cfg_segmark[set_q];
     end
   end
 
diff -ruN a/rtl/top/ft_ring_node.sv b/rtl/top/ft_ring_node.sv
--- a/rtl/top/ft_ring_node.sv
+++ b/rtl/top/ft_ring_node.sv
@@ -6,7 +6,7 @@
 module ft_ring_node #(
   parameter int         N_TILES = 8,
   parameter logic [5:0] NODE_ID = 6'd1,
-  parameter int         CFG_W = N_TILES + 440
+  parameter int         CFG_W = N_TILES + 441
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -37,7 +37,7 @@
   output logic [1:0]          error_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4654_3101;
+  localparam logic [31:0] ID_VALUE = 32'h4654_3102;
   localparam logic [1:0]  TYPE_WRITE = 2'd0;
   localparam logic [1:0]  TYPE_READ = 2'd1;
   localparam logic [1:0]  TYPE_RESPONSE = 2'd2;
@@ -151,6 +151,7 @@
   logic [N_TILES-1:0] enable_q;
   logic [2:0]         error_q;
   logic [7:0]         epoch_q;
+  logic               style_q;
   logic [15:0]        budget_q [8];
   logic [14:0]        mb_q     [8];
   logic [23:0]        weight_q [8];
@@ -168,6 +169,7 @@
   logic        budget_write;
   logic        mb_write;
   logic        weight_write;
+  logic        style_write;
   logic        error_write;
   logic        config_write;
   logic [3:0]  enable_count;
@@ -194,6 +196,7 @@
   assign budget_write = head_write && head_addr[7:3] == 5'h01;
   assign mb_write = head_write && head_addr[7:3] == 5'h02;
   assign weight_write = head_write && head_addr[7:3] == 5'h03;
+  assign style_write = head_write && head_addr == 8'h04;
   assign error_write = head_write && head_addr == 8'h02;
   assign config_write = (enable_write && !enable_refused) || budget_write || mb_write || weight_write;
 
@@ -217,6 +220,7 @@
           3'd1: read_value = 32'((enable_write && !enable_refused) ? head_value[N_TILES-1:0] : enable_q);
           3'd2: read_value = 32'(error_next);
           3'd3: read_value = 32'(epoch_q);
+          3'd4: read_value = 32'(style_write ? head_value[0] : style_q);
           default: read_value = '0;
         endcase
       end
@@ -281,6 +285,7 @@
     if (!rst_n) begin
       enable_q <= '1;
       error_q <= '0;
+      style_q <= 1'b0;
       // follow the request through reset, so an event already counted is not flagged again afterwards
       error_ack_q <= error_seen;
       for (int l = 0; l < 8; l++) begin
@@ -303,6 +308,9 @@
       if (weight_write) begin
         weight_q[head_index] <= head_value[23:0];
       end
+      if (style_write) begin
+        style_q <= head_value[0];
+      end
     end
   end
 
@@ -327,7 +335,9 @@
         update_req_q <= 1'b0;
         epoch_q <= epoch_q + 8'd1;
       end
-      if (config_write) begin
+      // A STYLE write starts its update through dirty_q, a ring cycle later, so that start keeps its
+      // release 1.3 terms and the snapshot registers keep their logic.
+      if (config_write || style_write) begin
         dirty_q <= !start;
       end else if (start) begin
         dirty_q <= 1'b0;
@@ -339,6 +349,7 @@
   always_ff @(posedge clk) begin
     if (start) begin
       update_data[440 +: N_TILES] <= (enable_write && !enable_refused) ? head_value[N_TILES-1:0] : enable_q;
+      update_data[440 + N_TILES] <= style_write ? head_value[0] : style_q;
       for (int l = 0; l < 8; l++) begin
         update_data[16*l +: 16] <= (budget_write && head_index == 3'(l)) ? head_value[15:0] : budget_q[l];
         update_data[128 + 15*l +: 15] <= (mb_write && head_index == 3'(l)) ? head_value[14:0] : mb_q[l];
