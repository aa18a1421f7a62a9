diff -ruN a/rtl/tile/t1_block_table.sv b/rtl/tile/t1_block_table.sv
--- a/rtl/tile/t1_block_table.sv
+++ b/rtl/tile/t1_block_table.sv
@@ -2,8 +2,8 @@
 // loaded, the coder takes it once its records fit in the pool, the estimator closes and finishes it, and the
 // readback fixes its truncation point, reads its lengths and then its body, which releases the entry and frees its
 // records, since the body read still needs the pass lengths. Entries leave in order, and each leaving entry frees
-// its ring words. A credit goes back to the distributor
-// whenever a bank and an entry are both free beyond the credits already given.
+// its ring words. A credit goes back to the distributor whenever a bank and an entry are both free beyond the
+// credits already given, and a bank is free only once its block has reported done.
 module t1_block_table (
   input  logic        clk,
   input  logic        rst_n,
@@ -346,7 +346,9 @@
       records_given <= free_records ? free_view.records : 6'd0;
       records_used <= records_used + {2'b0, records_taken} - {2'b0, records_given};
       credits_out <= credits_out + {1'b0, credit} - {1'b0, desc_valid};
-      banks_busy <= banks_busy + {1'b0, desc_valid} - {1'b0, done} - {1'b0, start_empty};
+      // The coder has finished with a bank at done, but the allocator holds the block until estimate_done, which
+      // the hull engine can delay by hundreds of cycles, so the bank stays busy until then.
+      banks_busy <= banks_busy + {1'b0, desc_valid} - {1'b0, estimate_done};
       entries_used <= entries_used + {2'b0, desc_valid} - {2'b0, retire};
       // the next block may start in the cycle after done, when the coder's busy has fallen
       start <= start_now;
@@ -416,6 +418,7 @@
   ready_after_closed: assert property (@(posedge clk) disable iff (!rst_n)
     estimate_done |-> closed[est_ptr] && !entry_ready[est_ptr]);
   pool_bound: assert property (@(posedge clk) disable iff (!rst_n) records_used <= 8'd128);
+  done_frees_bank: assert property (@(posedge clk) disable iff (!rst_n) estimate_done |-> banks_busy != '0);
   bank_credits: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, credits_out} + {1'b0, banks_busy} <= 3'd2);
   entry_credits: assert property (@(posedge clk) disable iff (!rst_n)
     {2'b0, credits_out} + {1'b0, entries_used} <= 4'd6);
