--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,9 @@
 ----
 
 A run is chosen with ``+test=NAME`` and ``+seed=N`` (default 1), and ``+period_ns=P``
-sets the ``clk`` period (``hclk`` runs at 2.5 times it). A run ends with ``BENCH PASS``,
+sets the ``clk`` period (``hclk`` runs at 2.5 times it). ``+test`` also takes a list
+such as ``+test=illegal,err_first``, whose tests then run in turn in one simulation,
+with the seed drawn from the whole list. A run ends with ``BENCH PASS``,
 or with ``BENCH FAIL`` lines and a failing exit. A watchdog ends a run that hangs.
 
 ============= =========================================================================
@@ -88,6 +90,15 @@
 illegal       each illegal descriptor field, misaligned addresses on other types,
               ``rf_last`` early and missing, ``ERR`` and ``ERR_WAVE``, write-1-to-clear,
               a clear racing a new error, ``CTRL.ENABLE`` between and inside exports
+err_first     the first DESC, LAST or AXI error and its KIND in ``ERR_WAVE``: one error
+              of each kind, then held across 12 later errors of every kind while L2
+              answers every burst with SLVERR; DESC and LAST raised by one beat (KIND
+              DESC); a write of 1s to ``ERR`` against a new DESC, LAST, AXI and
+              CREDIT error, and a clear of DESC with LAST left set, each over 18
+              offsets of one cycle; an AXI error against DESC with LAST and against
+              LAST alone over 15 offsets; CREDIT errors alone, beside DESC and over 13
+              offsets around a DESC error (no load, no hold); ``rst_n`` and ``por_n``
+              clear both fields, ``hresetn`` alone leaves them
 ahb           reset values, read-only and unused addresses, sub-word and misaligned
               ERROR, back-to-back transfers, IDLE and BUSY, another slave's wait states,
               the first transfer after ``hresetn``, core registers during ``rst_n``, free
@@ -187,8 +198,12 @@
   issue (see Timing of the latency probes);
 * ``ERR.AXI`` and ``ERR_WAVE`` take an AXI error when its export is reported, as the
   pipeline's ``ev_axi_err`` does, not at the B response;
-* ``ERR_WAVE`` is checked exactly only when the latest error is 64 cycles or more
-  from the one before it;
+* ``ERR_WAVE`` holds the first DESC, LAST or AXI error since those bits were clear.
+  Input errors (DESC and LAST) keep their order at the ports, and so do AXI errors,
+  but an AXI error within 64 cycles of an input error, or any error within a write
+  that may clear every DESC, LAST and AXI bit (and 8 cycles after it), may fall on
+  either side in the block. The value of either order is then allowed until the next
+  load. The err_first run times these cases exactly;
 * a read of ``STATUS.OPEN`` counts an export from its allocation, so the 33rd export
   waiting at its first beat is not counted, and up to 4 of its beats may be taken;
 * a core-register access is isolated when no other core-register access ended in the
@@ -203,6 +218,34 @@
 except at a release, where the main bench must reach the bar alone. Each bench may
 have 12 runs at most, and all runs of one bench must stay under 40 s together.
 
+Collisions at ERR_WAVE
+----------------------
+
+The ports do not show the cycle in which an error reaches ``ERR``, so the err_first run
+takes the cycles that it needs from the register itself. A write of 1s to ``ERR``
+starts 8 ``hclk`` cycles after an ``hclk`` edge that falls in the first half of a
+``clk`` cycle, so that the core domain performs it at the same edge every time. The beat
+that raises the new error is offered a chosen number of ``clk`` edges after that mark
+(for an AXI error, the held B response is let go then). After each offset the bench
+reads ``ERR``, whose new bit is still set only if the error did not come before the
+write. The first offset where it is set puts the error and the write in one cycle, and
+``ERR_WAVE`` must then name the new error, because no bit stays set through that edge.
+With a partial clear that leaves LAST set, ``ERR_WAVE`` must keep the old error at every
+offset. The beat that raises DESC is learned first, from a read of ``ERR`` in a gap
+after the first beat of a discarded export.
+
+The DESC, LAST and AXI sweeps each give that offset, and their differences give the
+offset at which an AXI error and an input error fall in one cycle. The AXI sweep holds
+the B response of a one-line memory export, lets it go at a fixed edge and moves the
+beat of the input error. KIND must name the input error up to the common offset and the
+AXI error after it, each with its own export's wave. On release 2.1's RTL with seed 1 a
+DESC or LAST error met the write at offset 6 and an AXI error at offset 3, so the AXI
+sweep had 9 offsets with the input error first, one with both errors in one cycle and 5
+with the AXI error first. A fifth sweep times a CREDIT error against the write in the
+same way, and ``ERR_WAVE`` must keep the old error at every offset. The CREDIT case then
+moves an extra color credit from 6 cycles before the common cycle with a DESC error to 6
+after it, and ``ERR_WAVE`` must name the DESC error at every offset.
+
 Sign-off simulations of the netlist
 -----------------------------------
 
@@ -230,8 +273,10 @@
   each reset alone, counted from its assertion). With ``+por_valids`` it also requires
   ``axi_awvalid`` and ``axi_wvalid`` to be 0 from 1 ps after every assertion of
   ``por_n``, before any ``clk`` edge, to its release. Release 1.0 clears them only at
-  the first edge, so it fails that check by design. The bench runs on the RTL and on
-  the netlist with the kit's cell models.
+  the first edge, so it fails that check by design. ``ERR_WAVE`` is read after every
+  reset and again once a wrong ``rf_last`` has loaded it, and every bit must be 0 or 1,
+  KIND ([15:14]) and WAVE ([5:0]) included. The bench runs on the RTL and on the
+  netlist with the kit's cell models.
 
 Both were seen to fail on bad inputs: a chain list with one wrong length
 (``tests/cases/scan_chains_wrong_length.txt``, given as ``SCAN_CHAINS``) fails that
@@ -244,8 +289,9 @@
 side reads burst FIFO rows that were never written, and ``axi_wstrb`` is unknown in
 168 of 246 samples while ``axi_wvalid`` is high. The four-state run on the frozen RTL
 with ``+por_valids`` fails with both valids unknown 1 ps after ``por_n`` falls, and
-passes on a copy patched for release 1.1. The scan check covers shift only, not
-capture.
+passes on a copy patched for release 1.1. A scratch copy of the bench that asserts
+neither ``rst_n`` nor ``por_n`` at power-up reads ``ERR_WAVE`` with KIND and WAVE
+unknown on release 2.1's RTL. The scan check covers shift only, not capture.
 
 The main bench also runs in four states: ``make four-state-bench`` runs every run that
 ``design.json`` lists, on ``FOUR_STATE_BENCH_RTL`` (the RTL by default). On the frozen
--- a/tb/alvine_exp_tb.sv
+++ b/tb/alvine_exp_tb.sv
@@ -205,10 +205,20 @@
   // Register model
   logic [31:0] m_ctrl = 32'h1;
   logic [3:0] m_err = '0;
-  logic [5:0] m_err_wave = '0;
-  int m_err_waves [$];
-  bit err_wave_ambiguous = 1'b0;
-  longint last_wave_event_edge = -1000;
+  // ERR_WAVE holds the first DESC, LAST or AXI error since those ERR bits were all
+  // clear. Where the ports cannot order two events (an AXI error within 64 cycles of an
+  // input error, or an error during a write to ERR), every value that either order
+  // gives is allowed until the next load.
+  localparam int WAVE_ORDER_WINDOW = 64;
+  localparam int WAVE_CLEAR_MARGIN = 8;
+  logic [31:0] m_err_wave_options [$] = '{32'h0};
+  longint last_wave_load_edge = -1000;
+  bit last_wave_load_axi = 1'b0;
+  bit err_write_busy = 1'b0;
+  longint err_write_end_edge = -1000;
+  longint wave_history_edge [$];
+  logic [31:0] wave_history [$];
+  logic [31:0] last_axi_error_wave = '0;
   longint m_done_count = 0;
   int m_param_free = PARAM_ENTRIES;
   int m_pos_free = POS_ENTRIES;
@@ -338,6 +348,7 @@
   bit b_hold = 1'b0;
   int b_error_pct = 0;
   int b_force_errors = 0;
+  logic [1:0] b_error_code = 2'b00;
   bit aw_hold_prev = 1'b0;
   logic [31:0] aw_addr_prev;
   bit w_hold_prev = 1'b0;
@@ -521,13 +532,13 @@
     cred_param_total = 0;
     m_ctrl = 32'h1;
     m_err = '0;
-    m_err_wave = '0;
-    m_err_waves.delete();
-    err_wave_ambiguous = 1'b0;
     m_done_count = 0;
     last_report_edge = -100;
     enable_off_settled = 1'b0;
     err_axi_uncertain = (cyc - last_axi_error_edge) < 6;
+    set_err_wave(32'h0);
+    if (err_axi_uncertain)
+      add_err_wave_option(last_axi_error_wave);
     if (power_on) begin
       l2_reset();
       drain_active = 1'b0;
@@ -643,18 +654,68 @@
   // Register model
   //--------------------------------------------------------------------------
 
+  function automatic logic [31:0] err_wave_value(int index, int wave);
+    return {16'd0, 2'(index + 1), 8'd0, 6'(wave)};
+  endfunction
+
+  function automatic void set_err_wave(logic [31:0] value);
+    m_err_wave_options = '{value};
+    wave_history_edge.push_back(cyc);
+    wave_history.push_back(value);
+  endfunction
+
+  function automatic void add_err_wave_option(logic [31:0] value);
+    if (value inside {m_err_wave_options})
+      return;
+    m_err_wave_options.push_back(value);
+    wave_history_edge.push_back(cyc);
+    wave_history.push_back(value);
+  endfunction
+
+  function automatic bit err_wave_allowed(logic [31:0] value);
+    return value inside {m_err_wave_options};
+  endfunction
+
+  function automatic string err_wave_expected();
+    string text;
+    text = "";
+    foreach (m_err_wave_options[i])
+      text = {text, (i == 0) ? "" : " or ", $sformatf("%h", m_err_wave_options[i])};
+    return text;
+  endfunction
+
+  // An error loads ERR_WAVE when no DESC, LAST or AXI bit is set ahead of it. Input
+  // errors keep their order, and so do AXI errors, but the two sources are ordered at
+  // the ports only some cycles apart.
   function automatic void err_event(int index, int wave);
+    bit blocked;
+    bit near_write;
+    logic [31:0] value;
+    blocked = m_err[ERR_DESC] || m_err[ERR_LAST] || m_err[ERR_AXI];
     if (!m_err[index])
       err_set_edge[index] = cyc;
     m_err[index] = 1'b1;
-    if (index != ERR_CREDIT) begin
-      if (cyc - last_wave_event_edge < 64 && 6'(wave) != m_err_wave)
-        err_wave_ambiguous = 1'b1;
+    if (index == ERR_CREDIT)
+      return;
+    value = err_wave_value(index, wave);
+    if (index == ERR_AXI)
+      last_axi_error_wave = value;
+    near_write = err_write_busy || cyc - err_write_end_edge < WAVE_CLEAR_MARGIN;
+    if (!blocked) begin
+      if (near_write)
+        add_err_wave_option(value);
       else
-        err_wave_ambiguous = 1'b0;
-      m_err_wave = 6'(wave);
-      m_err_waves.push_back(wave);
-      last_wave_event_edge = cyc;
+        set_err_wave(value);
+      last_wave_load_edge = cyc;
+      last_wave_load_axi = index == ERR_AXI;
+    end
+    else if (near_write || (cyc - last_wave_load_edge < WAVE_ORDER_WINDOW &&
+                            last_wave_load_axi != (index == ERR_AXI))) begin
+      add_err_wave_option(value);
+    end
+    while (wave_history_edge.size() > 64) begin
+      void'(wave_history_edge.pop_front());
+      void'(wave_history.pop_front());
     end
   endfunction
 
@@ -1116,6 +1177,7 @@
       pass_check();
 
     e.reported = 1'b1;
+    e.report_edge = cyc;
     if (e.legal && e.axi_error) begin
       err_event(ERR_AXI, e.wave);
       last_axi_error_edge = cyc;
@@ -1723,6 +1785,8 @@
     else begin
       b.response = rng.chance(80) ? 2'b00 : 2'b01;
     end
+    if (b.response[1] && b_error_code[1])
+      b.response = b_error_code;
   endfunction
 
   function automatic void first_offer(Burst b, string channel);
@@ -2228,8 +2292,14 @@
     m_ctrl = {31'd0, value[0]};
   endtask
 
+  // While a write may clear every DESC, LAST and AXI bit, the model cannot tell on which
+  // side of it an error falls.
   task automatic clear_err(logic [3:0] bits);
+    err_write_busy = bits[2:0] != 0 && (m_err[2:0] & ~bits[2:0]) == 0;
     write_ok(REG_ERR, {28'd0, bits}, "ERR");
+    if (err_write_busy)
+      err_write_end_edge = cyc;
+    err_write_busy = 1'b0;
     m_err = m_err & ~bits;
     if (bits[ERR_AXI])
       err_axi_uncertain = 1'b0;
@@ -2240,7 +2310,6 @@
     logic [31:0] data;
     bit error;
     int open;
-    int wave_ok;
     open = done_q.size() > 32 ? 32 : done_q.size();
     expect_read(REG_ID, ID_VALUE, {"ID ", where});
     expect_read(REG_CTRL, m_ctrl, {"CTRL ", where});
@@ -2251,15 +2320,8 @@
     else
       pass_check();
     reg_read(REG_ERR_WAVE, data, error);
-    wave_ok = 0;
-    if (!err_wave_ambiguous)
-      wave_ok = data === {26'd0, m_err_wave};
-    else
-      foreach (m_err_waves[i])
-        if (data === 32'(m_err_waves[i]))
-          wave_ok = 1;
-    if (error || !wave_ok)
-      fail($sformatf("read of ERR_WAVE %s: got %h expected %h", where, data, m_err_wave));
+    if (error || $isunknown(data) || !err_wave_allowed(data))
+      fail($sformatf("read of ERR_WAVE %s: got %h expected %s", where, data, err_wave_expected()));
     else
       pass_check();
     expect_read(REG_PARAM_FREE, 32'(m_param_free), {"PARAM_FREE ", where});
@@ -2577,6 +2639,7 @@
     b_delay_max = 4;
     b_hold = 1'b0;
     b_error_pct = 0;
+    b_error_code = 2'b00;
     deadline_mode = 1'b0;
     probe_mode = 1'b0;
     ahb_idle_pct = 30;
@@ -3159,7 +3222,7 @@
     send(e);
     wait_quiet();
     expect_read(REG_ERR, 32'h4, "ERR after one AXI error");
-    expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after one AXI error");
+    expect_read(REG_ERR_WAVE, err_wave_value(ERR_AXI, e.wave), "ERR_WAVE after one AXI error");
     clear_err(4'h4);
 
     // burst store filled with L2 stalled: aligned FP32 vec4 exports, one line a beat
@@ -3236,6 +3299,7 @@
     longint write_end;
     AhbTransfer x;
     Export e;
+    Export first;
     default_agents();
 
     // illegal descriptors of every kind, each on its own
@@ -3244,7 +3308,7 @@
       send(e);
       wait_quiet();
       expect_read(REG_ERR, 32'h1, "ERR after an illegal descriptor");
-      expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after an illegal descriptor");
+      expect_read(REG_ERR_WAVE, err_wave_value(ERR_DESC, e.wave), "ERR_WAVE after an illegal descriptor");
       clear_err(4'h1);
       expect_read(REG_ERR, 32'h0, "ERR after clearing DESC");
     end
@@ -3273,12 +3337,13 @@
       send(random_export(50, 20, 20, GAPS_NONE));
       wait_quiet();
       expect_read(REG_ERR, 32'h2, "ERR after a wrong rf_last");
-      expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after a wrong rf_last");
+      expect_read(REG_ERR_WAVE, err_wave_value(ERR_LAST, e.wave), "ERR_WAVE after a wrong rf_last");
       clear_err(4'h2);
     end
 
     // errors of several kinds, then cleared one at a time
-    send(illegal_export(3));
+    first = illegal_export(3);
+    send(first);
     e = random_export(100, 0, 0, GAPS_NONE);
     e.last[9] = 1'b1;
     send(e);
@@ -3286,7 +3351,7 @@
     col_extra = 1;
     cycles(20);
     expect_read(REG_ERR, 32'hB, "ERR with DESC, LAST and CREDIT");
-    expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after the latest error");
+    expect_read(REG_ERR_WAVE, err_wave_value(ERR_DESC, first.wave), "ERR_WAVE after the first of several errors");
     write_ok(REG_ERR, 32'hFFFF_FFF0, "ERR");
     expect_read(REG_ERR, 32'hB, "ERR after writing zeros to its bits");
     clear_err(4'h2);
@@ -3357,6 +3422,463 @@
     check_registers("after the illegal run");
   endtask
 
+  task automatic test_err_first();
+    int same_cycle [5];
+    default_agents();
+    first_errors_held();
+    desc_and_last_on_one_beat();
+    clears_against_errors(same_cycle);
+    axi_against_input(same_cycle);
+    credit_errors(same_cycle[4] - same_cycle[ERR_DESC]);
+    resets_clear_err_wave();
+    check_registers("after the first-error run");
+  endtask
+
+  // The beat of a discarded export that raises ERR.DESC, learned at the ports
+  int desc_error_beat = 0;
+
+  function automatic Export set_wave(Export e, int wave);
+    logic [61:0] desc;
+    desc = e.desc;
+    desc[7:2] = 6'(wave);
+    e.set_desc(desc);
+    foreach (e.bursts[i])
+      e.bursts[i].wave = wave;
+    return e;
+  endfunction
+
+  // An export that raises one error of the kind given: an illegal field, a wrong
+  // rf_last on the beat given, or a memory export (one line if one_line is set)
+  function automatic Export error_export(int index, int wave, int beat, bit one_line);
+    Export e;
+    int typ;
+    int fmt;
+    int cmask;
+    logic [11:0] swizzle;
+    logic [31:0] addr;
+    typ = TYPE_PARAM;
+    fmt = rng.range(0, 5);
+    cmask = rng.range(1, 15);
+    swizzle = random_swizzle();
+    addr = '0;
+    case (index)
+      ERR_DESC: begin
+        typ = rng.range(0, 3);
+        case (rng.range(0, 3))
+          0: swizzle[3 * rng.range(0, 3) +: 3] = 3'(rng.range(6, 7));
+          1: fmt = rng.range(6, 7);
+          2: cmask = 0;
+          default: begin
+            typ = TYPE_MEM;
+            addr = 32'h0030_0000 + 32'(rng.range(1, 3));
+          end
+        endcase
+      end
+      ERR_AXI: begin
+        typ = TYPE_MEM;
+        if (one_line) begin
+          fmt = FMT_UNORM8;
+          cmask = 1;
+        end
+        addr = random_mem_addr(one_line);
+      end
+      default: ;
+    endcase
+    e = make_export(typ, fmt, cmask, swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, addr);
+    if (index == ERR_LAST)
+      e.last[beat] = beat != 15;
+    return set_wave(e, wave);
+  endfunction
+
+  // L2 answers the memory export's one burst with SLVERR once b_hold falls. The task
+  // returns when the burst waits for its response.
+  task automatic send_held_axi_error(Export memory);
+    b_hold = 1'b1;
+    b_force_errors = 1;
+    b_error_code = 2'b10;
+    send(memory);
+    while (!(memory.beats == 16 && memory.bursts[0].w_beats == 2 && memory.bursts[0].aw_edge >= 0))
+      @(posedge clk);
+    cycles(4);
+  endtask
+
+  task automatic read_err_pair(output logic [31:0] err, output logic [31:0] wave);
+    bit error;
+    bit wave_error;
+    reg_read(REG_ERR, err, error);
+    reg_read(REG_ERR_WAVE, wave, wave_error);
+    if (error || wave_error)
+      fail("read of ERR or ERR_WAVE got an ERROR response");
+  endtask
+
+  function automatic string err_pair_problem(logic [31:0] err, logic [31:0] wave, logic [31:0] expected_err,
+                                             logic [31:0] expected_wave);
+    if (err === expected_err && wave === expected_wave)
+      return "";
+    return $sformatf("ERR %h ERR_WAVE %h, expected %h and %h", err, wave, expected_err, expected_wave);
+  endfunction
+
+  // After a race that the caller has judged, the model takes what the block holds.
+  function automatic void take_err_state(logic [31:0] err, logic [31:0] wave);
+    m_err = err[3:0];
+    err_axi_uncertain = 1'b0;
+    set_err_wave(wave);
+  endfunction
+
+  // One error of each kind first, then 12 of every kind with other waves: bad
+  // descriptors, wrong rf_last and memory exports that L2 answers with SLVERR
+  task automatic first_errors_held();
+    Export e;
+    logic [31:0] err;
+    logic [31:0] wave;
+    logic [31:0] first_value;
+    string problem;
+    string what;
+    int first_wave;
+    b_error_pct = 100;
+    b_error_code = 2'b10;
+    for (int index = ERR_DESC; index <= ERR_AXI; index++) begin
+      clear_err(4'hF);
+      first_wave = rng.range(0, 63);
+      first_value = err_wave_value(index, first_wave);
+      for (int step = 0; step < 2; step++) begin
+        for (int i = step; i <= 12 * step; i++) begin
+          e = error_export(step == 0 ? index : i % 3, (first_wave + i) % 64, rng.range(0, 15), i % 4 != 0);
+          send(e);
+        end
+        wait_quiet();
+        read_err_pair(err, wave);
+        problem = err_pair_problem(err, wave, step == 0 ? 32'(1 << index) : 32'h7, first_value);
+        what = (step == 0) ? "one error of kind" : "later errors after a first of kind";
+        if (problem != "")
+          fail($sformatf("%s %0d: %s", what, index + 1, problem));
+        else
+          pass_check();
+      end
+    end
+    b_error_pct = 0;
+    b_error_code = 2'b00;
+  endtask
+
+  // The beat that raises ERR.DESC is learned in a gap after the first beat. A wrong
+  // rf_last on that beat raises LAST in the same cycle, and KIND names DESC.
+  task automatic desc_and_last_on_one_beat();
+    Export e;
+    logic [31:0] err;
+    logic [31:0] wave;
+    string problem;
+    string what;
+    bit error;
+    for (int step = 0; step < 2; step++) begin
+      clear_err(4'hF);
+      e = error_export(ERR_DESC, rng.range(0, 63), 0, 1'b0);
+      if (step == 0)
+        e.gap[1] = 80;
+      else
+        e.last[desc_error_beat] = desc_error_beat != 15;
+      send(e);
+      if (step == 0) begin
+        while (e.beats < 1)
+          @(posedge clk);
+        cycles(4);
+        reg_read(REG_ERR, err, error);
+        desc_error_beat = (err[ERR_DESC] === 1'b1) ? 0 : 15;
+        $display("ERR.DESC raised by beat %0d of a discarded export", desc_error_beat);
+      end
+      wait_quiet();
+      read_err_pair(err, wave);
+      problem = err_pair_problem(err, wave, step == 0 ? 32'h1 : 32'h3, err_wave_value(ERR_DESC, e.wave));
+      what = (step == 0) ? "a discarded export with a gap" : "DESC and LAST on one beat";
+      if (problem != "")
+        fail($sformatf("%s: %s", what, problem));
+      else
+        pass_check();
+    end
+  endtask
+
+  // A write to ERR against a new error, in steps of one clk cycle from 4 edges before
+  // the write starts to 13 after. The error falls before the write's edge, in it or
+  // after it, and ERR tells which. Before, the error finds the old bits set and ERR_WAVE
+  // keeps the old error. In the same cycle or after, ERR_WAVE loads the new error
+  // exactly when no DESC, LAST or AXI bit stays set, and a CREDIT error never loads it.
+  // The first offset where the write is no longer behind the error puts both in one
+  // cycle, and is returned for each case. The first three cases are those of the DESC,
+  // LAST and AXI bits, in the order of ERR.
+  task automatic clears_against_errors(output int same_cycle [5]);
+    Export first;
+    Export fresh;
+    AhbTransfer x;
+    logic [31:0] err;
+    logic [31:0] wave;
+    logic [31:0] old_value;
+    logic [3:0] err_before;
+    logic [3:0] err_after;
+    logic [31:0] wave_after;
+    logic [3:0] old_bits [5];
+    logic [3:0] write_bits [5];
+    int new_index [5];
+    string names [5];
+    string problem;
+    int early;
+    int late;
+    old_bits = '{4'h1, 4'h1, 4'h1, 4'h3, 4'h9};
+    write_bits = '{4'hF, 4'hF, 4'hF, 4'h1, 4'hF};
+    new_index = '{ERR_DESC, ERR_LAST, ERR_AXI, ERR_DESC, ERR_CREDIT};
+    names = '{"a clear of every bit against a DESC error", "a clear of every bit against a LAST error",
+              "a clear of every bit against an AXI error", "a clear of DESC with LAST set against a DESC error",
+              "a clear of every bit against a CREDIT error"};
+    ahb_idle_pct = 0;
+    ahb_idle_sel_pct = 0;
+    for (int variant = 0; variant < 5; variant++) begin
+      early = 0;
+      late = 0;
+      same_cycle[variant] = 1000;
+      for (int offset = -4; offset <= 13; offset++) begin
+        clear_err(4'hF);
+        for (int i = 0; i < (old_bits[variant][ERR_LAST] ? 2 : 1); i++) begin
+          fresh = error_export(i == 0 ? ERR_DESC : ERR_LAST, rng.range(0, 63), rng.range(0, 14), 1'b0);
+          if (i == 0)
+            first = fresh;
+          send(fresh);
+        end
+        col_extra = old_bits[variant][ERR_CREDIT];
+        wait_quiet();
+        old_value = err_wave_value(ERR_DESC, first.wave);
+        fresh = error_export(new_index[variant], (first.wave + 42) % 64, desc_error_beat, 1'b1);
+        if (new_index[variant] == ERR_AXI)
+          send_held_axi_error(fresh);
+        err_before = (old_bits[variant] | (4'b1 << new_index[variant])) & ~write_bits[variant];
+        err_after = (old_bits[variant] & ~write_bits[variant]) | (4'b1 << new_index[variant]);
+        wave_after = (new_index[variant] != ERR_CREDIT && (old_bits[variant] & ~write_bits[variant] & 4'h7) == 0) ?
+                     err_wave_value(new_index[variant], fresh.wave) : old_value;
+
+        // The write starts at an hclk edge in the first half of a clk cycle, so that the
+        // core domain takes it at the same edge in every step.
+        x = new();
+        x.write = 1'b1;
+        x.addr = REG_ERR;
+        x.wdata = {28'd0, write_bits[variant]};
+        do
+          @(posedge hclk);
+        while ($realtime - last_clk_edge > clk_period / 2.0);
+        fork
+          begin
+            #(8.0 * hclk_period);
+            ahb_run(x);
+          end
+          begin
+            if (new_index[variant] == ERR_AXI) begin
+              cycles(20 + offset);
+              b_hold = 1'b0;
+            end
+            else if (new_index[variant] == ERR_CREDIT) begin
+              cycles(20 + offset);
+              col_extra = 1;
+            end
+            else begin
+              cycles(20 + offset - desc_error_beat);
+              send(fresh);
+            end
+          end
+        join
+        wait_quiet();
+        b_error_code = 2'b00;
+        read_err_pair(err, wave);
+        problem = x.error ? "the write got an ERROR response" : "";
+        if (err === {28'd0, err_before} && err_before != err_after) begin
+          early++;
+          if (late != 0)
+            problem = "the error came first after the write had at an earlier offset";
+          else if (problem == "")
+            problem = err_pair_problem(err, wave, {28'd0, err_before}, old_value);
+        end
+        else if (err === {28'd0, err_after}) begin
+          if (late == 0)
+            same_cycle[variant] = offset;
+          late++;
+          if (problem == "")
+            problem = err_pair_problem(err, wave, {28'd0, err_after}, wave_after);
+          if (wave === old_value && problem != "")
+            problem = {problem, " (the cleared error)"};
+        end
+        else begin
+          problem = $sformatf("ERR %h, expected %h (error first) or %h (write first)", err, err_before, err_after);
+        end
+        if (problem != "")
+          fail($sformatf("%s at offset %0d: %s", names[variant], offset, problem));
+        else
+          pass_check();
+        take_err_state(err, wave);
+      end
+      $display("%s: error first at %0d offsets, one cycle at offset %0d, write first at %0d", names[variant], early,
+               same_cycle[variant], late - 1);
+      if (early == 0 || late < 2)
+        fail($sformatf("%s: the offsets did not cross the write", names[variant]));
+    end
+    ahb_idle_pct = 30;
+    ahb_idle_sel_pct = 30;
+  endtask
+
+  // An AXI error against an input error on one beat: DESC and LAST together, then LAST
+  // alone. The B response is held and let go at a fixed edge, and the input error's beat
+  // is offered from 6 edges before that to 8 after. The clear sweeps have timed both
+  // errors against one write, so the offset that puts them in one cycle is known. There
+  // and before it ERR_WAVE names the input error, after it the AXI error, and KIND
+  // always comes with its own error's WAVE.
+  task automatic axi_against_input(int same_cycle [5]);
+    Export memory;
+    Export input_error;
+    logic [31:0] err;
+    logic [31:0] wave;
+    logic [31:0] expected_wave;
+    int input_index;
+    int common;
+    int counts [3];
+    string what;
+    string problem;
+    for (int variant = 0; variant < 2; variant++) begin
+      what = (variant == 0) ? "DESC and LAST on one beat" : "LAST";
+      input_index = (variant == 0) ? ERR_DESC : ERR_LAST;
+      common = same_cycle[input_index] - same_cycle[ERR_AXI];
+      counts = '{0, 0, 0};
+      for (int offset = -6; offset <= 8; offset++) begin
+        clear_err(4'hF);
+        memory = error_export(ERR_AXI, rng.range(0, 63), 0, 1'b1);
+        send_held_axi_error(memory);
+        input_error = error_export(input_index, (memory.wave + 32) % 64, desc_error_beat, 1'b0);
+        input_error.last[desc_error_beat] = desc_error_beat != 15;
+        fork
+          begin
+            cycles(24);
+            b_hold = 1'b0;
+          end
+          begin
+            cycles(24 + offset - desc_error_beat);
+            send(input_error);
+          end
+        join
+        wait_quiet();
+        b_error_code = 2'b00;
+        read_err_pair(err, wave);
+        expected_wave = (offset <= common) ? err_wave_value(input_index, input_error.wave) :
+                        err_wave_value(ERR_AXI, memory.wave);
+        problem = err_pair_problem(err, wave, (variant == 0) ? 32'h7 : 32'h6, expected_wave);
+        if (problem != "")
+          fail($sformatf("AXI error against %s at offset %0d (one cycle at %0d): %s", what, offset, common, problem));
+        else
+          pass_check();
+        counts[(offset < common) ? 0 : (offset == common) ? 1 : 2]++;
+        take_err_state(err, wave);
+      end
+      $display("AXI error against %s: input error first at %0d offsets, one cycle at %0d, AXI error first at %0d",
+               what, counts[0], counts[1], counts[2]);
+      if (counts[0] == 0 || counts[1] != 1 || counts[2] == 0)
+        fail($sformatf("AXI error against %s: the offsets missed an order or the common cycle", what));
+    end
+  endtask
+
+  // CREDIT neither loads ERR_WAVE nor holds it: alone, beside DESC, after more credits,
+  // left set when DESC is cleared, and from 6 cycles before a DESC error to 6 after with
+  // every other bit clear. The clear sweeps give the offset of the common cycle.
+  task automatic credit_errors(int same_cycle);
+    Export e;
+    logic [31:0] err;
+    logic [31:0] wave;
+    logic [31:0] expected_err;
+    logic [31:0] expected_wave;
+    string problem;
+    int offset;
+    bit error;
+    $display("CREDIT against DESC: one cycle at offset %0d", same_cycle);
+    reg_read(REG_ERR_WAVE, expected_wave, error);
+    for (int step = 0; step < 17; step++) begin
+      offset = same_cycle + step - 10;
+      e = error_export(step == 3 ? ERR_LAST : ERR_DESC, rng.range(0, 63), rng.range(0, 14), 1'b0);
+      case (step)
+        0: begin
+          clear_err(4'hF);
+          col_extra = 1;
+          expected_err = 32'h8;
+        end
+        1: begin
+          send(e);
+          expected_err = 32'h9;
+          expected_wave = err_wave_value(ERR_DESC, e.wave);
+        end
+        2: begin
+          manual_param.push_back(63);
+          manual_pos.push_back(63);
+        end
+        3: begin
+          clear_err(4'h1);
+          send(e);
+          expected_err = 32'hA;
+          expected_wave = err_wave_value(ERR_LAST, e.wave);
+        end
+        default: begin
+          clear_err(4'hF);
+          expected_err = 32'h9;
+          expected_wave = err_wave_value(ERR_DESC, e.wave);
+          fork
+            begin
+              cycles(20 + offset);
+              col_extra = 1;
+            end
+            begin
+              cycles(20 - desc_error_beat);
+              send(e);
+            end
+          join
+        end
+      endcase
+      cycles(10);
+      wait_quiet();
+      read_err_pair(err, wave);
+      problem = err_pair_problem(err, wave, expected_err, expected_wave);
+      if (problem != "")
+        fail($sformatf("CREDIT error, step %0d: %s", step, problem));
+      else
+        pass_check();
+    end
+  endtask
+
+  // rst_n and por_n clear both fields and hresetn alone leaves them, then the first
+  // error after a reset loads
+  task automatic resets_clear_err_wave();
+    Export e;
+    logic [31:0] err;
+    logic [31:0] wave;
+    string problem;
+    string what;
+    int index;
+    for (int round = 0; round < 4; round++) begin
+      index = (round == 1) ? ERR_AXI : (round == 2) ? ERR_DESC : ERR_LAST;
+      clear_err(4'hF);
+      e = error_export(index, rng.range(0, 63), rng.range(0, 14), 1'b1);
+      b_force_errors = index == ERR_AXI;
+      if (round == 3) begin
+        pulse_resets(1'b1, 1'b0, 1'b0, 0.0);
+        cycles(30);
+      end
+      send(e);
+      wait_quiet();
+      if (round < 3) begin
+        pulse_resets(round == 0, round == 1, round == 2, 0.0);
+        cycles(30);
+        hcycles(6);
+      end
+      read_err_pair(err, wave);
+      problem = (round < 2) ? err_pair_problem(err, wave, 32'h0, 32'h0) :
+                err_pair_problem(err, wave, 32'(1 << index), err_wave_value(index, e.wave));
+      what = (round == 0) ? "after rst_n" : (round == 1) ? "after por_n" : (round == 2) ? "after hresetn alone" :
+             "first error after rst_n";
+      if (problem != "")
+        fail($sformatf("%s: %s", what, problem));
+      else
+        pass_check();
+    end
+  endtask
+
   task automatic test_ahb();
     logic [31:0] data;
     bit error;
@@ -3963,9 +4485,13 @@
     realtime start;
     logic [3:0] err_before;
     logic [3:0] err_old;
+    logic [31:0] waves_before [$];
+    longint start_edge;
     int wave_ok;
     AhbTransfer x;
     addr = 8'(4 * rng.range(0, 8));
+    waves_before = m_err_wave_options;
+    start_edge = cyc;
     done_start = m_done_count;
     credit_start = cred_param_total;
     reported_start = reported_param_total;
@@ -3990,9 +4516,9 @@
       REG_STATUS: wave_ok = data[31:14] == 0 && data[7:1] == 0 && data[13:8] <= 32 && data[0] == (data[13:8] != 0);
       REG_ERR: wave_ok = data[31:4] == 0 && (data[3:0] & err_old) == err_old && (data[3:0] & ~(m_err | err_before)) == 0;
       REG_ERR_WAVE: begin
-        wave_ok = data[31:6] == 0 && (data == 0 || data[5:0] == m_err_wave);
-        foreach (m_err_waves[i])
-          if (data == 32'(m_err_waves[i]))
+        wave_ok = err_wave_allowed(data) || data inside {waves_before};
+        foreach (wave_history[i])
+          if (wave_history_edge[i] >= start_edge - WAVE_CLEAR_MARGIN && data === wave_history[i])
             wave_ok = 1;
       end
       REG_PARAM_FREE: begin
@@ -4006,8 +4532,8 @@
       default: wave_ok = data === 32'h0;
     endcase
     if (!wave_ok)
-      fail($sformatf("read of %h in traffic returned %h (model: ERR %h, older than 64 cycles %h, ERR_WAVE %h)", addr,
-                     data, m_err, err_old, m_err_wave));
+      fail($sformatf("read of %h in traffic returned %h (model: ERR %h, older than 64 cycles %h, ERR_WAVE %s)", addr,
+                     data, m_err, err_old, err_wave_expected()));
     else
       pass_check();
   endtask
@@ -4072,6 +4598,8 @@
   initial begin : main
     real period;
     longint name_hash;
+    string name;
+    int first_name;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -4103,21 +4631,33 @@
     cycles(4);
     default_agents();
     warmup();
-    case (test_name)
-      "workload": test_workload();
-      "formats": test_formats();
-      "latency": test_latency();
-      "latency_full": test_latency_full();
-      "backpressure": test_backpressure();
-      "ring_wrap": test_ring_wrap();
-      "done_order": test_done_order();
-      "illegal": test_illegal();
-      "ahb": test_ahb();
-      "resets_alone": test_resets_alone();
-      "resets_min": test_resets_min();
-      "axi_drain": test_axi_drain();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A list such as +test=illegal,err_first runs its tests in turn
+    first_name = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i < test_name.len() && test_name[i] != ",")
+        continue;
+      name = test_name.substr(first_name, i - 1);
+      if (first_name > 0)
+        wait_quiet();
+      first_name = i + 1;
+      case (name)
+        "workload": test_workload();
+        "formats": test_formats();
+        "latency": test_latency();
+        "latency_full": test_latency_full();
+        "backpressure": test_backpressure();
+        "ring_wrap": test_ring_wrap();
+        "done_order": test_done_order();
+        "illegal": test_illegal();
+        "err_first": test_err_first();
+        "ahb": test_ahb();
+        "resets_alone": test_resets_alone();
+        "resets_min": test_resets_min();
+        "axi_drain": test_axi_drain();
+        default: fail($sformatf("unknown test %s", name));
+      endcase
+    end
     wait_quiet();
     finish_run();
   end
--- a/tb/alvine_exp_tb_pkg.sv
+++ b/tb/alvine_exp_tb_pkg.sv
@@ -246,6 +246,7 @@
     int reads_left;
     bit credited;
     bit reported;
+    longint report_edge;
     bit lost;
 
     function new();
@@ -257,6 +258,7 @@
       write_timed = 0;
       last_b_edge = -1;
       last_word_edge = -1;
+      report_edge = -1;
       for (int b = 0; b < 16; b++) begin
         data[b] = '0;
         mask[b] = 4'hF;
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -344,12 +344,13 @@
     return {address, 3'd0, 4'b1111, 3'd0, 12'b011_010_001_000, wave, kind};
   endfunction
 
-  task automatic send_export(logic [1:0] kind, logic [5:0] wave, logic [31:0] address);
+  // wrong_last names a beat whose rf_last is inverted
+  task automatic send_export(logic [1:0] kind, logic [5:0] wave, logic [31:0] address, int wrong_last = -1);
     for (int beat = 0; beat < 16; beat++) begin
       rf_valid = 1'b1;
       rf_desc  = descriptor(kind, wave, address);
       rf_mask  = 4'b1111;
-      rf_last  = beat == 15;
+      rf_last  = (beat == 15) != (beat == wrong_last);
       for (int word = 0; word < 16; word++) begin
         rf_data[32*word +: 32] = {8'h3F, 8'(kind), 8'(beat), 8'(word)};
       end
@@ -411,9 +412,31 @@
     errors++;
   endtask
 
+  // ERR_WAVE (KIND in [15:14], WAVE in [5:0]) is read after each reset and again once
+  // a wrong rf_last has loaded it
+  logic [31:0] err_wave_after_reset [PHASES];
+  logic [31:0] err_wave_after_error [PHASES];
+  bit          err_wave_read [PHASES][2];
+
+  task automatic read_err_wave(bit loaded);
+    logic [31:0] data;
+    logic        response;
+    ahb_transfer(1'b0, 8'h10, 32'd0, data, response);
+    if (response !== 1'b0) begin
+      fail($sformatf("ERR_WAVE read after %s gave response %b", phase_names[phase], response));
+    end
+    if (loaded) begin
+      err_wave_after_error[phase] = data;
+    end else begin
+      err_wave_after_reset[phase] = data;
+    end
+    err_wave_read[phase][loaded] = 1'b1;
+  endtask
+
   task automatic register_checks();
     logic [31:0] data;
     logic        response;
+    read_err_wave(1'b0);
     ahb_transfer(1'b0, 8'h00, 32'd0, data, response);
     if (data !== 32'h4145_5850 || response !== 1'b0) begin
       fail($sformatf("ID read gave %h with response %b", data, response));
@@ -443,10 +466,11 @@
   task automatic traffic();
     core_cycles(40);
     register_checks();
-    send_export(2'd0, 6'd1, 32'd0);
+    send_export(2'd0, 6'd1, 32'd0, 7);
     send_export(2'd3, 6'd2, 32'h0000_1000);
     send_export(2'd2, 6'd3, 32'd0);
     wait_for("exports reported", exports_sent, dones);
+    read_err_wave(1'b1);
     read_ring(11'd0);
     read_ring(11'd2);
     wait_for("ring read responses", reads_sent, responses);
@@ -547,6 +571,8 @@
     int    missed;
     string first_phase;
     string faults;
+    string name;
+    logic [31:0] data;
     failed = errors != 0;
 
     // Each output over the whole run
@@ -597,6 +623,23 @@
       end
     end
 
+    // ERR_WAVE in each phase
+    for (int p = 0; p < PHASES; p++) begin
+      for (int loaded = 0; loaded < 2; loaded++) begin
+        data = loaded ? err_wave_after_error[p] : err_wave_after_reset[p];
+        name = padded($sformatf("ERR_WAVE %safter %s", loaded ? "with LAST " : "", phase_names[p]));
+        if (!err_wave_read[p][loaded]) begin
+          $display("FOUR-STATE %s FAIL: not read", name);
+          failed = 1'b1;
+        end else if ($isunknown(data)) begin
+          $display("FOUR-STATE %s FAIL: %b (KIND %b, WAVE %b)", name, data, data[15:14], data[5:0]);
+          failed = 1'b1;
+        end else begin
+          $display("FOUR-STATE %s PASS: %h (KIND %0d, WAVE %0d)", name, data, data[15:14], data[5:0]);
+        end
+      end
+    end
+
     if (!por_valids) begin
       $display("FOUR-STATE %s not checked (no +por_valids)", padded("AXI valids in por_n"));
     end else if (por_windows == 0) begin
