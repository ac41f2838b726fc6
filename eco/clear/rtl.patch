Counter clear of release 1.1 in every ring node, by a ring write to a counter register.
diff --git a/rtl/hsr_ring_node.sv b/rtl/hsr_ring_node.sv
--- a/rtl/hsr_ring_node.sv
+++ b/rtl/hsr_ring_node.sv
@@ -24,10 +24,11 @@ module hsr_ring_node #(
   logic [COUNTERS-1:0][15:0] count_high;
   logic [COUNTERS-1:0]       carry_pending;
   logic                      carry_idle;
+  logic [COUNTERS-1:0]       clear_counter;
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < COUNTERS; k++) begin
-      if (rst) begin
+      if (rst || clear_counter[k]) begin
         count_low[k] <= '0;
         count_high[k] <= '0;
         carry_pending[k] <= 1'b0;
@@ -162,6 +163,56 @@ module hsr_ring_node #(
     end
   end
 
+  // COUNTER CLEAR, RING SIDE
+  logic       own_clear;
+  logic [1:0] clear_target;
+  logic       clear_toggle;
+
+  assign own_clear = own_write && header_register != 3'd0 && 32'(header_register) <= COUNTERS;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_target <= 2'd0;
+    end else if (is_header) begin
+      clear_target <= own_clear ? header_register[1:0] : 2'd0;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_toggle <= 1'b0;
+    end else if (ring_in_valid && position == 3'd4 && clear_target != 2'd0) begin
+      clear_toggle <= ~clear_toggle;
+    end
+  end
+
+  // COUNTER CLEAR, CLK SIDE
+  logic clear_sync;
+  logic clear_seen;
+  logic clear_pulse;
+
+  hsr_sync u_clear_sync (
+    .clk      (clk),
+    .async_in (clear_toggle),
+    .sync_out (clear_sync)
+  );
+
+  // clear_seen is left without a reset, which spends a toggle change that
+  // arrives during a core reset within it. clear_target is read here without a
+  // synchronizer because the packet format holds it from the header until
+  // after the pulse.
+  always_ff @(posedge clk) begin
+    clear_seen <= clear_sync;
+  end
+
+  assign clear_pulse = clear_sync ^ clear_seen;
+
+  always_comb begin
+    for (int k = 0; k < COUNTERS; k++) begin
+      clear_counter[k] = clear_pulse && clear_target == 2'(k + 1);
+    end
+  end
+
   // ENABLE REGISTER
   generate
     if (HAS_ENABLE) begin : g_enable
