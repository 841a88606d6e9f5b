--- a/rtl/exp_regs.sv
+++ b/rtl/exp_regs.sv
@@ -286,6 +286,9 @@
   logic [3:0]  err_set;
   logic [3:0]  err;
   logic [5:0]  err_wave;
+  logic [1:0]  err_kind;
+  logic [1:0]  err_kind_next;
+  logic        err_first;
   logic [31:0] done_count;
 
   assign ctrl_write = access & hold_write & (hold_index == INDEX_CTRL);
@@ -293,6 +296,22 @@
   assign err_clear  = err_write ? hold_data[3:0] : 4'd0;
   assign err_set    = {ev_credit_err, ev_axi_err, ev_last_err, ev_desc_err};
 
+  // ERR_WAVE keeps the first error: it loads only when no DESC, LAST or AXI bit stays
+  // set through this edge, so a clear in the same cycle as a new error lets it load.
+  assign err_first = ~|(err[2:0] & ~err_clear[2:0]);
+
+  always_comb begin
+    if (ev_desc_err) begin
+      err_kind_next = 2'd1;
+    end else if (ev_last_err) begin
+      err_kind_next = 2'd2;
+    end else if (ev_axi_err) begin
+      err_kind_next = 2'd3;
+    end else begin
+      err_kind_next = 2'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       ctrl_enable <= 1'b1;
@@ -312,15 +331,23 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       err_wave <= '0;
-    end else if (ev_desc_err | ev_last_err) begin
+    end else if (err_first & (ev_desc_err | ev_last_err)) begin
       err_wave <= ev_front_wave;
-    end else if (ev_axi_err) begin
+    end else if (err_first & ev_axi_err) begin
       err_wave <= ev_axi_wave;
     end
   end
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
+      err_kind <= '0;
+    end else if (err_first & (ev_desc_err | ev_last_err | ev_axi_err)) begin
+      err_kind <= err_kind_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
       done_count <= '0;
     end else if (ev_done) begin
       done_count <= done_count + 32'd1;
@@ -345,7 +372,8 @@
         read_value[3:0] = err;
       end
       INDEX_WAVE: begin
-        read_value[5:0] = err_wave;
+        read_value[5:0]   = err_wave;
+        read_value[15:14] = err_kind;
       end
       INDEX_PARAM: begin
         read_value[11:0] = param_free;
