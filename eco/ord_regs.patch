--- a/rtl/ord_regs.sv
+++ b/rtl/ord_regs.sv
@@ -59,6 +59,7 @@
   localparam logic [9:0] ADDR_STATUS      = 10'h003;
   localparam logic [9:0] ADDR_ERR_STATUS  = 10'h004;
   localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
+  localparam logic [9:0] ADDR_ERR_FIRST   = 10'h006;
   localparam logic [9:0] ADDR_CNT_FIRST   = 10'h008;
   localparam logic [9:0] ADDR_CNT_LAST    = 10'h00E;
 
@@ -111,6 +112,22 @@
   end
 
   // ---------------------------------------------------------------------------
+  // fclk error bits
+  // ---------------------------------------------------------------------------
+  // The handshake's word is taken into one cclk flop a bit, and only these
+  // flops are read. A datapath reset can clear the word while cclk reads it,
+  // so no logic that combines several of its bits may read it directly.
+  logic [6:0] fclk_taken;
+
+  always_ff @(posedge cclk) begin
+    if (cclk_reset) begin
+      fclk_taken <= '0;
+    end else begin
+      fclk_taken <= fclk_errors;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Write channel
   // ---------------------------------------------------------------------------
   // Handshake flops and readies are cleared from cclk_hold, the lclk flop
@@ -140,7 +157,7 @@
   end
 
   always_comb begin
-    write_mapped = (write_word <= ADDR_IRQ_ENABLE)
+    write_mapped = (write_word <= ADDR_ERR_FIRST)
                  | ((write_word >= ADDR_CNT_FIRST) & (write_word <= ADDR_CNT_LAST));
   end
 
@@ -250,7 +267,7 @@
     if (cclk_reset) begin
       err_status <= '0;
     end else begin
-      err_status <= (err_status & ~err_clear) | {lclk_sticky, fclk_errors};
+      err_status <= (err_status & ~err_clear) | {lclk_sticky, fclk_taken};
     end
   end
 
@@ -263,6 +280,58 @@
   end
 
   // ---------------------------------------------------------------------------
+  // First error pointer
+  // ---------------------------------------------------------------------------
+  // A bit set again in the cycle of its clearing write counts as newly set,
+  // because the set-wins rule keeps it at 1.
+  logic [11:0] err_set;
+  logic [11:0] err_new;
+  logic [3:0]  new_index;
+  logic        first_held;
+  logic [3:0]  first_index;
+  logic        first_named_clear;
+  logic        first_named_set;
+  logic        first_drop;
+
+  assign err_set = {lclk_sticky, fclk_taken};
+  assign err_new = err_set & (~err_status | err_clear);
+
+  always_comb begin
+    new_index = '0;
+    for (int i = 11; i >= 0; i--) begin
+      if (err_new[i]) begin
+        new_index = 4'(i);
+      end
+    end
+  end
+
+  always_comb begin
+    first_named_clear = 1'b0;
+    first_named_set   = 1'b0;
+    for (int i = 0; i < 12; i++) begin
+      if (first_index == 4'(i)) begin
+        first_named_clear = err_clear[i];
+        first_named_set   = err_set[i];
+      end
+    end
+  end
+
+  assign first_drop = first_held & first_named_clear & ~first_named_set;
+
+  always_ff @(posedge cclk) begin
+    if (cclk_reset) begin
+      first_held  <= 1'b0;
+      first_index <= '0;
+    end else if ((!first_held || first_drop) && (err_new != 12'd0)) begin
+      first_held  <= 1'b1;
+      first_index <= new_index;
+    end else if (first_drop) begin
+      first_held  <= 1'b0;
+      first_index <= '0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read channel
   // ---------------------------------------------------------------------------
   logic [9:0]  read_word;
@@ -284,6 +353,7 @@
       ADDR_STATUS:      read_value = {16'd0, slots_busy, 7'd0, datapath_up};
       ADDR_ERR_STATUS:  read_value = {20'd0, err_status};
       ADDR_IRQ_ENABLE:  read_value = {20'd0, irq_enable};
+      ADDR_ERR_FIRST:   read_value = {27'd0, first_held, first_index};
       10'h008:          read_value = counter[0];
       10'h009:          read_value = counter[1];
       10'h00A:          read_value = counter[2];
