--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,7 +23,11 @@
 bench's inputs a quarter period after it, so a transfer is judged on the values that
 the edge sees. Resets change 3 ps off that timing grid and never meet a clock edge.
 No output is judged before the first edge with reset asserted, so the runs also hold
-from a random start state.
+from a random start state. The AXI valids are the exception: they are judged from
+2 ps after ``por_n`` is asserted, clock edge or not. ``por_n`` therefore starts high
+and is asserted 3 ps after the start, so that every simulator sees its falling edge
+whatever state the flops start in. The ``clk`` process can also be held in its low
+phase, so that ``por_n`` can be asserted while the clock is stopped.
 
 The agents are:
 
@@ -96,7 +100,10 @@
               not at all), a core reset at ten phases of the ``clk`` cycle
 axi_drain     ``rst_n`` with an AW offered and not taken, with one W beat of two taken
               and with slow B responses, an error in the drain not reported, ``por_n``
-              with bursts under way
+              with bursts under way; ``por_n`` while L2 stalls both an AW and a W beat,
+              twice with ``clk`` stopped (the valids are judged 2 ps and 10 periods
+              after the assertion, then ``clk`` runs again and the reset lasts 8 more
+              cycles), and at four phases of a running ``clk`` cycle
 ============= =========================================================================
 
 Checks in every cycle
@@ -130,8 +137,11 @@
   burst waits for its response;
 * ``rf_ready`` low after a beat that needs two cycles, no change between clock edges
   except through reset, no first beat taken while ``CTRL.ENABLE`` is 0;
-* reset behaviour: valids low from the first edge in reset, ready signals low in reset,
-  in the drain and for 2 edges after release, no new burst during the drain;
+* reset behaviour: ``done_valid``, ``ring_rsp_valid`` and ``col_valid`` low from the
+  first edge in reset, ``axi_awvalid`` and ``axi_wvalid`` low 2 ps after ``por_n`` is
+  asserted and for as long as it is held, with ``clk`` running or stopped and from
+  power-up on, ready signals low in reset, in the drain and for 2 edges after release,
+  no new burst during the drain;
 * every AHB-Lite response, including the two-cycle ERROR, zero-wait IDLE and BUSY,
   ERROR or OKAY for core registers as the core reset rules give, and the wait states of
   ``ID``, unused addresses and isolated core-register accesses;
--- a/tb/alvine_exp_tb.sv
+++ b/tb/alvine_exp_tb.sv
@@ -7,7 +7,7 @@
   logic clk = 1'b0;
   logic hclk = 1'b0;
   logic rst_n = 1'b0;
-  logic por_n = 1'b0;
+  logic por_n = 1'b1;
   logic hresetn = 1'b0;
 
   logic rf_valid = 1'b0;
@@ -184,6 +184,12 @@
   bit hrst_edge = 1'b1;
   bit checks_on = 1'b0;
   bit hchecks_on = 1'b0;
+  bit clk_hold = 1'b0;
+
+  // AXI valids under por_n
+  localparam realtime POR_VALID_SETTLE = 0.002;
+  realtime por_assert_time = 0.0;
+  bit por_valids_settled = 1'b0;
 
   // Core reset and AXI drain
   bit model_in_reset = 1'b1;
@@ -416,9 +422,11 @@
   // Each clock process samples the ports 1 ps before its rising edge and drives
   // the bench's inputs a quarter period after it.
 
+  // clk stops in its low phase while clk_hold is set
   initial begin : clock_core
     wait (clocks_on);
     forever begin
+      wait (!clk_hold);
       #(clk_period / 2.0 - 0.001);
       clk_sample();
       #0.001;
@@ -458,6 +466,13 @@
     end
   end
 
+  // The power-on reset falls 3 ps after the start, so that every simulator sees its
+  // edge, however the state starts.
+  initial begin : power_on
+    off_grid();
+    set_por(1'b0);
+  end
+
   initial begin : watchdog
     wait (clocks_on);
     #(watchdog_ns);
@@ -544,6 +559,37 @@
       model_in_reset = 1'b0;
   endfunction
 
+  // Both AXI valids are low within POR_VALID_SETTLE of the assertion of por_n, whether
+  // clk runs or not, and stay low until its release.
+  function automatic void check_valids_in_por(string when);
+    string clock_state;
+    clock_state = clk_hold ? ", clk stopped" : ", clk running";
+    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
+      fail($sformatf("axi_awvalid %b axi_wvalid %b %s, por_n asserted at %0.3f ns%s", axi_awvalid, axi_wvalid, when,
+                     por_assert_time, clock_state));
+    else
+      pass_check();
+  endfunction
+
+  initial begin : por_valids
+    forever begin
+      wait (por_n === 1'b0);
+      por_assert_time = $realtime;
+      #(POR_VALID_SETTLE);
+      if (por_n === 1'b0) begin
+        check_valids_in_por($sformatf("%0.0f ps after the assertion", POR_VALID_SETTLE * 1000.0));
+        por_valids_settled = 1'b1;
+      end
+      wait (por_n === 1'b1);
+      por_valids_settled = 1'b0;
+    end
+  end
+
+  always @(axi_awvalid or axi_wvalid) begin
+    if (por_valids_settled && por_n === 1'b0)
+      check_valids_in_por("while por_n is held");
+  end
+
   // Ports of the core domain during and right after a core reset
   function automatic void reset_output_checks();
     if (!checks_on)
@@ -557,11 +603,6 @@
         fail("col_valid not low in reset");
       pass_check();
     end
-    if (por_edge) begin
-      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
-        fail("axi_awvalid or axi_wvalid not low in power-on reset");
-      pass_check();
-    end
     if (core_rst_now() || edges_since_release <= 1 || drain_active) begin
       if (rf_ready !== 1'b0 || ring_req_ready !== 1'b0)
         fail($sformatf("rf_ready %b ring_req_ready %b %s", rf_ready, ring_req_ready,
@@ -3620,6 +3661,8 @@
       for (int variant = 0; variant < 3; variant++)
         drain_case(variant);
     power_on_drain();
+    por_with_clk_stopped();
+    por_between_edges();
     default_agents();
     for (int i = 0; i < 10; i++)
       send(random_export(30, 10, 10, GAPS_NONE));
@@ -3627,6 +3670,74 @@
     check_registers("after the drain run");
   endtask
 
+  // An aligned FP32 vec4 memory export with L2 stalled, until AW and W are both offered
+  task automatic stall_valids_high();
+    int waited;
+    default_agents();
+    wait_quiet();
+    aw_ready_mode = READY_NEVER;
+    w_ready_mode = READY_NEVER;
+    send(make_export(TYPE_MEM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
+                     random_mem_addr(1'b1)));
+    waited = 0;
+    do begin
+      align_clk(0.3);
+      waited++;
+    end while (!(axi_awvalid === 1'b1 && axi_wvalid === 1'b1) && waited < 200);
+    if (waited >= 200)
+      fail("axi_awvalid and axi_wvalid not both high with L2 stalled");
+  endtask
+
+  // por_n asserted while clk is stopped in its low phase: both valids fall at once and
+  // stay low, then clk runs again and the reset lasts its minimum length from there.
+  // The clock restarts on its own grid, so later resets still miss its edges.
+  task automatic por_with_clk_stopped();
+    realtime stop_time;
+    for (int round = 0; round < 2; round++) begin
+      stall_valids_high();
+      clk_hold = 1'b1;
+      @(negedge clk);
+      stop_time = $realtime;
+      #(clk_period * (1.2 + 0.7 * real'(round)));
+      off_grid();
+      set_por(1'b0);
+      #(10.0 * clk_period);
+      check_valids_in_por("10 clk periods after the assertion");
+      #(stop_time + 13.0 * clk_period - $realtime);
+      clk_hold = 1'b0;
+      cycles(8);
+      #(clk_period * 0.4);
+      off_grid();
+      set_por(1'b1);
+      default_agents();
+      for (int i = 0; i < 4; i++)
+        send(random_export(30, 10, 10, GAPS_NONE));
+      wait_quiet();
+      check_registers("after por_n with clk stopped");
+    end
+  endtask
+
+  // por_n asserted between clk edges while both valids are high: they fall before the
+  // next edge
+  task automatic por_between_edges();
+    for (int phase = 0; phase < 4; phase++) begin
+      stall_valids_high();
+      #(clk_period * (0.05 + 0.2 * real'(phase)));
+      off_grid();
+      set_por(1'b0);
+      #(last_clk_edge + clk_period - 0.001 - $realtime);
+      check_valids_in_por("1 ps before the first clk edge after the assertion");
+      #(8.3 * clk_period);
+      off_grid();
+      set_por(1'b1);
+      default_agents();
+      for (int i = 0; i < 4; i++)
+        send(random_export(30, 10, 10, GAPS_NONE));
+      wait_quiet();
+    end
+    check_registers("after por_n between clk edges");
+  endtask
+
   // por_n clears the AXI side at once, with bursts under way and B responses owed
   task automatic power_on_drain();
     for (int round = 0; round < 3; round++) begin
