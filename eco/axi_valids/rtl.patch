--- a/rtl/alvine_exp.sv
+++ b/rtl/alvine_exp.sv
@@ -432,6 +432,14 @@
   );
 
   // Burst coalescer and AXI write master
+  // The AXI4 valids are gated by the drain reset synchronizer, which clears at once,
+  // so they are low from the assertion of por_n even before clk runs.
+  logic axi_awvalid_q;
+  logic axi_wvalid_q;
+
+  assign axi_awvalid = axi_awvalid_q & drain_rst_n;
+  assign axi_wvalid  = axi_wvalid_q & drain_rst_n;
+
   exp_coalesce u_coalesce (
     .clk            (clk),
     .rst            (core_rst),
@@ -450,13 +458,13 @@
     .cp_slot_strb   (cp_slot_strb),
     .mem_issue_e1   (mem_issue_e1),
     .mem_ready_e1   (mem_ready_e1),
-    .axi_awvalid    (axi_awvalid),
+    .axi_awvalid    (axi_awvalid_q),
     .axi_awready    (axi_awready),
     .axi_awaddr     (axi_awaddr),
     .axi_awlen      (axi_awlen),
     .axi_awsize     (axi_awsize),
     .axi_awburst    (axi_awburst),
-    .axi_wvalid     (axi_wvalid),
+    .axi_wvalid     (axi_wvalid_q),
     .axi_wready     (axi_wready),
     .axi_wdata      (axi_wdata),
     .axi_wstrb      (axi_wstrb),
