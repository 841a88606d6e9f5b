`timescale 1ns/1ps
// Directed testbench of alvine_exp: protocol-model counterexamples, reset cases and conversion corners
module alvine_exp_directed_tb;
  import alvine_exp_tb_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic hresetn = 1'b0;

  logic rf_valid = 1'b0;
  wire rf_ready;
  logic [511:0] rf_data = '0;
  logic [61:0] rf_desc = '0;
  logic [3:0] rf_mask = '0;
  logic rf_last = 1'b0;

  logic ring_req_valid = 1'b0;
  wire ring_req_ready;
  logic ring_req_pos = 1'b0;
  logic [10:0] ring_req_index = '0;
  wire ring_rsp_valid;
  logic ring_rsp_ready = 1'b1;
  wire [255:0] ring_rsp_data;

  wire done_valid;
  wire [5:0] done_wave;
  wire [1:0] done_type;
  wire [10:0] done_base;
  wire done_error;
  logic cred_param_valid = 1'b0;
  logic [5:0] cred_param_count = '0;
  logic cred_pos_valid = 1'b0;
  logic [5:0] cred_pos_count = '0;

  wire col_valid;
  wire [255:0] col_data;
  wire [2:0] col_target;
  wire [5:0] col_wave;
  wire col_last;
  logic col_credit = 1'b0;

  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bresp = 2'b00;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  alvine_exp dut (
    .clk(clk), .rst_n(rst_n), .por_n(por_n), .hclk(hclk), .hresetn(hresetn),
    .rf_valid(rf_valid), .rf_ready(rf_ready), .rf_data(rf_data), .rf_desc(rf_desc), .rf_mask(rf_mask),
    .rf_last(rf_last),
    .ring_req_valid(ring_req_valid), .ring_req_ready(ring_req_ready), .ring_req_pos(ring_req_pos),
    .ring_req_index(ring_req_index), .ring_rsp_valid(ring_rsp_valid), .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_data(ring_rsp_data),
    .done_valid(done_valid), .done_wave(done_wave), .done_type(done_type), .done_base(done_base),
    .done_error(done_error), .cred_param_valid(cred_param_valid), .cred_param_count(cred_param_count),
    .cred_pos_valid(cred_pos_valid), .cred_pos_count(cred_pos_count),
    .col_valid(col_valid), .col_data(col_data), .col_target(col_target), .col_wave(col_wave),
    .col_last(col_last), .col_credit(col_credit),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_ERR = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4145_5850;
  localparam logic [11:0] SWZ_XYZW = 12'b011_010_001_000;

  // Run settings
  string test_name = "credit_hold";
  int seed = 1;
  real period = 1.0;
  real quarter = 0.25;
  real hperiod = 2.5;
  real hquarter = 0.625;
  Rng rng;
  int errors = 0;
  longint checks = 0;
  longint cyc = 0;
  event drive_done;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL edge %0d (%0t): %s", cyc, $realtime, message);
  endfunction

  function automatic void ok();
    checks++;
  endfunction

  //--------------------------------------------------------------------------
  // Reset state as the bench drives it
  //--------------------------------------------------------------------------

  bit checks_on = 1'b0;
  bit core_rst_req = 1'b1;
  bit por_req = 1'b1;
  int rst_edges = 0;
  int por_edges = 0;
  bit core_quiet = 1'b1;
  longint release_edge = 0;
  bit drain_active = 1'b0;
  longint drain_edge = 0;

  //--------------------------------------------------------------------------
  // Exports
  //--------------------------------------------------------------------------

  Export rf_q[$];
  int rf_beat = 0;
  bit rf_took = 1'b0;
  Export hold_export = null;
  int hold_beat = -1;
  bit rf_wait_ready = 1'b0;
  longint ready_low_edge = -1;
  longint beats_taken = 0;

  Export open_q[$];
  Export color_q[$];
  int ring_ptr [2];
  int wave_next = 1;
  int next_id = 0;
  longint last_done_edge = -10;
  longint dones = 0;
  bit deadline_of [int];
  bit hold_read_of [int];
  int burst_first_of [int];
  longint done_edge_of [int];

  function automatic logic [31:0] moderate_float();
    logic [31:0] value;
    value[31] = rng.chance(50);
    value[30:23] = 8'(rng.range(112, 130));
    value[22:0] = 23'(rng.u32());
    return value;
  endfunction

  // Values in (0, 1) give nonzero bytes in every format
  function automatic logic [31:0] unit_float();
    logic [31:0] value;
    value[31] = 1'b0;
    value[30:23] = 8'(rng.range(118, 126));
    value[22:0] = 23'(rng.u32()) | 23'h1;
    return value;
  endfunction

  function automatic Export make_export(int typ, int fmt, int cmask, logic [11:0] swizzle, logic [31:0] addr,
                                        int kind);
    Export e;
    e = new();
    e.id = next_id;
    next_id++;
    e.set_desc(make_desc(typ, wave_next, swizzle, fmt, cmask, rng.range(0, 7), addr));
    wave_next = (wave_next + 1) % 64;
    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < 16; l++) begin
        case (kind)
          0: e.data[b][32*l +: 32] = moderate_float();
          1: e.data[b][32*l +: 32] = 32'hFFFF_FFFF;
          2: e.data[b][32*l +: 32] = unit_float();
          default: e.data[b][32*l +: 32] = rng.u32();
        endcase
      end
      e.mask[b] = 4'hF;
    end
    if (e.legal) begin
      e.pack();
      if (typ == TYPE_MEM)
        e.make_bursts();
    end
    return e;
  endfunction

  // Repacks after the bench changed data or masks
  function automatic void repack(Export e);
    if (e.legal) begin
      e.pack();
      if (e.typ == TYPE_MEM)
        e.make_bursts();
    end
  endfunction

  function automatic Export send(int typ, int fmt, int cmask, logic [31:0] addr, int kind);
    Export e;
    e = make_export(typ, fmt, cmask, SWZ_XYZW, addr, kind);
    rf_q.push_back(e);
    return e;
  endfunction

  //--------------------------------------------------------------------------
  // Ring reader (primitive setup): reads each reported export, credits after the response
  //--------------------------------------------------------------------------

  RingRead req_q[$];
  RingRead out_q[$];
  Export unread_q[$];
  int cred_pending [2];
  bit reader_on = 1'b1;
  int rsp_hold_left = 0;
  bit rsp_stalled = 1'b0;
  logic [255:0] rsp_prev_data;

  function automatic void queue_reads(Export e);
    RingRead r;
    int size;
    size = (e.typ == TYPE_POS) ? POS_ENTRIES : PARAM_ENTRIES;
    for (int k = 0; k < e.entries; k += 2) begin
      r = new();
      r.owner = e;
      r.pos = (e.typ == TYPE_POS);
      r.index = (e.base + k) % size;
      r.probe = hold_read_of.exists(e.id) && (k == e.entries - 2);
      r.checked = 1'b0;
      req_q.push_back(r);
    end
  endfunction

  function automatic void check_response(RingRead r);
    int size;
    int k;
    int bad;
    int at;
    size = r.pos ? POS_ENTRIES : PARAM_ENTRIES;
    k = (r.index - r.owner.base + size) % size;
    bad = 0;
    for (int i = 0; i < 32; i++) begin
      at = 16 * k + i;
      if (r.owner.active[at] && ring_rsp_data[8*i +: 8] !== r.owner.image[at])
        bad++;
    end
    if (bad != 0)
      fail($sformatf("ring pair %0d (entry %0d of %s): %0d bytes differ, got %h", r.index, k, r.owner.name(), bad,
                     ring_rsp_data));
    else
      ok();
  endfunction

  //--------------------------------------------------------------------------
  // Color receiver
  //--------------------------------------------------------------------------

  int col_credits = 8;
  int col_word = 0;
  int col_owed = 0;
  int col_budget = -1;
  longint last_word_edge = -1;
  longint last_credit_edge = -1;

  //--------------------------------------------------------------------------
  // L2 model: every burst in AW order since the last L2 reset
  //--------------------------------------------------------------------------

  Burst exp_bursts[$];
  int n_aw_off = 0;
  int n_aw_acc = 0;
  int n_w_first_off = 0;
  int n_w_acc = 0;
  int n_complete = 0;
  int n_b = 0;
  int b_q[$];
  longint b_due[$];
  int l2_aw_mode = 0;
  bit l2_w_ready = 1'b1;
  int l2_w_limit = -1;
  int b_delay = 2;
  int b_hold_index = -1;
  bit aw_stalled = 1'b0;
  logic [31:0] aw_prev_addr;
  bit w_stalled = 1'b0;
  logic [255:0] w_prev_data;
  logic [31:0] w_prev_strb;
  logic w_prev_last;
  logic [63:0] strobe_seen [int];
  longint b_edge_of [int];
  longint w2_edge_of [int];
  longint w1_edge_of [int];

  function automatic void l2_reset();
    exp_bursts.delete();
    n_aw_off = 0;
    n_aw_acc = 0;
    n_w_first_off = 0;
    n_w_acc = 0;
    n_complete = 0;
    n_b = 0;
    b_q.delete();
    b_due.delete();
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
    b_hold_index = -1;
    strobe_seen.delete();
    b_edge_of.delete();
    w2_edge_of.delete();
    w1_edge_of.delete();
  endfunction

  function automatic int owed_bursts();
    return (n_aw_off > n_w_first_off) ? n_aw_off : n_w_first_off;
  endfunction

  //--------------------------------------------------------------------------
  // Export acceptance and done
  //--------------------------------------------------------------------------

  function automatic void export_accepted(Export e, longint at);
    int size;
    open_q.push_back(e);
    if (e.ring_export()) begin
      size = (e.typ == TYPE_POS) ? POS_ENTRIES : PARAM_ENTRIES;
      e.base = ring_ptr[e.typ];
      ring_ptr[e.typ] = (ring_ptr[e.typ] + e.entries) % size;
    end
    else begin
      e.base = 0;
    end
    if (e.legal && e.typ == TYPE_COLOR)
      color_q.push_back(e);
    if (e.legal && e.typ == TYPE_MEM) begin
      burst_first_of[e.id] = exp_bursts.size();
      foreach (e.bursts[i]) begin
        e.bursts[i].owner = e;
        exp_bursts.push_back(e.bursts[i]);
      end
      e.bursts_left = e.bursts.size();
    end
  endfunction

  function automatic void check_done(longint at);
    Export e;
    longint done_at;
    longint limit;
    if (open_q.size() == 0) begin
      fail("done_valid with no export open");
      return;
    end
    e = open_q.pop_front();
    if (done_wave !== 6'(e.wave) || done_type !== 2'(e.typ) || done_error !== !e.legal ||
        done_base !== 11'(e.base))
      fail($sformatf("done of %s: wave %0d type %0d base %0d error %b, expected base %0d", e.name(), done_wave,
                     done_type, done_base, done_error, e.base));
    else
      ok();
    done_at = -1;
    if (!e.legal) begin
      done_at = e.beat_edge[15];
    end
    else if (e.typ == TYPE_COLOR) begin
      if (e.words_sent != 2 * e.size)
        fail($sformatf("done of %s after %0d of %0d words", e.name(), e.words_sent, 2 * e.size));
      else
        done_at = e.last_word_edge;
    end
    else if (e.typ == TYPE_MEM) begin
      if (e.bursts_left != 0)
        fail($sformatf("done of %s with %0d B responses missing", e.name(), e.bursts_left));
      else
        done_at = e.last_b_edge;
    end
    else begin
      if (at <= e.beat_edge[15])
        fail($sformatf("done of %s before its last beat", e.name()));
      if (deadline_of.exists(e.id)) begin
        limit = e.beat_edge[15] + 11;
        if (last_done_edge + 1 > limit)
          limit = last_done_edge + 1;
        if (at > limit)
          fail($sformatf("done of %s at %0d, last beat at %0d, previous done at %0d", e.name(), at,
                         e.beat_edge[15], last_done_edge));
      end
    end
    if (done_at >= 0) begin
      limit = done_at + 3;
      if (last_done_edge + 1 > limit)
        limit = last_done_edge + 1;
      if (at <= done_at)
        fail($sformatf("done of %s at %0d, not after it was done at %0d", e.name(), at, done_at));
      else if (at > limit)
        fail($sformatf("done of %s at %0d: done at %0d, previous done at %0d", e.name(), at, done_at,
                       last_done_edge));
      else
        ok();
    end
    last_done_edge = at;
    done_edge_of[e.id] = at;
    e.reported = 1'b1;
    dones++;
    if (e.ring_export() && reader_on)
      queue_reads(e);
    else if (e.ring_export())
      unread_q.push_back(e);
  endfunction

  //--------------------------------------------------------------------------
  // Sampling: every output is read at the falling edge and judged for the coming rising edge
  //--------------------------------------------------------------------------

  function automatic void sample();
    longint at;
    Export e;
    RingRead r;
    Burst burst;
    int k;
    int beat;
    int bad;
    at = cyc + 1;
    if (!checks_on)
      return;

    // reset gating
    if (core_rst_req) begin
      if (rf_ready !== 1'b0 || ring_req_ready !== 1'b0)
        fail("rf_ready or ring_req_ready high while the core reset is asserted");
    end
    else if (core_quiet && at <= release_edge + 1) begin
      if (rf_ready !== 1'b0 || ring_req_ready !== 1'b0)
        fail("ready high within 2 edges of the core reset release");
    end
    if (core_quiet && rst_edges >= 1) begin
      if (done_valid !== 1'b0 || ring_rsp_valid !== 1'b0 || col_valid !== 1'b0)
        fail("done, ring response or color word valid in core reset");
    end
    if (por_req && por_edges >= 1) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail("AXI valid high in the power-on reset");
    end
    if (core_quiet && !core_rst_req && (rf_ready === 1'b1 || ring_req_ready === 1'b1)) begin
      core_quiet = 1'b0;
      if (drain_active) begin
        $display("core left reset at edge %0d after the drain: %0d bursts owed, %0d B taken", at, owed_bursts(), n_b);
        if (n_b != owed_bursts())
          fail($sformatf("core left reset with %0d of %0d owed B responses taken", n_b, owed_bursts()));
        drain_active = 1'b0;
        while (exp_bursts.size() > owed_bursts())
          void'(exp_bursts.pop_back());
      end
    end

    // register-file input
    if (ready_low_edge == at && rf_ready !== 1'b0)
      fail("rf_ready high on the edge after a two-pass beat");
    if (rf_valid && rf_ready === 1'b1) begin
      e = rf_q[0];
      e.beat_edge[rf_beat] = at;
      beats_taken++;
      if (rf_beat == 0)
        export_accepted(e, at);
      if (e.two_pass(16))
        ready_low_edge = at + 1;
      rf_took = 1'b1;
    end

    // done port
    // A done or a color word leaves at the edge that raises its valid, one before it is sampled.
    if (done_valid === 1'b1)
      check_done(at - 1);
    else if (done_wave !== 0 || done_type !== 0 || done_base !== 0 || done_error !== 0)
      fail("done fields not 0 while done_valid is low");

    // ring read port
    if (ring_req_valid && ring_req_ready === 1'b1) begin
      r = req_q.pop_front();
      r.take_edge = at;
      out_q.push_back(r);
    end
    if (rsp_stalled) begin
      if (ring_rsp_valid !== 1'b1 || ring_rsp_data !== rsp_prev_data)
        fail("ring response changed while ring_rsp_ready was low");
    end
    rsp_stalled = 1'b0;
    if (ring_rsp_valid === 1'b1) begin
      if (out_q.size() == 0) begin
        fail("ring response with no request outstanding");
      end
      else if (ring_rsp_ready) begin
        r = out_q.pop_front();
        check_response(r);
        cred_pending[r.pos] += 2;
      end
      else begin
        rsp_stalled = 1'b1;
        rsp_prev_data = ring_rsp_data;
      end
    end

    // color link
    if (col_valid === 1'b1) begin
      if (col_credits <= 0)
        fail("color word sent without a credit");
      col_credits--;
      col_owed++;
      if (color_q.size() == 0) begin
        fail("color word with no color export open");
      end
      else begin
        e = color_q[0];
        bad = 0;
        for (int i = 0; i < 32; i++)
          if (e.active[32 * col_word + i] && col_data[8*i +: 8] !== e.image[32 * col_word + i])
            bad++;
        if (bad != 0 || col_wave !== 6'(e.wave) || col_target !== 3'(e.target) ||
            col_last !== (col_word == 2 * e.size - 1))
          fail($sformatf("color word %0d of %s: %0d bytes differ, last %b", col_word, e.name(), bad, col_last));
        else
          ok();
        col_word++;
        e.words_sent = col_word;
        last_word_edge = at - 1;
        if (col_word == 2 * e.size) begin
          e.last_word_edge = at - 1;
          void'(color_q.pop_front());
          col_word = 0;
        end
      end
    end
    if (col_credit) begin
      last_credit_edge = at;
      if (col_credits < 8)
        col_credits++;
    end

    // AXI write address
    if (!por_req) begin
      if (axi_awvalid === 1'b1) begin
        if (!aw_stalled) begin
          k = n_aw_off;
          n_aw_off++;
          if (drain_active && at > drain_edge + 3)
            fail("new AW offered in the AXI drain");
          if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1)
            fail("AW length, size or burst type wrong");
          if (k >= exp_bursts.size())
            fail($sformatf("AW %h with no burst expected", axi_awaddr));
          else if (axi_awaddr !== exp_bursts[k].line)
            fail($sformatf("AW %0d address %h, expected %h", k, axi_awaddr, exp_bursts[k].line));
          else
            ok();
        end
        else if (axi_awaddr !== aw_prev_addr) begin
          fail("axi_awaddr changed while waiting for axi_awready");
        end
        aw_prev_addr = axi_awaddr;
        if (axi_awready) begin
          n_aw_acc++;
          aw_stalled = 1'b0;
        end
        else begin
          aw_stalled = 1'b1;
        end
      end
      else begin
        if (aw_stalled)
          fail("axi_awvalid fell before axi_awready");
        aw_stalled = 1'b0;
      end

      // AXI write data
      if (axi_wvalid === 1'b1) begin
        beat = n_w_acc % 2;
        k = n_w_acc / 2;
        if (!w_stalled) begin
          if (beat == 0) begin
            n_w_first_off++;
            if (drain_active && at > drain_edge + 3 && k >= n_aw_off)
              fail("new W burst offered in the AXI drain");
          end
          if (n_aw_off < k + 1)
            fail($sformatf("W beat of burst %0d offered before its AW", k));
        end
        else if (axi_wdata !== w_prev_data || axi_wstrb !== w_prev_strb || axi_wlast !== w_prev_last) begin
          fail("W beat changed while waiting for axi_wready");
        end
        w_prev_data = axi_wdata;
        w_prev_strb = axi_wstrb;
        w_prev_last = axi_wlast;
        if (axi_wready) begin
          w_stalled = 1'b0;
          if (k >= exp_bursts.size()) begin
            fail("W beat with no burst expected");
          end
          else begin
            burst = exp_bursts[k];
            bad = 0;
            for (int i = 0; i < 32; i++)
              if (burst.strobe[32 * beat + i] && axi_wdata[8*i +: 8] !== burst.data[8 * (32 * beat + i) +: 8])
                bad++;
            if (bad != 0 || axi_wstrb !== burst.strobe[32 * beat +: 32] || axi_wlast !== (beat == 1))
              fail($sformatf("W beat %0d of burst %0d (line %h): %0d bytes differ, strobe %h expected %h, last %b",
                             beat, k, burst.line, bad, axi_wstrb, burst.strobe[32 * beat +: 32], axi_wlast));
            else
              ok();
            if (!strobe_seen.exists(k))
              strobe_seen[k] = '0;
            strobe_seen[k][32 * beat +: 32] = axi_wstrb;
            if (beat == 1)
              w2_edge_of[k] = at;
            else
              w1_edge_of[k] = at;
          end
          n_w_acc++;
          if (l2_w_limit > 0)
            l2_w_limit--;
        end
        else begin
          w_stalled = 1'b1;
        end
      end
      else begin
        if (w_stalled)
          fail("axi_wvalid fell before axi_wready");
        w_stalled = 1'b0;
      end

      // B: bready is owed from the edge after a burst is complete
      if (b_q.size() > 0 && b_due[0] - b_delay < at && axi_bready !== 1'b1)
        fail("axi_bready low while a B response is owed");
      if (axi_bvalid && axi_bready === 1'b1) begin
        k = b_q.pop_front();
        void'(b_due.pop_front());
        n_b++;
        b_edge_of[k] = at;
        if (k < exp_bursts.size() && exp_bursts[k].owner != null) begin
          e = exp_bursts[k].owner;
          e.bursts_left--;
          if (e.bursts_left == 0)
            e.last_b_edge = at;
        end
      end
      while (n_complete < n_aw_acc && n_w_acc >= 2 * (n_complete + 1)) begin
        b_q.push_back(n_complete);
        b_due.push_back(at + b_delay);
        n_complete++;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Driving: inputs change a quarter period after the rising edge
  //--------------------------------------------------------------------------

  function automatic void drive();
    Export e;
    RingRead r;
    int count;

    // register-file input
    if (rf_took) begin
      rf_took = 1'b0;
      rf_beat++;
      if (rf_beat == 16) begin
        void'(rf_q.pop_front());
        rf_beat = 0;
      end
    end
    rf_valid = 1'b0;
    if (!core_rst_req && rf_q.size() > 0) begin
      e = rf_q[0];
      if (rf_wait_ready && rf_ready === 1'b1)
        rf_wait_ready = 1'b0;
      if (!(e == hold_export && rf_beat == hold_beat) && !rf_wait_ready) begin
        rf_valid = 1'b1;
        rf_data = e.data[rf_beat];
        rf_desc = e.desc;
        rf_mask = e.mask[rf_beat];
        rf_last = (rf_beat == 15);
      end
    end

    // ring reader
    ring_req_valid = 1'b0;
    if (!core_rst_req && req_q.size() > 0) begin
      ring_req_valid = 1'b1;
      ring_req_pos = req_q[0].pos;
      ring_req_index = 11'(req_q[0].index);
    end
    if (out_q.size() > 0 && out_q[0].probe && !out_q[0].checked && ring_rsp_valid === 1'b1) begin
      out_q[0].checked = 1'b1;
      rsp_hold_left = 10;
      $display("edge %0d: response for pair %0d held 10 cycles, %0d read requests queued, %0d exports open, %0d to send",
               cyc, out_q[0].index, req_q.size(), open_q.size(), rf_q.size());
    end
    ring_rsp_ready = (rsp_hold_left == 0);
    if (rsp_hold_left > 0)
      rsp_hold_left--;
    cred_param_valid = 1'b0;
    cred_pos_valid = 1'b0;
    if (!core_rst_req && !core_quiet) begin
      if (cred_pending[0] > 0) begin
        count = (cred_pending[0] > 63) ? 63 : cred_pending[0];
        cred_param_valid = 1'b1;
        cred_param_count = 6'(count);
        cred_pending[0] -= count;
      end
      if (cred_pending[1] > 0) begin
        count = (cred_pending[1] > 63) ? 63 : cred_pending[1];
        cred_pos_valid = 1'b1;
        cred_pos_count = 6'(count);
        cred_pending[1] -= count;
      end
    end

    // color credits
    col_credit = 1'b0;
    if (!core_rst_req && !core_quiet && col_owed > 0 && col_budget != 0) begin
      col_credit = 1'b1;
      col_owed--;
      if (col_budget > 0)
        col_budget--;
    end

    // L2
    case (l2_aw_mode)
      0: axi_awready = 1'b1;
      1: axi_awready = (axi_wvalid === 1'b1) || (n_w_acc > 2 * n_aw_acc);
      default: axi_awready = 1'b0;
    endcase
    axi_wready = l2_w_ready && (l2_w_limit != 0);
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
    if (!por_req && b_q.size() > 0 && b_due[0] <= cyc + 1 && b_q[0] != b_hold_index)
      axi_bvalid = 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks, sampling and driving processes
  //--------------------------------------------------------------------------

  always @(posedge clk) begin
    cyc++;
    if (core_rst_req || por_req)
      checks_on = 1'b1;
    if (core_rst_req)
      rst_edges++;
    if (por_req)
      por_edges++;
    #(quarter);
    drive();
    ->drive_done;
  end

  always @(negedge clk)
    sample();

  //--------------------------------------------------------------------------
  // AHB-Lite master with a default slave: HREADY is the block's HREADYOUT only in its own data phase
  //--------------------------------------------------------------------------

  logic dut_data_phase = 1'b0;
  logic hready_sampled;
  logic hsel_sampled;
  logic [1:0] htrans_sampled;

  assign ahb_hready = dut_data_phase ? ahb_hreadyout : 1'b1;

  always @(negedge hclk) begin
    hready_sampled = ahb_hready;
    hsel_sampled = ahb_hsel;
    htrans_sampled = ahb_htrans;
  end

  always @(posedge hclk)
    if (hready_sampled)
      dut_data_phase <= hsel_sampled && htrans_sampled[1];

  // Starts with the address phase at once when now is set (the caller stands a quarter period after an edge).
  task automatic ahb_xfer(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error, input bit now = 1'b0);
    bit ready;
    bit response;
    bit previous_error;
    int waits;
    if (!now) begin
      @(posedge hclk);
      #(hquarter);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      @(posedge hclk);
    end while (!ready);
    #(hquarter);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    previous_error = 1'b0;
    forever begin
      @(negedge hclk);
      ready = ahb_hready;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (ready)
        break;
      previous_error = response;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %h never ends", addr));
        break;
      end
    end
    error = response;
    if (response && !previous_error)
      fail($sformatf("AHB ERROR to %h without its first cycle", addr));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] unused;
    bit error;
    ahb_xfer(1'b1, addr, value, unused, error);
    if (error)
      fail($sformatf("%s: write of %h to %h got ERROR", what, value, addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] care, string what);
    logic [31:0] value;
    bit error;
    ahb_xfer(1'b0, addr, 32'h0, value, error);
    if (error)
      fail($sformatf("%s: read of %h got ERROR", what, addr));
    else if ((value & care) !== (expected & care))
      fail($sformatf("%s: register %h reads %h, expected %h under %h", what, addr, value, expected, care));
    else
      ok();
  endtask

  //--------------------------------------------------------------------------
  // Test steps
  //--------------------------------------------------------------------------

  task automatic step();
    @(drive_done);
  endtask

  task automatic wait_edges(int count);
    repeat (count) step();
  endtask

  function automatic bit all_idle();
    return rf_q.size() == 0 && open_q.size() == 0 && req_q.size() == 0 && out_q.size() == 0 &&
           b_q.size() == 0 && n_b == exp_bursts.size() && cred_pending[0] == 0 && cred_pending[1] == 0 &&
           !core_quiet;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!all_idle())
      fail($sformatf("%s: not finished after %0d cycles (%0d beats queued, %0d open, %0d reads, %0d of %0d B)",
                     what, limit, rf_q.size(), open_q.size(), req_q.size() + out_q.size(), n_b,
                     exp_bursts.size()));
  endtask

  // Asserts rst_n (or por_n alone) now, a quarter period after an edge
  function automatic void core_reset_assert(bit power_on);
    if (power_on)
      por_n = 1'b0;
    else
      rst_n = 1'b0;
    core_rst_req = 1'b1;
    rst_edges = 0;
    core_quiet = 1'b1;
    rf_q.delete();
    rf_beat = 0;
    rf_took = 1'b0;
    rf_valid = 1'b0;
    ready_low_edge = -1;
    foreach (open_q[i])
      open_q[i].lost = 1'b1;
    open_q.delete();
    color_q.delete();
    col_word = 0;
    col_owed = 0;
    col_credits = 8;
    req_q.delete();
    out_q.delete();
    ring_req_valid = 1'b0;
    rsp_stalled = 1'b0;
    rsp_hold_left = 0;
    cred_pending[0] = 0;
    cred_pending[1] = 0;
    ring_ptr[0] = 0;
    ring_ptr[1] = 0;
    foreach (exp_bursts[i])
      exp_bursts[i].owner = null;
    if (power_on) begin
      por_req = 1'b1;
      por_edges = 0;
      drain_active = 1'b0;
      l2_reset();
      axi_bvalid = 1'b0;
    end
    else if (!drain_active) begin
      drain_active = 1'b1;
      drain_edge = cyc + 1;
    end
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    por_n = 1'b1;
    core_rst_req = 1'b0;
    por_req = 1'b0;
    release_edge = cyc + 1;
  endfunction

  task automatic core_reset(bit power_on, int edges);
    core_reset_assert(power_on);
    wait_edges(edges);
    core_reset_release();
  endtask

  // Start of every run: all resets from a random state, at more than their minimum length
  task automatic power_up(bit por_alone);
    step();
    hresetn = 1'b0;
    por_n = 1'b0;
    rst_n = por_alone ? 1'b1 : 1'b0;
    core_reset_assert(1'b1);
    wait_edges(12);
    core_reset_release();
    hresetn = 1'b1;
    wait_edges(4);
  endtask

  task automatic wait_until_rf_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!(rf_ready === 1'b1 && !core_rst_req) && waited < limit) begin
      step();
      waited++;
    end
    if (rf_ready !== 1'b1)
      fail($sformatf("%s: rf_ready not high after %0d cycles", what, limit));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Protocol-model counterexample 1: the last pair of an export is held 10 cycles under sustained writes
  task automatic run_credit_hold();
    Export e;
    Export waiting;
    int waited;

    // The ring is filled with the reader stopped, so the next export waits for the credits of export 0.
    reader_on = 1'b0;
    for (int i = 0; i < 32; i++)
      void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    waiting = send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0);
    waited = 0;
    while (dones < 32 && waited < 2000) begin
      step();
      waited++;
    end
    wait_edges(40);
    if (dones != 32 || waiting.reported)
      fail($sformatf("%0d exports reported with the ring full, expected 32", dones));
    hold_read_of[unread_q[0].id] = 1'b1;
    hold_read_of[unread_q[1].id] = 1'b1;
    reader_on = 1'b1;
    while (unread_q.size() > 0)
      queue_reads(unread_q.pop_front());
    wait_idle(4000, "full ring read back with held responses");
    if (!done_edge_of.exists(waiting.id))
      fail("export waiting for ring space never reported");

    // sustained writes while held responses wait
    for (int i = 0; i < 24; i++) begin
      e = send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0);
      if (i == 2 || i == 9 || i == 20)
        hold_read_of[e.id] = 1'b1;
    end
    for (int i = 0; i < 6; i++)
      void'(send(TYPE_POS, FMT_FP32, 4'hF, 32'h0, 0));
    wait_idle(8000, "sustained parameter exports with held responses");
  endtask

  // Protocol-model counterexample 2: L2 takes AW only while W data is offered or held without an address
  task automatic run_w_first();
    Export memory;
    int start_aw;
    l2_aw_mode = 1;
    memory = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0004_0000, 0);
    for (int i = 0; i < 33; i++)
      void'(send(TYPE_PARAM, FMT_FP32, 4'h1, 32'h0, 0));
    wait_idle(6000, "W-first L2, memory export then 33 parameter exports");

    // again with rst_n in the cycle after axi_awvalid rises
    memory = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0005_0000, 0);
    void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    start_aw = 0;
    while (axi_awvalid !== 1'b1 && start_aw < 500) begin
      step();
      start_aw++;
    end
    if (axi_awvalid !== 1'b1)
      fail("no AW offered for the memory export");
    step();
    core_reset(1'b0, 10);
    wait_until_rf_ready(2000, "drain against a W-first L2");
    memory = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0006_0040, 0);
    void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    wait_idle(3000, "exports after the drain");
    l2_aw_mode = 0;
  endtask

  // Protocol-model counterexamples 4 and 3: done timing of discarded, color and memory exports
  task automatic run_done_timing();
    Export color;
    Export memory;
    Export dropped;
    Export e;
    int latency;
    longint pulse_edge;
    longint target;
    int waited;

    // lone discarded exports from idle, one of each illegal field
    e = make_export(TYPE_PARAM, 7, 4'hF, SWZ_XYZW, 32'h0, 0);
    rf_q.push_back(e);
    wait_idle(200, "discarded export from idle");
    if (done_edge_of[e.id] - e.beat_edge[15] > 3)
      fail("discarded export reported more than 3 edges after its last beat");
    e = make_export(TYPE_COLOR, FMT_UNORM8, 4'h0, SWZ_XYZW, 32'h0, 0);
    rf_q.push_back(e);
    wait_idle(200, "discarded color export from idle");
    e = make_export(TYPE_POS, FMT_FP16, 4'hF, 12'b110_010_001_000, 32'h0, 0);
    rf_q.push_back(e);
    wait_idle(200, "discarded position export from idle");
    e = make_export(TYPE_MEM, FMT_FP32, 4'hF, SWZ_XYZW, 32'h0000_1002, 0);
    rf_q.push_back(e);
    wait_idle(200, "discarded memory export from idle");
    reg_expect(REG_ERR, 32'h1, 32'hF, "ERR.DESC after discarded exports");
    reg_write(REG_ERR, 32'hF, "clear ERR");

    // credit-to-word latency of a waiting color word
    col_budget = 0;
    color = send(TYPE_COLOR, FMT_FP32, 4'hF, 32'h0, 0);
    waited = 0;
    while (waited < 60 || cyc - last_word_edge < 30) begin
      step();
      waited++;
    end
    col_budget = 1;
    step();
    pulse_edge = cyc + 1;
    wait_edges(2);
    col_budget = 0;
    waited = 0;
    while (last_word_edge < pulse_edge && waited < 50) begin
      step();
      waited++;
    end
    latency = int'(last_word_edge - pulse_edge);
    $display("color word sent %0d edges after its credit", latency);
    col_budget = -1;
    wait_idle(500, "calibration color export");

    // Counterexample 3: C, M and D back to back, C's last word and M's last B released on D's last beat
    col_budget = 0;
    col_owed = 0;
    color = make_export(TYPE_COLOR, FMT_FP32, 4'hF, SWZ_XYZW, 32'h0, 0);
    memory = make_export(TYPE_MEM, FMT_FP32, 4'hF, SWZ_XYZW, 32'h0009_0000, 0);
    dropped = make_export(TYPE_PARAM, 6, 4'hF, SWZ_XYZW, 32'h0, 0);
    rf_q.push_back(color);
    rf_q.push_back(memory);
    rf_q.push_back(dropped);
    hold_export = dropped;
    hold_beat = 15;
    col_budget = 23;
    b_hold_index = exp_bursts.size() + 15;
    waited = 0;
    while (!(color.words_sent == 31 && dropped.beat_edge[14] >= 0 && n_complete > b_hold_index &&
             n_b == b_hold_index) && waited < 3000) begin
      step();
      waited++;
    end
    if (waited >= 3000)
      fail("three-done case did not reach its held state");
    wait_edges(30);
    // The credit is set up two cycles ahead, so that it is sampled at target - latency.
    target = cyc + latency + 4;
    while (cyc < target - latency - 2)
      step();
    col_budget = 1;
    while (cyc < target - 1)
      step();
    // now a quarter period before target: offer D's last beat and M's last B
    if (rf_ready !== 1'b1)
      fail("rf_ready low before the discarded export's last beat");
    hold_export = null;
    hold_beat = -1;
    rf_valid = 1'b1;
    rf_data = dropped.data[15];
    rf_desc = dropped.desc;
    rf_mask = dropped.mask[15];
    rf_last = 1'b1;
    b_hold_index = -1;
    axi_bvalid = 1'b1;
    step();
    col_budget = -1;
    wait_idle(500, "three exports done together");
    if (color.last_word_edge != target || memory.last_b_edge != target || dropped.beat_edge[15] != target)
      fail($sformatf("three-done case not aligned: word %0d, B %0d, beat %0d, target %0d", color.last_word_edge,
                     memory.last_b_edge, dropped.beat_edge[15], target));
    if (done_edge_of[memory.id] != done_edge_of[color.id] + 1 ||
        done_edge_of[dropped.id] != done_edge_of[memory.id] + 1)
      fail($sformatf("dones of C, M and D at %0d, %0d and %0d, not consecutive", done_edge_of[color.id],
                     done_edge_of[memory.id], done_edge_of[dropped.id]));
    else
      ok();
  endtask

  // Protocol-model counterexample 5 and unaligned memory exports of several sizes
  task automatic run_unaligned();
    Export memory;
    int first;
    memory = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0000_1020, 0);
    first = exp_bursts.size();
    for (int i = 0; i < 40; i++)
      void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    wait_idle(8000, "unaligned memory export then 40 parameter exports");
    if (exp_bursts.size() != 17 || !strobe_seen.exists(0) || !strobe_seen.exists(16)) begin
      fail("memory export at 0x1020 did not write 17 bursts");
    end
    else begin
      if (exp_bursts[0].line != 32'h1000 || strobe_seen[0] !== {32'hFFFF_FFFF, 32'h0})
        fail($sformatf("line %h strobes %h, expected bytes 32 to 63", exp_bursts[0].line, strobe_seen[0]));
      if (exp_bursts[16].line != 32'h1400 || strobe_seen[16] !== {32'h0, 32'hFFFF_FFFF})
        fail($sformatf("line %h strobes %h, expected bytes 0 to 31", exp_bursts[16].line, strobe_seen[16]));
    end

    // more unaligned exports back to back, with inactive threads
    void'(send(TYPE_MEM, FMT_FP32, 4'h7, 32'h0000_2024, 0));
    memory = send(TYPE_MEM, FMT_FP16, 4'h7, 32'h0000_3108, 2);
    memory.mask[3] = 4'b0101;
    memory.mask[9] = 4'b0000;
    repack(memory);
    void'(send(TYPE_MEM, FMT_UNORM8, 4'h1, 32'h0000_40FC, 2));
    void'(send(TYPE_MEM, FMT_SNORM16, 4'h3, 32'hFFFF_FFE0, 0));
    void'(send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0000_5000, 0));
    wait_idle(3000, "unaligned memory exports");
  endtask

  // Protocol-model counterexample 6 and the drain cases of design review rows 16 and 18
  task automatic run_axi_reset();
    Export e;
    int waited;
    int burst;

    // rst_n in the cycle after the second W beat, B held 20 cycles
    for (int round = 0; round < 2; round++) begin
      b_delay = 22;
      if (round == 1)
        l2_w_limit = 1;
      e = send(TYPE_MEM, FMT_UNORM8, 4'h1, 32'h0000_8000 + 32'(round) * 32'h100, 2);
      burst = exp_bursts.size();
      waited = 0;
      while (n_w_acc < 2 * burst + 2 - round && waited < 500) begin
        step();
        waited++;
      end
      if (waited >= 500)
        fail("W beats of the single-line export never taken");
      core_reset_assert(1'b0);
      if (round == 1) begin
        wait_edges(4);
        l2_w_limit = -1;
        wait_edges(6);
      end
      else begin
        wait_edges(10);
      end
      core_reset_release();
      rf_wait_ready = 1'b1;
      b_delay = 2;
      e = send(TYPE_MEM, FMT_UNORM8, 4'h3, 32'h0000_9000 + 32'(round) * 32'h100, 2);
      void'(send(TYPE_PARAM, FMT_FP16, 4'h7, 32'h0, 0));
      wait_idle(1000, $sformatf("export after the drain, round %0d", round));
      if (b_edge_of.exists(burst) && e.beat_edge[0] >= 0 && e.beat_edge[0] <= b_edge_of[burst])
        fail("export accepted before the drained burst's B was taken");
      reg_expect(REG_ERR, 32'h0, 32'hF, "ERR after the drain");
    end

    // AW not taken while L2 has both W beats, then rst_n
    l2_aw_mode = 2;
    burst = exp_bursts.size();
    e = send(TYPE_MEM, FMT_UNORM8, 4'h1, 32'h0000_A000, 2);
    waited = 0;
    while (n_w_acc < 2 * burst + 2 && waited < 500) begin
      step();
      waited++;
    end
    wait_edges(3);
    if (axi_awvalid !== 1'b1)
      fail("AW not offered while its W beats were taken");
    core_reset_assert(1'b0);
    wait_edges(10);
    core_reset_release();
    wait_edges(12);
    if (axi_awvalid !== 1'b1)
      fail("AW withdrawn in the drain before it was accepted");
    l2_aw_mode = 0;
    e = send(TYPE_MEM, FMT_UNORM8, 4'h3, 32'h0000_B000, 2);
    wait_idle(1000, "exports after a drain with AW held");

    // partial strobes, AW accepted, W held, then rst_n
    l2_w_ready = 1'b0;
    e = make_export(TYPE_MEM, FMT_FP16, 4'h7, SWZ_XYZW, 32'h0000_C000, 2);
    for (int b = 0; b < 16; b++)
      e.mask[b] = 4'(b * 5 + 3);
    e.mask[0] = 4'b1010;
    repack(e);
    rf_q.push_back(e);
    burst = exp_bursts.size();
    waited = 0;
    while (n_aw_acc < burst + 1 && waited < 500) begin
      step();
      waited++;
    end
    if (n_aw_acc < burst + 1)
      fail("AW of the partial burst not accepted");
    wait_edges(4);
    core_reset_assert(1'b0);
    wait_edges(5);
    l2_w_ready = 1'b1;
    wait_edges(5);
    core_reset_release();
    e = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0000_D020, 0);
    void'(send(TYPE_PARAM, FMT_UNORM8, 4'h7, 32'h0, 2));
    wait_idle(2000, "exports after a drain with partial strobes");
    reg_expect(REG_ERR, 32'h0, 32'hF, "ERR after the drains");
  endtask

  // por_n alone from power-up and in mid-traffic (design review row 13), and an AHB write in the first
  // cycle after hresetn with HREADY from the default slave (row 15)
  task automatic run_por_ahb();
    Export e;
    logic [31:0] unused;
    bit error;
    int waited;
    int first;

    void'(send(TYPE_MEM, FMT_FP16, 4'hF, 32'h0000_0100, 0));
    void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    wait_idle(1000, "exports after power-up with por_n alone");

    // por_n alone with bursts under way and B responses owed
    b_delay = 40;
    first = n_complete;
    for (int i = 0; i < 3; i++) begin
      void'(send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0001_0000 + 32'(i) * 32'h400, 0));
      void'(send(TYPE_PARAM, FMT_FP32, 4'h3, 32'h0, 0));
    end
    waited = 0;
    while (n_complete < first + 6 && waited < 500) begin
      step();
      waited++;
    end
    if (n_b >= n_complete)
      fail("no B response owed when por_n asserts");
    core_reset(1'b1, 9);
    waited = 0;
    while (rf_ready !== 1'b1 && waited < 20) begin
      step();
      waited++;
    end
    if (rf_ready !== 1'b1)
      fail("rf_ready not high 20 cycles after por_n, as if a B response were awaited");
    b_delay = 2;
    void'(send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0002_0000, 0));
    void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0));
    void'(send(TYPE_MEM, FMT_UNORM16, 4'h3, 32'h0002_1010, 0));
    wait_idle(2000, "exports after por_n in mid-traffic");

    // hresetn alone, then a write to CTRL whose address phase ends in the first hclk cycle after release
    @(posedge hclk);
    #(hquarter);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(hquarter);
    hresetn = 1'b1;
    ahb_xfer(1'b1, REG_CTRL, 32'h0, unused, error, 1'b1);
    if (error)
      fail("write to CTRL in the first hclk cycle after hresetn got ERROR");
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL written in the first cycle after hresetn");
    e = send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 0);
    wait_edges(40);
    if (e.beat_edge[0] >= 0)
      fail("export accepted while CTRL.ENABLE is 0");
    reg_write(REG_CTRL, 32'h1, "enable");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL enabled again");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_idle(1000, "export after CTRL.ENABLE returns");
  endtask

  // FP16 of every exponent from 97 to 114 with ties and carries, and partial-entry merges
  task automatic run_fp16_merge();
    logic [31:0] values[$];
    Export e;
    int guard;
    int n;
    int shapes [12][3];

    for (int exponent = 97; exponent <= 114; exponent++) begin
      guard = (exponent <= 112) ? 125 - exponent : 12;
      for (int i = 0; i <= 22; i++) begin
        values.push_back({1'b0, 8'(exponent), 23'(1) << i});
        if (guard <= 22 && guard != i)
          values.push_back({1'b1, 8'(exponent), (23'(1) << i) | (23'(1) << guard)});
      end
      if (guard <= 22) begin
        values.push_back({1'b0, 8'(exponent), 23'(1) << guard});
        values.push_back({1'b1, 8'(exponent), 23'(1) << guard});
        values.push_back({1'b0, 8'(exponent), (23'(1) << guard) - 23'(1)});
        if (guard < 22)
          values.push_back({1'b0, 8'(exponent), (23'(1) << guard) | (23'(1) << (guard + 1))});
      end
      values.push_back({1'b0, 8'(exponent), 23'h7F_FFFF});
      values.push_back({1'b1, 8'(exponent), 23'h7F_F000});
      values.push_back({1'b0, 8'(exponent), 23'h0});
    end
    // every lane converts every value: beat b carries one value in all 16 lanes
    n = 0;
    while (n < values.size()) begin
      e = make_export(TYPE_PARAM, FMT_FP16, 4'hF, SWZ_XYZW, 32'h0, 0);
      for (int b = 0; b < 16; b++) begin
        e.data[b] = {16{values[(n + b) % values.size()]}};
      end
      repack(e);
      deadline_of[e.id] = 1'b1;
      rf_q.push_back(e);
      n += 16;
    end
    wait_idle(6000, "FP16 conversion corners");

    // each partial layout right behind a pass that leaves every byte of its slots set
    shapes = '{'{TYPE_PARAM, FMT_UNORM8, 4'h1}, '{TYPE_PARAM, FMT_UNORM8, 4'h7}, '{TYPE_PARAM, FMT_FP16, 4'h7},
               '{TYPE_PARAM, FMT_UNORM16, 4'h1}, '{TYPE_PARAM, FMT_FP32, 4'h7}, '{TYPE_POS, FMT_UNORM8, 4'h7},
               '{TYPE_POS, FMT_SNORM16, 4'h7}, '{TYPE_POS, FMT_FP32, 4'h7}, '{TYPE_COLOR, FMT_UNORM8, 4'h7},
               '{TYPE_COLOR, FMT_FP16, 4'h7}, '{TYPE_MEM, FMT_UNORM8, 4'h7}, '{TYPE_MEM, FMT_FP16, 4'h7}};
    for (int i = 0; i < 12; i++) begin
      void'(send(TYPE_PARAM, FMT_FP32, 4'hF, 32'h0, 1));
      e = send(shapes[i][0], shapes[i][1], shapes[i][2], 32'h0000_6004 + 32'(i) * 32'h400, 2);
    end
    wait_idle(4000, "partial entries behind full passes");
  endtask

  // With L2 stalled, E1 issues a memory pass while three of the 64 burst rows are free, so the four aligned
  // exports (64 lines) may stop short by at most 2 lines once no pass is in flight.
  task automatic run_mem_stall();
    Export exports [4];
    longint last_taken;
    int waited;
    l2_aw_mode = 2;
    l2_w_ready = 1'b0;
    for (int i = 0; i < 4; i++)
      exports[i] = send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0010_0000 + 32'(i) * 32'h400, 0);
    last_taken = beats_taken;
    waited = 0;
    while (waited < 300) begin
      step();
      waited++;
      if (beats_taken != last_taken) begin
        last_taken = beats_taken;
        waited = 0;
      end
    end
    $display("memory beats taken with L2 stalled: %0d", beats_taken);
    if (beats_taken < 62)
      fail($sformatf("only %0d memory beats (lines) taken with L2 stalled, the 64-row burst store takes 62 or more",
                     beats_taken));
    if (dones != 0)
      fail("memory export reported with its B responses outstanding");
    l2_aw_mode = 0;
    l2_w_ready = 1'b1;
    wait_idle(3000, "memory exports after L2 resumes");

    // a long stream with slow B responses
    b_delay = 30;
    for (int i = 0; i < 10; i++)
      void'(send(TYPE_MEM, FMT_FP32, 4'hF, 32'h0020_0000 + 32'(i) * 32'h400 + 32'(i % 2) * 32'h20, 0));
    wait_idle(4000, "stream of memory exports");
    b_delay = 2;
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    quarter = period / 4.0;
    hperiod = period * 2.5;
    hquarter = hperiod / 4.0;
    rng = new(longint'(seed) * 7919 + 17);
    rst_n = (test_name == "por_ahb");
    $display("directed test %s seed %0d clk %.3f ns hclk %.3f ns", test_name, seed, period, hperiod);
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(period * 0.3);
        forever #(hperiod / 2.0) hclk = ~hclk;
      end
    join_none
    power_up(test_name == "por_ahb");
    case (test_name)
      "credit_hold": run_credit_hold();
      "w_first": run_w_first();
      "done_timing": run_done_timing();
      "unaligned": run_unaligned();
      "axi_reset": run_axi_reset();
      "por_ahb": run_por_ahb();
      "fp16_merge": run_fp16_merge();
      "mem_stall": run_mem_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    finish_run();
  end

  function automatic void finish_run();
    $display("checks passed: %0d, dones: %0d, clk cycles: %0d", checks, dones, cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Watchdog
  initial begin
    real watchdog_period;
    watchdog_period = 1.0;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * 60000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
