`timescale 1ns/1ps
// Self-checking top-level testbench of alvine_exp
module alvine_exp_tb;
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
  logic ring_rsp_ready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_data(rf_data),
    .rf_desc(rf_desc),
    .rf_mask(rf_mask),
    .rf_last(rf_last),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_pos(ring_req_pos),
    .ring_req_index(ring_req_index),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_data(ring_rsp_data),
    .done_valid(done_valid),
    .done_wave(done_wave),
    .done_type(done_type),
    .done_base(done_base),
    .done_error(done_error),
    .cred_param_valid(cred_param_valid),
    .cred_param_count(cred_param_count),
    .cred_pos_valid(cred_pos_valid),
    .cred_pos_count(cred_pos_count),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_target(col_target),
    .col_wave(col_wave),
    .col_last(col_last),
    .col_credit(col_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERR = 8'h0C;
  localparam logic [7:0] REG_ERR_WAVE = 8'h10;
  localparam logic [7:0] REG_PARAM_FREE = 8'h14;
  localparam logic [7:0] REG_POS_FREE = 8'h18;
  localparam logic [7:0] REG_DONE_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4145_5850;

  localparam int ERR_DESC = 0;
  localparam int ERR_LAST = 1;
  localparam int ERR_AXI = 2;
  localparam int ERR_CREDIT = 3;

  localparam logic [11:0] SWZ_IDENTITY = 12'b011_010_001_000;

  // Wait states of core-register accesses, from the interface's table
  localparam int READ_WAITS_MIN = 3;
  localparam int READ_WAITS_MAX = 4;
  localparam int WRITE_WAITS_MIN = 4;
  localparam int WRITE_WAITS_MAX = 6;
  localparam int WRITE_WAITS_BACK_TO_BACK_MAX = 8;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.1;
  real watchdog_ns = 200000.0;
  Rng rng;

  int errors = 0;
  longint checks = 0;

  // Clock and reset state, counted in rising edges
  longint cyc = 0;
  realtime last_clk_edge = -1.0;
  realtime last_reset_change = -1.0;
  realtime last_hclk_edge = -1.0;
  bit hresetn_was_low = 1'b1;
  bit clocks_on = 1'b0;
  bit core_rst_edge = 1'b1;
  bit por_edge = 1'b1;
  bit hrst_edge = 1'b1;
  bit checks_on = 1'b0;
  bit hchecks_on = 1'b0;

  // Core reset and AXI drain
  bit model_in_reset = 1'b1;
  bit l2_in_reset = 1'b1;
  int edges_since_release = 0;
  bit drain_active = 1'b0;
  longint drain_start_edge = 0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  longint last_axi_error_edge = -100;
  bit err_axi_uncertain = 1'b0;

  // Register model
  logic [31:0] m_ctrl = 32'h1;
  logic [3:0] m_err = '0;
  logic [5:0] m_err_wave = '0;
  int m_err_waves [$];
  bit err_wave_ambiguous = 1'b0;
  longint last_wave_event_edge = -1000;
  longint m_done_count = 0;
  int m_param_free = PARAM_ENTRIES;
  int m_pos_free = POS_ENTRIES;
  longint alloc_param_total = 0;
  longint reported_param_total = 0;
  longint cred_param_total = 0;
  bit enable_off_settled = 1'b0;
  bit enable_hold_expected = 1'b0;
  longint err_set_edge [4];

  // Register-file input and open exports
  Export send_q [$];
  Export tx_export;
  int tx_beat = 0;
  int tx_gap = 0;
  bit ready_low_due = 1'b0;
  int lanes = 0;
  bit lanes_probe = 1'b0;
  int export_count = 0;
  int param_ptr = 0;
  int pos_ptr = 0;
  bit deadline_mode = 1'b0;
  bit probe_mode = 1'b0;
  int probe_pct = 100;
  Export done_q [$];
  Export ring_history [$];
  Export last_done_param;
  longint last_done_param_edge = -1;
  longint last_report_edge = -100;
  longint last_progress_edge = 0;
  Export measured [$];
  bit measure_on = 1'b0;

  // Issue at E1 as the ports show it. Beats leave for E1 in acceptance order, one pass
  // an edge, and the first beat of a ring export waits there until the free count
  // covers its entries. Credits reach the free count on the edge after they arrive.
  Export issue_q [$];
  longint e1_free_edge = 0;
  int alloc_param_free = PARAM_ENTRIES;
  int alloc_pos_free = POS_ENTRIES;
  int arrived_param_credit = 0;
  int arrived_pos_credit = 0;
  int space_waits = 0;
  longint space_wait_max = 0;
  int probes_from_acceptance = 0;
  int probes_from_issue = 0;
  bit done_queue_wait_seen = 1'b0;

  // Ring writes as the bank models report them. A beat's last entry is judged when
  // E1 can be followed from the ports: no older color or memory export is open, and
  // no first beat waits for the done queue.
  RingWriteCheck write_checks [$];
  int bank_codes [string];
  int write_checks_from_acceptance = 0;
  int write_checks_from_issue = 0;
  int write_beats_untimed = 0;
  int write_delays [2][int];

  // Ring reader and its credits
  localparam int READ_ALL = 0;
  localparam int READ_SAMPLE = 1;
  localparam int READ_NONE = 2;

  int reader_mode = READ_ALL;
  int read_gap_pct = 0;
  int rsp_ready_mode = 0;
  int rsp_ready_pct = 100;
  bit reader_single = 1'b0;
  bit credit_hold = 1'b0;
  int credit_pct = 100;
  int credit_max = 63;
  RingRead read_q [$];
  RingRead probe_q [$];
  RingRead read_current;
  RingRead read_out [$];
  Export credit_q_param [$];
  Export credit_q_pos [$];
  int owed_param = 0;
  int owed_pos = 0;
  int manual_param [$];
  int manual_pos [$];
  bit rsp_hold_prev = 1'b0;
  logic [255:0] rsp_data_prev;
  longint read_latency_max = 0;

  // Bank waits of ring reads, by the ring writes that could be in flight while a
  // request waited: none, only FP32 vec4 parameter exports, or any other
  localparam int WRITES_NONE = 0;
  localparam int WRITES_FP32_VEC4 = 1;
  localparam int WRITES_OTHER = 2;

  int read_out_writes [$];
  bit rsp_stalled = 1'b0;
  longint last_rsp_take_edge = -1;
  int read_waits [3][int];
  int read_waits_unjudged = 0;

  // Color receiver
  Export color_q [$];
  int col_word = 0;
  int col_credits = 8;
  longint col_returns [$];
  int col_delay_min = 0;
  int col_delay_max = 3;
  bit col_hold = 1'b0;
  int col_extra = 0;
  bit col_pulse = 1'b0;

  // L2 model
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_NEVER = 3;
  localparam int READY_TOGGLE_INVERTED = 4;

  Burst axi_list [$];
  int aw_next = 0;
  int w_next = 0;
  int b_next = 0;
  int w_beat = 0;
  int aw_ready_mode = READY_ALWAYS;
  int w_ready_mode = READY_ALWAYS;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_delay_min = 1;
  int b_delay_max = 4;
  bit b_hold = 1'b0;
  int b_error_pct = 0;
  int b_force_errors = 0;
  bit aw_hold_prev = 1'b0;
  logic [31:0] aw_addr_prev;
  bit w_hold_prev = 1'b0;
  logic [255:0] w_data_prev;
  logic [31:0] w_strb_prev;
  logic w_last_prev;
  longint w_handshakes = 0;
  longint last_w_edge = 0;
  bit b_handshake = 1'b0;
  int w_budget = -1;

  // The bus HREADY comes from the slave that owns the data phase, or from the
  // default slave when none does, as on a real interconnect.
  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  AhbTransfer ahb_q [$];
  AhbTransfer ahb_address;
  AhbTransfer ahb_data;
  int ahb_owner = OWNER_NONE;
  bit other_ready = 1'b1;
  int other_waits = 0;
  bit ahb_error_first = 1'b0;
  bit ahb_advance = 1'b0;
  int ahb_idle_pct = 30;
  int ahb_idle_sel_pct = 30;
  int other_pct = 0;
  int ahb_max_waits = 64;

  // Core reset intervals seen by the register slave
  realtime window_assert [$];
  realtime fabric_release_time = 0.0;
  realtime last_core_access_end = -1000.0;
  realtime window_leave [$];

  // Stimulus kinds
  localparam int DATA_MIXED = 0;
  localparam int DATA_SPECIAL = 1;
  localparam int DATA_RAW = 2;
  localparam int DATA_ROUNDING = 3;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_SOME = 1;
  localparam int GAPS_MANY = 2;

  localparam int MASKS_FULL = 0;
  localparam int MASKS_RANDOM = 1;

  // A done parameter export whose entries the reader still holds, read in the first
  // cycles after a core reset: ring contents survive the reset.
  Export survivor;

  function automatic void finish_run();
    report_read_waits();
    report_probes();
    report_write_checks();
    if (errors == 0) begin
      $display("checks passed: %0d, clk cycles: %0d", checks, cyc);
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
    if (errors >= 8)
      finish_run();
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // Clocks
  // Each clock process samples the ports 1 ps before its rising edge and drives
  // the bench's inputs a quarter period after it.

  initial begin : clock_core
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0 - 0.001);
      clk_sample();
      #0.001;
      core_rst_edge = !rst_n || !por_n;
      por_edge = !por_n;
      last_clk_edge = $realtime;
      clk = 1'b1;
      cyc++;
      if (core_rst_edge)
        checks_on = 1'b1;
      #(clk_period / 4.0);
      clk_drive();
      #(clk_period / 4.0);
      clk = 1'b0;
    end
  end

  initial begin : clock_fabric
    wait (clocks_on);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0 - 0.001);
      hclk_sample();
      #0.001;
      hrst_edge = !hresetn;
      if (!hrst_edge && hresetn_was_low)
        fabric_release_time = last_hclk_edge;
      hresetn_was_low = hrst_edge;
      last_hclk_edge = $realtime;
      hclk = 1'b1;
      if (hrst_edge)
        hchecks_on = 1'b1;
      #(hclk_period / 4.0);
      hclk_drive();
      #(hclk_period / 4.0);
      hclk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // rf_ready has no combinational path from the inputs except the reset gating
  always @(rf_ready) begin
    if (checks_on && $realtime != last_clk_edge && $realtime != last_reset_change)
      fail("rf_ready changed between clock edges without a reset change");
  end

  //--------------------------------------------------------------------------
  // Core reset state
  //--------------------------------------------------------------------------

  function automatic bit core_rst_now();
    return !rst_n || !por_n;
  endfunction

  // Lost exports are those open when a core reset reached its first edge.
  function automatic void core_model_reset(bit power_on);
    if (tx_export != null && tx_beat > 0) begin
      tx_export = null;
      tx_beat = 0;
    end
    foreach (done_q[i])
      done_q[i].lost = 1'b1;
    done_q.delete();
    color_q.delete();
    col_word = 0;
    col_credits = 8;
    col_returns.delete();
    col_extra = 0;
    reader_reset();
    issue_reset();
    write_checks.delete();
    ready_low_due = 1'b0;
    param_ptr = 0;
    pos_ptr = 0;
    m_param_free = PARAM_ENTRIES;
    m_pos_free = POS_ENTRIES;
    alloc_param_total = 0;
    reported_param_total = 0;
    cred_param_total = 0;
    m_ctrl = 32'h1;
    m_err = '0;
    m_err_wave = '0;
    m_err_waves.delete();
    err_wave_ambiguous = 1'b0;
    m_done_count = 0;
    last_report_edge = -100;
    enable_off_settled = 1'b0;
    err_axi_uncertain = (cyc - last_axi_error_edge) < 6;
    if (power_on) begin
      l2_reset();
      drain_active = 1'b0;
    end
    else begin
      drain_active = 1'b1;
      drain_start_edge = cyc;
    end
  endfunction

  function automatic void reset_bookkeeping();
    if (core_rst_edge && !model_in_reset) begin
      model_in_reset = 1'b1;
      core_model_reset(por_edge);
    end
    if (por_edge && !l2_in_reset) begin
      l2_reset();
      drain_active = 1'b0;
    end
    if (por_edge)
      l2_in_reset = 1'b1;
    else if (por_n)
      l2_in_reset = 1'b0;
    if (core_rst_edge)
      edges_since_release = 0;
    else if (edges_since_release < 1000000)
      edges_since_release++;
    if (!core_rst_now() && model_in_reset)
      model_in_reset = 1'b0;
  endfunction

  // Ports of the core domain during and right after a core reset
  function automatic void reset_output_checks();
    if (!checks_on)
      return;
    if (core_rst_edge) begin
      if (done_valid !== 1'b0)
        fail("done_valid not low in reset");
      if (ring_rsp_valid !== 1'b0)
        fail("ring_rsp_valid not low in reset");
      if (col_valid !== 1'b0)
        fail("col_valid not low in reset");
      pass_check();
    end
    if (por_edge) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail("axi_awvalid or axi_wvalid not low in power-on reset");
      pass_check();
    end
    if (core_rst_now() || edges_since_release <= 1 || drain_active) begin
      if (rf_ready !== 1'b0 || ring_req_ready !== 1'b0)
        fail($sformatf("rf_ready %b ring_req_ready %b %s", rf_ready, ring_req_ready,
                       core_rst_now() ? "in reset" : drain_active ? "in the AXI drain" :
                       $sformatf("%0d edges after reset release", edges_since_release)));
      else
        pass_check();
    end
  endfunction

  function automatic void clk_sample();
    if (!checks_on)
      return;
    reset_bookkeeping();
    close_core_window();
    reset_output_checks();
    monitor_rf();
    monitor_color();
    monitor_done();
    monitor_ring();
    monitor_ring_writes();
    monitor_axi();
    monitor_credits();
    issue_update();
    drain_update();
    progress_watch();
  endfunction

  function automatic void clk_drive();
    drive_rf();
    drive_ring();
    drive_credits();
    drive_color();
    drive_axi();
  endfunction

  //--------------------------------------------------------------------------
  // Register model
  //--------------------------------------------------------------------------

  function automatic void err_event(int index, int wave);
    if (!m_err[index])
      err_set_edge[index] = cyc;
    m_err[index] = 1'b1;
    if (index != ERR_CREDIT) begin
      if (cyc - last_wave_event_edge < 64 && 6'(wave) != m_err_wave)
        err_wave_ambiguous = 1'b1;
      else
        err_wave_ambiguous = 1'b0;
      m_err_wave = 6'(wave);
      m_err_waves.push_back(wave);
      last_wave_event_edge = cyc;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Register-file input and export scoreboard
  //--------------------------------------------------------------------------

  function automatic void drive_rf();
    if (tx_export == null && send_q.size() > 0 && !core_rst_now()) begin
      tx_export = send_q.pop_front();
      tx_beat = 0;
      tx_gap = tx_export.gap[0];
    end
    if (tx_export != null && tx_gap == 0) begin
      rf_valid = 1'b1;
      rf_data = tx_export.data[tx_beat];
      rf_desc = tx_export.desc;
      rf_mask = tx_export.mask[tx_beat];
      rf_last = tx_export.last[tx_beat];
    end
    else begin
      if (tx_export != null)
        tx_gap--;
      rf_valid = 1'b0;
      rf_data = rng.bits512();
      rf_desc = 62'(rng.next64());
      rf_mask = 4'(rng.u32());
      rf_last = rng.chance(20);
    end
  endfunction

  function automatic void monitor_rf();
    bit ready;
    if (rf_ready !== 1'b0 && rf_ready !== 1'b1 && !core_rst_now())
      fail("rf_ready unknown");
    ready = (rf_ready === 1'b1);
    if (lanes_probe) begin
      lanes_probe = 1'b0;
      lanes = ready ? 16 : 8;
      $display("packer lanes learned at the ports: %0d", lanes);
    end
    if (ready_low_due) begin
      ready_low_due = 1'b0;
      if (ready && !core_rst_now())
        fail("rf_ready high on the edge after a beat that needs two cycles");
      pass_check();
    end
    if (core_rst_now())
      return;
    if (drain_active && ready)
      fail("rf_ready high before the AXI drain has finished");
    if (rf_valid && ready && tx_export != null && tx_gap == 0)
      accept_beat(cyc + 1);
  endfunction

  function automatic void export_accepted(Export e);
    Burst burst;
    e.id = export_count++;
    if (e.ring_export()) begin
      if (e.typ == TYPE_PARAM) begin
        e.base = param_ptr;
        param_ptr = (param_ptr + e.entries) % PARAM_ENTRIES;
        m_param_free -= e.entries;
        alloc_param_total += e.entries;
      end
      else begin
        e.base = pos_ptr;
        pos_ptr = (pos_ptr + e.entries) % POS_ENTRIES;
        m_pos_free -= e.entries;
      end
    end
    else begin
      e.base = 0;
    end
    e.deadline_checked = deadline_mode;
    e.write_timed = e.ring_export() && !back_end_open();
    done_q.push_back(e);
    issue_q.push_back(e);
    if (probe_mode && e.legal && (e.typ == TYPE_COLOR || e.typ == TYPE_MEM))
      fail($sformatf("%s accepted during latency probes, whose timing cannot see its back end", e.name()));
    if (e.ring_export()) begin
      ring_history.push_back(e);
      if (ring_history.size() > 400)
        void'(ring_history.pop_front());
    end
    if (e.legal && e.typ == TYPE_COLOR)
      color_q.push_back(e);
    if (e.legal && e.typ == TYPE_MEM) begin
      foreach (e.bursts[i]) begin
        burst = e.bursts[i];
        burst.owner = e;
        axi_list.push_back(burst);
      end
    end
    if (!e.legal)
      err_event(ERR_DESC, e.wave);
    if (enable_off_settled)
      fail($sformatf("first beat of %s accepted while CTRL.ENABLE is 0", e.name()));
    if (measure_on)
      measured.push_back(e);
  endfunction

  function automatic void accept_beat(longint at_edge);
    Export e;
    int b;
    int first_entry;
    int last_entry;
    e = tx_export;
    b = tx_beat;
    if (b == 0)
      export_accepted(e);
    e.beat_edge[b] = at_edge;
    e.beats = b + 1;
    last_progress_edge = cyc;
    if (b == 0 && e.legal && e.typ == TYPE_PARAM && lanes == 0)
      lanes_probe = 1'b1;
    if (e.two_pass(lanes))
      ready_low_due = 1'b1;
    if (e.last[b] != (b == 15))
      err_event(ERR_LAST, e.wave);
    if (probe_mode && e.ring_export() && rng.chance(probe_pct)) begin
      first_entry = (4 * b * e.size) / 16;
      last_entry = ((4 * b + 4) * e.size - 1) / 16;
      schedule_probe(e, last_entry, b);
      if ((first_entry & ~1) != (last_entry & ~1) && rng.chance(50))
        schedule_probe(e, first_entry, b);
    end
    tx_beat++;
    if (tx_beat == 16) begin
      tx_export = null;
      tx_beat = 0;
    end
    else begin
      tx_gap = e.gap[tx_beat];
    end
  endfunction

  function automatic void issue_reset();
    issue_q.delete();
    e1_free_edge = 0;
    alloc_param_free = PARAM_ENTRIES;
    alloc_pos_free = POS_ENTRIES;
    arrived_param_credit = 0;
    arrived_pos_credit = 0;
  endfunction

  function automatic int allocated_open();
    int count;
    count = 0;
    foreach (done_q[i])
      if (done_q[i].issue_edge[0] >= 0)
        count++;
    return count;
  endfunction

  // Issue at the coming edge, from beats accepted before it
  function automatic void issue_update();
    longint edge_now;
    Export e;
    int b;
    bit room;
    if (core_rst_now())
      return;
    edge_now = cyc + 1;
    if (issue_q.size() > 0 && edge_now >= e1_free_edge) begin
      e = issue_q[0];
      b = e.issued;
      if (b < e.beats && e.beat_edge[b] < edge_now) begin
        room = 1'b1;
        if (b == 0 && allocated_open() >= 32) begin
          room = 1'b0;
          foreach (issue_q[i])
            issue_q[i].write_timed = 1'b0;
          if ((probe_mode || deadline_mode) && !done_queue_wait_seen) begin
            fail($sformatf("first beat of %s waits for the done queue during latency probes, which the bench cannot time",
                           e.name()));
            done_queue_wait_seen = 1'b1;
          end
        end
        if (b == 0 && e.ring_export()) begin
          if (e.entries > ((e.typ == TYPE_POS) ? alloc_pos_free : alloc_param_free)) begin
            room = 1'b0;
            e.space_wait++;
          end
        end
        if (room) begin
          e.issue_edge[b] = edge_now;
          e.issued++;
          if (e.ring_export()) begin
            if (e.write_timed)
              schedule_write_check(e, b);
            else
              write_beats_untimed++;
          end
          e1_free_edge = edge_now + (e.two_pass(lanes) ? 2 : 1);
          if (b == 0 && e.ring_export()) begin
            if (e.typ == TYPE_POS)
              alloc_pos_free -= e.entries;
            else
              alloc_param_free -= e.entries;
            if (e.space_wait > 0) begin
              space_waits++;
              if (edge_now - e.beat_edge[0] - 1 > space_wait_max)
                space_wait_max = edge_now - e.beat_edge[0] - 1;
            end
          end
          if (e.issued == 16)
            void'(issue_q.pop_front());
        end
      end
    end

    // credits of the previous edge join the free count now
    alloc_param_free += arrived_param_credit;
    if (alloc_param_free > PARAM_ENTRIES)
      alloc_param_free = PARAM_ENTRIES;
    alloc_pos_free += arrived_pos_credit;
    if (alloc_pos_free > POS_ENTRIES)
      alloc_pos_free = POS_ENTRIES;
    arrived_param_credit = cred_param_valid ? int'(cred_param_count) : 0;
    arrived_pos_credit = cred_pos_valid ? int'(cred_pos_count) : 0;
  endfunction

  function automatic void report_probes();
    if (probes_from_acceptance + probes_from_issue == 0)
      return;
    $display("latency probes: %0d timed from acceptance, %0d from a later issue at E1", probes_from_acceptance,
             probes_from_issue);
    $display("ring exports that waited for space: %0d, longest wait %0d edges", space_waits, space_wait_max);
  endfunction

  // Color and memory passes wait at E1 for room in their back end, which the ports
  // do not show.
  function automatic bit back_end_open();
    foreach (done_q[i])
      if (done_q[i].legal && (done_q[i].typ == TYPE_COLOR || done_q[i].typ == TYPE_MEM))
        return 1'b1;
    return 1'b0;
  endfunction

  // The entry that holds the beat's last byte must be written by the beat's deadline:
  // 8 edges after acceptance, or 7 after a later issue at E1.
  function automatic void schedule_write_check(Export e, int beat);
    RingWriteCheck c;
    c = new();
    c.owner = e;
    c.beat = beat;
    c.pos = (e.typ == TYPE_POS);
    c.entry = ((4 * beat + 4) * e.size - 1) / 16;
    c.ring_entry = (e.base + c.entry) % (c.pos ? POS_ENTRIES : PARAM_ENTRIES);
    c.deadline = beat_written_edge(e, beat);
    write_checks.push_back(c);
  endfunction

  function automatic int digit_after(string path, string word);
    byte digit;
    for (int i = 0; i + word.len() < path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) begin
        digit = path.getc(i + word.len());
        if (digit >= "0" && digit <= "9")
          return int'(digit - "0");
      end
    end
    return -1;
  endfunction

  // Bank named in a bank model's path: parameter banks 0 to 7, position banks 8 and 9,
  // or -1
  function automatic int bank_code(string path);
    int code;
    if (bank_codes.exists(path))
      return bank_codes[path];
    code = digit_after(path, "param_bank");
    if (code > 7)
      code = -1;
    if (code < 0) begin
      code = digit_after(path, "pos_bank");
      code = (code == 0 || code == 1) ? code + 8 : -1;
    end
    bank_codes[path] = code;
    return code;
  endfunction

  // The write carries every byte that the beat puts into the entry, inactive threads aside.
  function automatic bit write_carries_beat(RingWriteCheck c, logic [127:0] data);
    Export e;
    int first_byte;
    int last_byte;
    e = c.owner;
    first_byte = 4 * c.beat * e.size;
    if (first_byte < 16 * c.entry)
      first_byte = 16 * c.entry;
    last_byte = 4 * (c.beat + 1) * e.size - 1;
    for (int i = first_byte; i <= last_byte; i++)
      if (e.active[i] && data[8 * (i - 16 * c.entry) +: 8] !== e.image[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void monitor_ring_writes();
    ring_bank_log_pkg::bank_write_t w;
    RingWriteCheck c;
    int code;
    bit pos;
    int entry;
    int n;
    int delay;
    int two;
    bit taken;
    string ring_name;
    string last_write;
    while (ring_bank_log_pkg::writes.size() > 0) begin
      w = ring_bank_log_pkg::writes.pop_front();
      code = bank_code(w.path);
      if (code < 0) begin
        fail($sformatf("ring write from a bank model that names no ring bank: %s", w.path));
        continue;
      end
      if (w.at < last_clk_edge - 0.0005 || w.at > last_clk_edge + 0.0005)
        fail($sformatf("write to %s row %0d at %0.3f ns, not at the clk edge at %0.3f ns", w.path, w.row, w.at,
                       last_clk_edge));
      pos = (code >= 8);
      entry = pos ? 2 * w.row + code - 8 : 8 * w.row + code;

      // A write serves the oldest beat that it can, so that a beat whose bytes happen to
      // match an older beat's write still needs a write of its own.
      taken = 1'b0;
      foreach (write_checks[i]) begin
        c = write_checks[i];
        if (c.written >= 0 || c.pos != pos || c.ring_entry != entry)
          continue;
        if (!taken && cyc > c.owner.issue_edge[c.beat] && write_carries_beat(c, w.data)) begin
          c.written = cyc;
          taken = 1'b1;
        end
        else begin
          c.other_write = cyc;
        end
      end
    end

    n = 0;
    while (n < write_checks.size()) begin
      c = write_checks[n];
      if (c.written >= 0) begin
        if (c.owner.issue_edge[c.beat] == c.owner.beat_edge[c.beat] + 1) begin
          write_checks_from_acceptance++;
          delay = int'(c.written - c.owner.beat_edge[c.beat]);
          two = c.owner.two_pass(lanes);
          if (write_delays[two].exists(delay))
            write_delays[two][delay]++;
          else
            write_delays[two][delay] = 1;
        end
        else begin
          write_checks_from_issue++;
        end
        pass_check();
        write_checks.delete(n);
      end
      else if (cyc >= c.deadline) begin
        ring_name = c.pos ? "position" : "parameter";
        last_write = (c.other_write >= 0) ?
                     $sformatf("the last write to it that did not serve the beat was at edge %0d", c.other_write) :
                     "no write to it since the issue";
        fail($sformatf("beat %0d of %s accepted at edge %0d, issued at edge %0d: its last byte is in %s entry %0d (bank %0d row %0d), not written by edge %0d; %s",
                       c.beat, c.owner.name(), c.owner.beat_edge[c.beat], c.owner.issue_edge[c.beat], ring_name,
                       c.ring_entry, c.ring_entry % (c.pos ? 2 : 8), c.ring_entry / (c.pos ? 2 : 8), c.deadline,
                       last_write));
        write_checks.delete(n);
      end
      else begin
        n++;
      end
    end
  endfunction

  function automatic void report_write_checks();
    string text;
    if (write_checks_from_acceptance + write_checks_from_issue + write_beats_untimed == 0)
      return;
    $display("ring writes of each beat's last entry: %0d judged from acceptance, %0d from a later issue at E1, %0d beats not timed",
             write_checks_from_acceptance, write_checks_from_issue, write_beats_untimed);
    for (int two = 0; two < 2; two++) begin
      text = "";
      foreach (write_delays[two][delay])
        text = {text, $sformatf(" %0d at %0d,", write_delays[two][delay], delay)};
      if (text == "")
        text = " none,";
      $display("edges from acceptance to that write, %s beats:%s", two ? "two-pass" : "one-pass",
               text.substr(0, text.len() - 2));
    end
  endfunction

  // Edge by which the export is done at the ports, or -1 while that is unknown
  function automatic longint done_event_edge(Export e);
    if (!e.legal)
      return (e.beats == 16) ? e.beat_edge[15] : -1;
    case (e.typ)
      TYPE_MEM: return (e.bursts_left == 0 && e.beats == 16) ? e.last_b_edge : -1;
      TYPE_COLOR: return (e.words_sent == 2 * e.size) ? e.last_word_edge : -1;
      default: return (e.deadline_checked && e.beats == 16 && e.issue_edge[15] >= 0) ? beat_written_edge(e, 15) : -1;
    endcase
  endfunction

  function automatic void monitor_done();
    Export e;
    longint event_edge;
    longint deadline;
    int expected_base;
    bit expected_error;
    if (core_rst_now())
      return;
    if (done_valid !== 1'b1) begin
      if (done_valid !== 1'b0)
        fail("done_valid unknown");
      else if (done_wave !== 6'd0 || done_type !== 2'd0 || done_base !== 11'd0 || done_error !== 1'b0)
        fail($sformatf("done fields not 0 while done_valid is low (wave %0d type %0d base %0d error %b)", done_wave,
                       done_type, done_base, done_error));
      if (done_q.size() > 0) begin
        e = done_q[0];
        event_edge = done_event_edge(e);
        if (event_edge >= 0 && !e.late_reported) begin
          deadline = (event_edge + 3 > last_report_edge + 1) ? event_edge + 3 : last_report_edge + 1;
          if (cyc > deadline) begin
            fail($sformatf("done of %s not reported by edge %0d (done at edge %0d)", e.name(), deadline,
                           event_edge));
            e.late_reported = 1'b1;
          end
        end
      end
      return;
    end

    if (done_q.size() == 0) begin
      fail($sformatf("done_valid with no open export (wave %0d type %0d)", done_wave, done_type));
      return;
    end
    e = done_q.pop_front();
    expected_base = (e.ring_export()) ? e.base : 0;
    expected_error = !e.legal || e.axi_error;
    if (done_wave !== 6'(e.wave) || done_type !== 2'(e.typ) || done_base !== 11'(expected_base) ||
        done_error !== expected_error)
      fail($sformatf("done of %s: got wave %0d type %0d base %0d error %b, expected base %0d error %b", e.name(),
                     done_wave, done_type, done_base, done_error, expected_base, expected_error));
    else
      pass_check();

    // An export is reported only once it is done.
    if (e.beats != 16 || e.beat_edge[15] > cyc)
      fail($sformatf("done of %s before its last beat was accepted", e.name()));
    else if (e.legal && e.typ == TYPE_MEM && (e.bursts_left != 0 || e.last_b_edge > cyc))
      fail($sformatf("done of %s before its last B response (%0d bursts left)", e.name(), e.bursts_left));
    else if (e.legal && e.typ == TYPE_COLOR && (e.words_sent != 2 * e.size || e.last_word_edge > cyc))
      fail($sformatf("done of %s before its last link word", e.name()));
    else if (e.ring_export() && e.beat_edge[15] >= cyc)
      fail($sformatf("done of %s at the edge of its last beat", e.name()));
    else
      pass_check();

    e.reported = 1'b1;
    if (e.legal && e.axi_error) begin
      err_event(ERR_AXI, e.wave);
      last_axi_error_edge = cyc;
    end
    m_done_count++;
    last_report_edge = cyc;
    last_progress_edge = cyc;
    if (e.ring_export()) begin
      if (e.typ == TYPE_PARAM) begin
        reported_param_total += e.entries;
        last_done_param = e;
        last_done_param_edge = cyc;
      end
      reader_export_done(e);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Ring reader and reader credits
  //--------------------------------------------------------------------------

  function automatic void reader_reset();
    read_q.delete();
    probe_q.delete();
    read_current = null;
    read_out.delete();
    read_out_writes.delete();
    rsp_stalled = 1'b0;
    last_rsp_take_edge = -1;
    credit_q_param.delete();
    credit_q_pos.delete();
    owed_param = 0;
    owed_pos = 0;
    manual_param.delete();
    manual_pos.delete();
    rsp_hold_prev = 1'b0;
  endfunction

  function automatic RingRead make_read(Export e, int entry, bit probe);
    RingRead r;
    int ring_size;
    r = new();
    ring_size = (e.typ == TYPE_POS) ? POS_ENTRIES : PARAM_ENTRIES;
    r.owner = e;
    r.pos = (e.typ == TYPE_POS);
    r.index = (e.base + (entry & ~1)) % ring_size;
    r.probe = probe;
    e.reads_left++;
    return r;
  endfunction

  function automatic void schedule_probe(Export e, int entry, int beat);
    RingRead r;
    r = make_read(e, entry, 1'b1);
    r.beat = beat;
    probe_q.push_back(r);
  endfunction

  // Last edge of the beat's ring writes: 7 edges after its issue at E1, which is 8
  // after acceptance when the beat issues on the next edge
  function automatic longint beat_written_edge(Export e, int beat);
    if (e.issue_edge[beat] < 0)
      return -1;
    return e.issue_edge[beat] + 7;
  endfunction

  function automatic bit beat_visible(Export e, int beat, longint take_edge);
    return e.issue_edge[beat] >= 0 && beat_written_edge(e, beat) < take_edge;
  endfunction

  function automatic void reader_export_done(Export e);
    int pairs;
    int picked;
    pairs = 2 * e.size;
    if (reader_mode == READ_ALL) begin
      for (int k = 0; k < pairs; k++)
        read_q.push_back(make_read(e, 2 * k, 1'b0));
    end
    else if (reader_mode == READ_SAMPLE) begin
      picked = rng.range(0, pairs - 1);
      read_q.push_back(make_read(e, 2 * picked, 1'b0));
      if (rng.chance(30))
        read_q.push_back(make_read(e, 2 * (pairs - 1), 1'b0));
    end
    if (e.typ == TYPE_POS)
      credit_q_pos.push_back(e);
    else
      credit_q_param.push_back(e);
    release_credits();
  endfunction

  function automatic void release_credits();
    Export head;
    while (credit_q_param.size() > 0) begin
      head = credit_q_param[0];
      if (head.reads_left != 0)
        break;
      owed_param += head.entries;
      head.credited = 1'b1;
      void'(credit_q_param.pop_front());
    end
    while (credit_q_pos.size() > 0) begin
      head = credit_q_pos[0];
      if (head.reads_left != 0)
        break;
      owed_pos += head.entries;
      head.credited = 1'b1;
      void'(credit_q_pos.pop_front());
    end
  endfunction

  function automatic void drive_ring();
    logic [10:0] index;
    if (core_rst_now()) begin
      ring_req_valid = 1'b0;
      ring_rsp_ready = rng.chance(50);
      return;
    end
    if (read_current == null && !(reader_single && read_out.size() > 0)) begin
      if (probe_q.size() > 0)
        if (probe_q[0].owner.issue_edge[probe_q[0].beat] >= 0 &&
            beat_written_edge(probe_q[0].owner, probe_q[0].beat) < cyc + 1)
          read_current = probe_q.pop_front();
      if (read_current == null && read_q.size() > 0)
        if (!rng.chance(read_gap_pct))
          read_current = read_q.pop_front();
      if (read_current != null) begin
        index = 11'(read_current.index);
        index[0] = rng.chance(50);
        if (read_current.pos)
          index[10:9] = 2'(rng.u32());
        ring_req_valid = 1'b1;
        ring_req_pos = read_current.pos;
        ring_req_index = index;
      end
    end
    if (read_current == null) begin
      ring_req_valid = 1'b0;
      ring_req_pos = rng.chance(50);
      ring_req_index = 11'(rng.u32());
    end
    case (rsp_ready_mode)
      0: ring_rsp_ready = 1'b1;
      1: ring_rsp_ready = cyc[0];
      default: ring_rsp_ready = rng.chance(rsp_ready_pct);
    endcase
  endfunction

  // Names a recent export of the same ring whose image matches the response, to tell
  // an overwrite from lost or misplaced writes
  function automatic string whose_data(RingRead r);
    Export other;
    int ring_size;
    int entry;
    int matched;
    int compared;
    string state;
    ring_size = r.pos ? POS_ENTRIES : PARAM_ENTRIES;
    for (int n = ring_history.size() - 1; n >= 0; n--) begin
      other = ring_history[n];
      if (other == r.owner || (other.typ == TYPE_POS) != r.pos)
        continue;
      matched = 0;
      compared = 0;
      for (int j = 0; j < 2; j++) begin
        entry = (r.index + j - other.base + ring_size) % ring_size;
        if (entry >= other.entries)
          continue;
        for (int i = 0; i < 16; i++) begin
          compared++;
          if (ring_rsp_data[128 * j + 8 * i +: 8] === other.image[16 * entry + i])
            matched++;
        end
      end
      if (compared > 0 && matched == compared) begin
        state = other.reported ? "reported" : "not yet reported";
        return $sformatf("the data is that of %s at base %0d, accepted at edge %0d, %s", other.name(), other.base,
                         other.beat_edge[0], state);
      end
    end
    return "no recent export of this ring holds this data";
  endfunction

  // Expected response of a read in hex, with bytes that are not checked shown as --
  function automatic string expected_pair(RingRead r);
    Export e;
    int ring_size;
    int entry;
    int byte_index;
    string text;
    e = r.owner;
    ring_size = r.pos ? POS_ENTRIES : PARAM_ENTRIES;
    text = "";
    for (int j = 1; j >= 0; j--) begin
      entry = (r.index + j - e.base + ring_size) % ring_size;
      for (int i = 15; i >= 0; i--) begin
        byte_index = 16 * entry + i;
        if (byte_index >= 64 * e.size || !e.active[byte_index] ||
            (r.probe && !beat_visible(e, byte_index / e.size / 4, r.take_edge)))
          text = {text, "--"};
        else
          text = {text, $sformatf("%h", e.image[byte_index])};
      end
    end
    return text;
  endfunction

  function automatic void check_read_data(RingRead r);
    Export e;
    int ring_size;
    int entry;
    int byte_index;
    int thread;
    int beat;
    logic [7:0] got;
    int mismatches;
    e = r.owner;
    ring_size = r.pos ? POS_ENTRIES : PARAM_ENTRIES;
    mismatches = 0;
    for (int j = 0; j < 2; j++) begin
      entry = (r.index + j - e.base + ring_size) % ring_size;
      for (int i = 0; i < 16; i++) begin
        byte_index = 16 * entry + i;
        if (byte_index >= 64 * e.size || !e.active[byte_index])
          continue;
        thread = byte_index / e.size;
        beat = thread / 4;
        if (r.probe && !beat_visible(e, beat, r.take_edge))
          continue;
        got = ring_rsp_data[128 * j + 8 * i +: 8];
        if (got !== e.image[byte_index]) begin
          if (mismatches == 0)
            fail($sformatf("%s read of %s base %0d, entry %0d byte %0d (thread %0d, beat accepted at edge %0d, issued at edge %0d, request at edge %0d): got %h expected %h",
                           r.probe ? "latency" : "ring", e.name(), e.base, r.index + j, i, thread, e.beat_edge[beat],
                           e.issue_edge[beat], r.take_edge, got, e.image[byte_index]));
          mismatches++;
        end
      end
    end
    if (r.probe) begin
      if (e.issue_edge[r.beat] == e.beat_edge[r.beat] + 1)
        probes_from_acceptance++;
      else
        probes_from_issue++;
    end
    if (mismatches == 0)
      pass_check();
    else begin
      $display("    got      %h\n    expected %s", ring_rsp_data, expected_pair(r));
      $display("    %s", whose_data(r));
    end
  endfunction

  // Writes that one ring may see now. Every open export of the ring may still write
  // it, and a reported export has written all its entries.
  function automatic int ring_writes_now(bit pos);
    int writes;
    writes = WRITES_NONE;
    foreach (done_q[i]) begin
      if (!done_q[i].ring_export() || (done_q[i].typ == TYPE_POS) != pos)
        continue;
      if (!pos && done_q[i].fmt == FMT_FP32 && done_q[i].cmask == 15)
        writes = (writes > WRITES_FP32_VEC4) ? writes : WRITES_FP32_VEC4;
      else
        writes = WRITES_OTHER;
    end
    return writes;
  endfunction

  // The wait is counted from edge T+3 after the request, or from the edge where the
  // response before it was taken if that is later. Once the reader has held a
  // response, reads are not judged until every response has been taken, because the
  // interface gives no response time behind a held response.
  function automatic void judge_read_wait(RingRead r, int writes);
    longint due;
    int wait_cycles;
    due = r.take_edge + 3;
    if (last_rsp_take_edge > due)
      due = last_rsp_take_edge;
    wait_cycles = int'(r.first_valid - due);
    if (rsp_stalled) begin
      read_waits_unjudged++;
      return;
    end

    // an early response fails the latency check
    if (wait_cycles < 0)
      return;

    if (read_waits[writes].exists(wait_cycles))
      read_waits[writes][wait_cycles]++;
    else
      read_waits[writes][wait_cycles] = 1;
    if (writes == WRITES_NONE && wait_cycles != 0)
      fail($sformatf("%s ring read of entry %0d taken at edge %0d, due at edge %0d with no write in flight, answered at edge %0d",
                     r.pos ? "position" : "parameter", r.index, r.take_edge, due, r.first_valid));
    else if (writes == WRITES_FP32_VEC4 && wait_cycles > 1)
      fail($sformatf("parameter ring read of entry %0d taken at edge %0d, due at edge %0d, waited %0d cycles for its banks during FP32 vec4 parameter writes, 1 at most",
                     r.index, r.take_edge, due, wait_cycles));
    else
      pass_check();
  endfunction

  function automatic void report_read_waits();
    string names [3];
    string text;
    names[WRITES_NONE] = "with no write in flight (0 allowed)";
    names[WRITES_FP32_VEC4] = "during FP32 vec4 parameter writes (1 at most)";
    names[WRITES_OTHER] = "during other writes (no bound)";
    for (int writes = 0; writes < 3; writes++) begin
      text = "";
      foreach (read_waits[writes][wait_cycles])
        text = {text, $sformatf(" %0d at %0d,", read_waits[writes][wait_cycles], wait_cycles)};
      if (text == "")
        text = " none,";
      $display("ring read waits %s:%s", names[writes], text.substr(0, text.len() - 2));
    end
    $display("ring reads not judged after a held response: %0d", read_waits_unjudged);
  endfunction

  function automatic void monitor_ring();
    RingRead r;
    longint latency;
    int writes;
    int writes_param;
    int writes_pos;
    if (core_rst_now()) begin
      rsp_hold_prev = 1'b0;
      return;
    end
    if (ring_req_valid && ring_req_ready === 1'b1 && read_current != null) begin
      read_current.take_edge = cyc + 1;
      read_out.push_back(read_current);
      read_out_writes.push_back(WRITES_NONE);
      read_current = null;
    end

    // writes seen by every request that is still waiting
    if (read_out.size() > 0) begin
      writes_param = ring_writes_now(1'b0);
      writes_pos = ring_writes_now(1'b1);
    end
    for (int n = 0; n < read_out.size(); n++) begin
      if (read_out[n].first_valid >= 0)
        continue;
      writes = read_out[n].pos ? writes_pos : writes_param;
      if (writes > read_out_writes[n])
        read_out_writes[n] = writes;
    end

    if (ring_rsp_valid === 1'b1) begin
      if (rsp_hold_prev && ring_rsp_data !== rsp_data_prev)
        fail("ring_rsp_data changed while ring_rsp_ready was low");
      if (read_out.size() == 0) begin
        fail("ring_rsp_valid with no outstanding request");
        return;
      end
      r = read_out[0];
      if (r.first_valid < 0) begin
        r.first_valid = cyc;
        latency = cyc - r.take_edge;
        if (latency < 3)
          fail($sformatf("ring read response %0d edges after its request, 3 at the earliest", latency));
        if (latency > read_latency_max)
          read_latency_max = latency;
        judge_read_wait(r, read_out_writes[0]);
      end
      if (!r.checked) begin
        check_read_data(r);
        r.checked = 1'b1;
      end
      if (ring_rsp_ready) begin
        void'(read_out.pop_front());
        void'(read_out_writes.pop_front());
        last_rsp_take_edge = cyc + 1;
        if (read_out.size() == 0)
          rsp_stalled = 1'b0;
        r.owner.reads_left--;
        last_progress_edge = cyc;
        release_credits();
        rsp_hold_prev = 1'b0;
      end
      else begin
        rsp_stalled = 1'b1;
        rsp_hold_prev = 1'b1;
        rsp_data_prev = ring_rsp_data;
      end
    end
    else begin
      if (ring_rsp_valid !== 1'b0)
        fail("ring_rsp_valid unknown");
      if (rsp_hold_prev)
        fail("ring_rsp_valid dropped while ring_rsp_ready was low");
      rsp_hold_prev = 1'b0;
    end
  endfunction

  function automatic void drive_credits();
    int count;
    int sent_param_credit;
    int sent_pos_credit;
    cred_param_valid = 1'b0;
    cred_param_count = 6'(rng.u32());
    cred_pos_valid = 1'b0;
    cred_pos_count = 6'(rng.u32());
    sent_param_credit = -1;
    sent_pos_credit = -1;
    if (core_rst_now())
      return;
    if (manual_param.size() > 0) begin
      count = manual_param.pop_front();
      sent_param_credit = count;
    end
    else if (!credit_hold && owed_param > 0 && rng.chance(credit_pct)) begin
      count = rng.range(1, credit_max);
      if (count > owed_param)
        count = owed_param;
      owed_param -= count;
      sent_param_credit = count;
    end
    else if (rng.chance(2)) begin
      sent_param_credit = 0;
    end
    if (sent_param_credit >= 0) begin
      cred_param_valid = 1'b1;
      cred_param_count = 6'(sent_param_credit);
    end
    if (manual_pos.size() > 0) begin
      count = manual_pos.pop_front();
      sent_pos_credit = count;
    end
    else if (!credit_hold && owed_pos > 0 && rng.chance(credit_pct)) begin
      count = rng.range(1, credit_max);
      if (count > owed_pos)
        count = owed_pos;
      owed_pos -= count;
      sent_pos_credit = count;
    end
    else if (rng.chance(2)) begin
      sent_pos_credit = 0;
    end
    if (sent_pos_credit >= 0) begin
      cred_pos_valid = 1'b1;
      cred_pos_count = 6'(sent_pos_credit);
    end
  endfunction

  function automatic void monitor_credits();
    if (core_rst_now())
      return;
    if (cred_param_valid) begin
      cred_param_total += cred_param_count;
      m_param_free += int'(cred_param_count);
      if (m_param_free > PARAM_ENTRIES) begin
        m_param_free = PARAM_ENTRIES;
        err_event(ERR_CREDIT, 0);
      end
    end
    if (cred_pos_valid) begin
      m_pos_free += int'(cred_pos_count);
      if (m_pos_free > POS_ENTRIES) begin
        m_pos_free = POS_ENTRIES;
        err_event(ERR_CREDIT, 0);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Color receiver
  //--------------------------------------------------------------------------

  function automatic void monitor_color();
    Export e;
    int mismatches;
    int byte_index;
    if (core_rst_now())
      return;
    if (col_valid === 1'b1) begin
      last_progress_edge = cyc;
      if (col_credits <= 0)
        fail("color word sent without a credit");
      col_credits--;
      col_returns.push_back(cyc + rng.range(col_delay_min, col_delay_max));
      if (color_q.size() == 0) begin
        fail("color word with no color export open");
      end
      else begin
        e = color_q[0];
        mismatches = 0;
        for (int i = 0; i < 32; i++) begin
          byte_index = 32 * col_word + i;
          if (e.active[byte_index] && col_data[8*i +: 8] !== e.image[byte_index])
            mismatches++;
        end
        if (mismatches != 0 || col_wave !== 6'(e.wave) || col_target !== 3'(e.target) ||
            col_last !== (col_word == 2 * e.size - 1))
          fail($sformatf("color word %0d of %s: %0d bytes differ, wave %0d target %0d last %b", col_word, e.name(),
                         mismatches, col_wave, col_target, col_last));
        else
          pass_check();
        col_word++;
        e.words_sent = col_word;
        if (col_word == 2 * e.size) begin
          e.last_word_edge = cyc;
          void'(color_q.pop_front());
          col_word = 0;
        end
      end
    end
    else if (col_valid !== 1'b0) begin
      fail("col_valid unknown");
    end
    if (col_pulse) begin
      if (col_credits >= 8)
        err_event(ERR_CREDIT, 0);
      else
        col_credits++;
    end
  endfunction

  function automatic void drive_color();
    col_pulse = 1'b0;
    if (core_rst_now()) begin
      col_credit = 1'b0;
      return;
    end
    if (col_extra > 0) begin
      col_extra--;
      col_pulse = 1'b1;
    end
    else if (!col_hold && col_returns.size() > 0 && col_returns[0] <= cyc) begin
      void'(col_returns.pop_front());
      col_pulse = 1'b1;
    end
    col_credit = col_pulse;
  endfunction

  //--------------------------------------------------------------------------
  // L2 model (AXI4 write slave)
  //--------------------------------------------------------------------------

  function automatic void l2_reset();
    axi_list.delete();
    b_handshake = 1'b0;
    aw_next = 0;
    w_next = 0;
    b_next = 0;
    w_beat = 0;
    aw_hold_prev = 1'b0;
    w_hold_prev = 1'b0;
  endfunction

  function automatic bit ready_value(int mode, int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_TOGGLE: return cyc[0];
      READY_TOGGLE_INVERTED: return !cyc[0];
      READY_NEVER: return 1'b0;
      default: return rng.chance(percent);
    endcase
  endfunction

  function automatic void drive_axi();
    Burst b;
    if (!por_n || l2_in_reset) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      axi_bresp = 2'b00;
      return;
    end
    axi_awready = ready_value(aw_ready_mode, aw_ready_pct);
    axi_wready = ready_value(w_ready_mode, w_ready_pct) && w_budget != 0;
    if (b_handshake) begin
      axi_bvalid = 1'b0;
      b_handshake = 1'b0;
    end
    if (!axi_bvalid) begin
      if (b_next < axi_list.size() && !b_hold) begin
        b = axi_list[b_next];
        if (b.b_due >= 0 && cyc >= b.b_due) begin
          axi_bvalid = 1'b1;
          axi_bresp = b.response;
        end
        else begin
          axi_bresp = 2'(rng.u32());
        end
      end
    end
  endfunction

  function automatic void burst_progress(Burst b);
    longint complete;
    if (b.aw_edge < 0 || b.w_beats < 2 || b.b_due >= 0)
      return;
    complete = (b.aw_edge > b.w_edge) ? b.aw_edge : b.w_edge;
    b.b_due = complete + rng.range(b_delay_min, b_delay_max);
    if (b_force_errors > 0) begin
      b_force_errors--;
      b.response = rng.chance(50) ? 2'b10 : 2'b11;
    end
    else if (rng.chance(b_error_pct)) begin
      b.response = rng.chance(50) ? 2'b10 : 2'b11;
    end
    else begin
      b.response = rng.chance(80) ? 2'b00 : 2'b01;
    end
  endfunction

  function automatic void first_offer(Burst b, string channel);
    if (drain_active && cyc > drain_start_edge + 3)
      fail($sformatf("new burst to %h offered on %s during the reset drain", b.line, channel));
  endfunction

  function automatic void monitor_axi();
    Burst b;
    logic [31:0] strobe;
    int mismatches;
    if (l2_in_reset || !por_n) begin
      aw_hold_prev = 1'b0;
      w_hold_prev = 1'b0;
      return;
    end

    // Write address
    if (axi_awvalid === 1'b1) begin
      if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1)
        fail($sformatf("AW with len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
      if (aw_hold_prev && axi_awaddr !== aw_addr_prev)
        fail("axi_awaddr changed while axi_awready was low");
      if (aw_next >= axi_list.size()) begin
        fail($sformatf("AW to %h with no burst expected", axi_awaddr));
      end
      else begin
        b = axi_list[aw_next];
        if (!b.aw_offered) begin
          if (!b.w_offered)
            first_offer(b, "AW");
          b.aw_offered = 1'b1;
        end
        if (axi_awaddr !== b.line)
          fail($sformatf("AW address %h, expected %h for wave %0d", axi_awaddr, b.line, b.wave));
        else
          pass_check();
        if (axi_awready) begin
          b.aw_edge = cyc + 1;
          aw_next++;
          burst_progress(b);
        end
      end
      aw_hold_prev = !axi_awready;
      aw_addr_prev = axi_awaddr;
    end
    else begin
      if (axi_awvalid !== 1'b0)
        fail("axi_awvalid unknown");
      if (aw_hold_prev)
        fail("axi_awvalid dropped before axi_awready");
      aw_hold_prev = 1'b0;
    end

    // Write data
    if (axi_wvalid === 1'b1) begin
      if (w_hold_prev && (axi_wdata !== w_data_prev || axi_wstrb !== w_strb_prev || axi_wlast !== w_last_prev))
        fail("W beat changed while axi_wready was low");
      if (w_next >= axi_list.size()) begin
        fail("W beat with no burst expected");
      end
      else begin
        b = axi_list[w_next];
        if (w_beat == 0 && !b.w_offered) begin
          if (!b.aw_offered)
            first_offer(b, "W");
          b.w_offered = 1'b1;
          if (!(aw_next > w_next || (aw_next == w_next && axi_awvalid === 1'b1)))
            fail($sformatf("first W beat of the burst to %h before its AW", b.line));
        end
        strobe = b.strobe[32 * w_beat +: 32];
        mismatches = 0;
        for (int i = 0; i < 32; i++)
          if (strobe[i] && axi_wdata[8*i +: 8] !== b.data[256 * w_beat + 8 * i +: 8])
            mismatches++;
        if (axi_wstrb !== strobe || mismatches != 0 || axi_wlast !== (w_beat == 1))
          fail($sformatf("W beat %0d of burst to %h (wave %0d): strobe %h expected %h, %0d bytes differ, wlast %b",
                         w_beat, b.line, b.wave, axi_wstrb, strobe, mismatches, axi_wlast));
        else
          pass_check();
        if (axi_wready) begin
          if (w_budget > 0)
            w_budget--;
          w_handshakes++;
          last_w_edge = cyc + 1;
          last_progress_edge = cyc;
          w_beat++;
          if (w_beat == 2) begin
            b.w_beats = 2;
            b.w_edge = cyc + 1;
            w_next++;
            w_beat = 0;
            burst_progress(b);
          end
        end
      end
      w_hold_prev = !axi_wready;
      w_data_prev = axi_wdata;
      w_strb_prev = axi_wstrb;
      w_last_prev = axi_wlast;
    end
    else begin
      if (axi_wvalid !== 1'b0)
        fail("axi_wvalid unknown");
      if (w_hold_prev)
        fail("axi_wvalid dropped before axi_wready");
      w_hold_prev = 1'b0;
    end

    // Write response
    // A burst is outstanding from the edge after both its AW and its last W beat were taken.
    if (b_next < axi_list.size()) begin
      b = axi_list[b_next];
      if (b.aw_edge >= 0 && b.w_edge >= 0 && cyc > b.aw_edge && cyc > b.w_edge && axi_bready !== 1'b1)
        fail($sformatf("axi_bready low while the burst to %h is outstanding (AW at edge %0d, W at edge %0d)",
                       b.line, b.aw_edge, b.w_edge));
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      b = axi_list[b_next];
      b.b_taken = 1'b1;
      b_next++;
      last_progress_edge = cyc;
      b_handshake = 1'b1;
      // ERR.AXI follows when the export is reported; an abandoned export never is.
      if (b.response[1] && !b.owner.lost && !model_in_reset)
        b.owner.axi_error = 1'b1;
      if (!b.owner.lost) begin
        b.owner.bursts_left--;
        if (b.owner.bursts_left == 0)
          b.owner.last_b_edge = cyc + 1;
      end
    end

    // Retire finished bursts
    while (axi_list.size() > 0 && aw_next > 0 && w_next > 0 && b_next > 0) begin
      b = axi_list[0];
      if (!b.b_taken)
        break;
      void'(axi_list.pop_front());
      aw_next--;
      w_next--;
      b_next--;
    end
  endfunction

  // The drain ends when every burst offered before or during the reset has its B response.
  function automatic void drain_update();
    bit busy;
    Burst b;
    if (!drain_active || core_rst_now())
      return;
    busy = 1'b0;
    foreach (axi_list[i])
      if ((axi_list[i].aw_offered || axi_list[i].w_offered) && !axi_list[i].b_taken)
        busy = 1'b1;
    if (aw_hold_prev || w_hold_prev)
      busy = 1'b1;
    if (busy)
      return;
    drain_active = 1'b0;
    while (axi_list.size() > 0) begin
      b = axi_list[axi_list.size() - 1];
      if (b.aw_offered || b.w_offered)
        break;
      void'(axi_list.pop_back());
    end
    if (aw_next > axi_list.size() || w_next > axi_list.size())
      fail("L2 model pointers past the drained bursts");
  endfunction

  function automatic void progress_watch();
    bit waiting;
    waiting = send_q.size() > 0 || tx_export != null || done_q.size() > 0 || read_out.size() > 0;
    if (!waiting || core_rst_now() || b_hold || credit_hold || col_hold || enable_hold_expected) begin
      last_progress_edge = cyc;
      return;
    end
    if (cyc - last_progress_edge > 6000) begin
      fail($sformatf("no progress for 6000 cycles: %0d exports to send, %0d open, %0d reads out",
                     send_q.size(), done_q.size(), read_out.size()));
      last_progress_edge = cyc;
    end
  endfunction

  //--------------------------------------------------------------------------
  // AHB-Lite master, default slave and one more slave on the bus
  //--------------------------------------------------------------------------

  assign ahb_hready = (ahb_owner == OWNER_DUT) ? ahb_hreadyout : (ahb_owner == OWNER_OTHER) ? other_ready : 1'b1;

  function automatic bit ahb_active(logic [1:0] trans);
    return trans == 2'b10 || trans == 2'b11;
  endfunction

  function automatic void ahb_finish(AhbTransfer x, bit error);
    x.error = error;
    x.done = 1'b1;
    x.end_time = $realtime;
    if (x.to_dut && !x.aborted && ahb_active(x.trans) && x.size == 3'd2 && x.addr[1:0] == 2'b00)
      check_core_window(x);
  endfunction

  function automatic void open_core_window();
    window_assert.push_back($realtime);
    window_leave.push_back(-1.0);
    if (window_assert.size() > 6) begin
      void'(window_assert.pop_front());
      void'(window_leave.pop_front());
    end
  endfunction

  // The core domain leaves reset 2 edges after release, or at the end of the drain.
  function automatic void close_core_window();
    int last;
    last = window_leave.size() - 1;
    if (last < 0)
      return;
    if (window_leave[last] < 0.0 && !core_rst_now() && edges_since_release >= 2 && !drain_active)
      window_leave[last] = last_clk_edge;
  endfunction

  // An access whose address phase ends while the core domain is in reset gets ERROR.
  // One under way when the reset asserts, or whose address phase ends within 4 hclk
  // cycles after the core domain leaves reset, may. Every other one is performed, with
  // the wait states that the interface gives (none for ID and unused addresses, 3 or 4
  // for a core read, 5 to 8 for a core write).
  function automatic void check_core_window(AhbTransfer x);
    bit must_error;
    bit may_error;
    bit isolated;
    realtime leave;
    must_error = 1'b0;
    may_error = 1'b0;
    foreach (window_assert[i]) begin
      if (x.addr == REG_ID || x.addr > REG_DONE_COUNT)
        break;
      leave = (window_leave[i] < 0.0) ? 1.0e30 : window_leave[i];
      if (x.address_end_time >= window_assert[i] && x.address_end_time <= leave)
        must_error = 1'b1;
      else if (x.address_end_time < window_assert[i] && x.end_time >= window_assert[i])
        may_error = 1'b1;
      else if (x.address_end_time > leave && x.address_end_time <= leave + 4.0 * hclk_period)
        may_error = 1'b1;
    end
    isolated = x.address_end_time - last_core_access_end >= 4.0 * hclk_period;
    if (must_error || may_error || x.error || x.address_end_time <= fabric_release_time + 2.0 * hclk_period)
      ;
    else if (x.addr == REG_ID || x.addr > REG_DONE_COUNT) begin
      if (x.waits != 0)
        fail($sformatf("access to %h with %0d wait states", x.addr, x.waits));
    end
    else if (isolated && !x.write && (x.waits < READ_WAITS_MIN || x.waits > READ_WAITS_MAX))
      fail($sformatf("isolated read of core register %h with %0d wait states, not %0d to %0d", x.addr, x.waits,
                     READ_WAITS_MIN, READ_WAITS_MAX));
    else if (isolated && x.write && (x.waits < WRITE_WAITS_MIN || x.waits > WRITE_WAITS_MAX))
      fail($sformatf("isolated write of core register %h with %0d wait states, not %0d to %0d", x.addr, x.waits,
                     WRITE_WAITS_MIN, WRITE_WAITS_MAX));
    else if (x.write && x.waits > WRITE_WAITS_BACK_TO_BACK_MAX)
      fail($sformatf("write of core register %h with %0d wait states, more than %0d", x.addr, x.waits,
                     WRITE_WAITS_BACK_TO_BACK_MAX));
    if (x.addr != REG_ID && x.addr <= REG_DONE_COUNT)
      last_core_access_end = x.end_time;
    if (must_error && !x.error)
      fail($sformatf("access to %h whose address phase ended at %0.3f ns in a core reset got OKAY", x.addr,
                     x.address_end_time));
    else if (!must_error && !may_error && x.error)
      fail($sformatf("access to %h (address phase ended at %0.3f ns) got ERROR outside a core reset", x.addr,
                     x.address_end_time));
    else
      pass_check();
  endfunction

  function automatic void ahb_abort_all();
    if (ahb_address != null)
      if (!ahb_address.done) begin
        ahb_address.aborted = 1'b1;
        ahb_finish(ahb_address, 1'b1);
      end
    if (ahb_data != null)
      if (!ahb_data.done) begin
        ahb_data.aborted = 1'b1;
        ahb_finish(ahb_data, 1'b1);
      end
    foreach (ahb_q[i]) begin
      ahb_q[i].aborted = 1'b1;
      ahb_finish(ahb_q[i], 1'b1);
    end
    ahb_q.delete();
    ahb_address = null;
    ahb_data = null;
    ahb_owner = OWNER_NONE;
    ahb_error_first = 1'b0;
    ahb_advance = 1'b0;
  endfunction

  function automatic void ahb_check_response();
    AhbTransfer x;
    logic ready;
    logic response;
    x = ahb_data;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    if ($isunknown(ready) || $isunknown(response)) begin
      fail("ahb_hreadyout or ahb_hresp unknown in a data phase");
      return;
    end
    // an IDLE or BUSY data phase right after hresetn may wait out the slave's reset
    if (!ahb_active(x.trans) && x.address_end_time <= fabric_release_time + 2.0 * hclk_period && !ready && !response) begin
      x.waits++;
      return;
    end
    if (!ahb_active(x.trans)) begin
      if (!(ready && !response))
        fail($sformatf("IDLE or BUSY transfer to %h without a zero-wait OKAY", x.addr));
      else
        pass_check();
      ahb_finish(x, 1'b0);
      return;
    end
    if (ready && !response) begin
      if (ahb_error_first)
        fail("ERROR response cut to one cycle");
      x.rdata = ahb_hrdata;
      ahb_finish(x, 1'b0);
    end
    else if (!ready && response) begin
      if (ahb_error_first)
        fail("first cycle of an ERROR response repeated");
      ahb_error_first = 1'b1;
      x.waits++;
    end
    else if (ready && response) begin
      if (!ahb_error_first)
        fail("ERROR response without its first cycle");
      ahb_finish(x, 1'b1);
    end
    else begin
      if (ahb_error_first)
        fail("OKAY wait state after the first cycle of an ERROR response");
      x.waits++;
      if (x.waits == ahb_max_waits)
        fail($sformatf("AHB access to %h has waited %0d cycles", x.addr, x.waits));
    end
  endfunction

  function automatic void hclk_sample();
    if (!hchecks_on)
      return;
    ahb_advance = 1'b0;
    if (hresetn !== 1'b1) begin
      if (hrst_edge) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("ahb_hreadyout not high with OKAY while hresetn is low");
        else
          pass_check();
      end
      ahb_abort_all();
      ahb_advance = 1'b1;
      return;
    end
    if (ahb_data != null) begin
      if (ahb_owner == OWNER_DUT && !ahb_data.done)
        ahb_check_response();
      else if (ahb_owner == OWNER_OTHER && other_ready)
        ahb_finish(ahb_data, 1'b0);
    end
    if (ahb_hready === 1'b1)
      ahb_advance = 1'b1;
  endfunction

  function automatic void hclk_drive();
    AhbTransfer x;
    if (hresetn !== 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 8'(rng.u32());
      ahb_hwrite = rng.chance(50);
      ahb_hsize = 3'(rng.u32());
      ahb_hwdata = rng.u32();
      ahb_owner = OWNER_NONE;
      other_ready = 1'b1;
      return;
    end
    if (ahb_advance) begin
      ahb_error_first = 1'b0;
      ahb_data = ahb_address;
      if (ahb_data == null)
        ahb_owner = OWNER_NONE;
      else if (ahb_data.to_dut)
        ahb_owner = OWNER_DUT;
      else
        ahb_owner = OWNER_OTHER;
      if (ahb_owner == OWNER_OTHER) begin
        other_waits = rng.chance(50) ? rng.range(1, 4) : 0;
      end

      // next address phase
      ahb_address = null;
      if (ahb_q.size() > 0 && !rng.chance(ahb_idle_pct)) begin
        ahb_address = ahb_q.pop_front();
      end
      else if (other_pct > 0 && rng.chance(other_pct)) begin
        x = new();
        x.to_dut = 1'b0;
        x.trans = 2'b10;
        x.write = rng.chance(50);
        x.addr = 8'(rng.u32());
        ahb_address = x;
      end
      else if (rng.chance(ahb_idle_sel_pct)) begin
        x = new();
        x.to_dut = 1'b1;
        x.trans = 2'b00;
        x.write = rng.chance(50);
        x.addr = 8'(rng.u32());
        x.size = 3'(rng.u32());
        ahb_address = x;
      end
      if (ahb_address != null)
        ahb_address.start_time = $realtime;
      if (ahb_data != null)
        ahb_data.address_end_time = last_hclk_edge;
    end
    if (ahb_owner == OWNER_OTHER) begin
      other_ready = (other_waits == 0);
      if (other_waits > 0)
        other_waits--;
    end
    else begin
      other_ready = 1'b1;
    end

    if (ahb_address != null) begin
      ahb_hsel = ahb_address.to_dut;
      ahb_htrans = ahb_address.trans;
      ahb_haddr = ahb_address.addr;
      ahb_hwrite = ahb_address.write;
      ahb_hsize = ahb_address.size;
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 8'(rng.u32());
      ahb_hwrite = rng.chance(50);
      ahb_hsize = 3'(rng.u32());
    end
    ahb_hwdata = rng.u32();
    if (ahb_data != null)
      if (ahb_data.write && ahb_data.to_dut)
        ahb_hwdata = ahb_data.wdata;
  endfunction

  task automatic ahb_run(AhbTransfer x);
    x.start_time = $realtime;
    ahb_q.push_back(x);
    while (!x.done)
      @(posedge hclk);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, output bit error);
    AhbTransfer x;
    x = new();
    x.write = 1'b0;
    x.addr = addr;
    ahb_run(x);
    data = x.rdata;
    error = x.error;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value, output bit error);
    AhbTransfer x;
    x = new();
    x.write = 1'b1;
    x.addr = addr;
    x.wdata = value;
    ahb_run(x);
    error = x.error;
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s (%h) got an ERROR response", what, addr));
    else if (data !== expected)
      fail($sformatf("read of %s (%h): got %h expected %h", what, addr, data, expected));
    else
      pass_check();
  endtask

  task automatic write_ok(logic [7:0] addr, logic [31:0] value, string what);
    bit error;
    reg_write(addr, value, error);
    if (error)
      fail($sformatf("write of %h to %s got an ERROR response", value, what));
    else
      pass_check();
  endtask

  task automatic write_ctrl(logic [31:0] value);
    write_ok(REG_CTRL, value, "CTRL");
    m_ctrl = {31'd0, value[0]};
  endtask

  task automatic clear_err(logic [3:0] bits);
    write_ok(REG_ERR, {28'd0, bits}, "ERR");
    m_err = m_err & ~bits;
    if (bits[ERR_AXI])
      err_axi_uncertain = 1'b0;
  endtask

  // Every register against the model, with the block idle
  task automatic check_registers(string where);
    logic [31:0] data;
    bit error;
    int open;
    int wave_ok;
    open = done_q.size() > 32 ? 32 : done_q.size();
    expect_read(REG_ID, ID_VALUE, {"ID ", where});
    expect_read(REG_CTRL, m_ctrl, {"CTRL ", where});
    expect_read(REG_STATUS, {18'd0, 6'(open), 7'd0, open != 0}, {"STATUS ", where});
    reg_read(REG_ERR, data, error);
    if (error || (data & ~(err_axi_uncertain ? 32'h4 : 32'h0)) !== ({28'd0, m_err} & ~(err_axi_uncertain ? 32'h4 : 32'h0)))
      fail($sformatf("read of ERR %s: got %h expected %h (error %b)", where, data, m_err, error));
    else
      pass_check();
    reg_read(REG_ERR_WAVE, data, error);
    wave_ok = 0;
    if (!err_wave_ambiguous)
      wave_ok = data === {26'd0, m_err_wave};
    else
      foreach (m_err_waves[i])
        if (data === 32'(m_err_waves[i]))
          wave_ok = 1;
    if (error || !wave_ok)
      fail($sformatf("read of ERR_WAVE %s: got %h expected %h", where, data, m_err_wave));
    else
      pass_check();
    expect_read(REG_PARAM_FREE, 32'(m_param_free), {"PARAM_FREE ", where});
    expect_read(REG_POS_FREE, 32'(m_pos_free), {"POS_FREE ", where});
    expect_read(REG_DONE_COUNT, 32'(m_done_count), {"DONE_COUNT ", where});
    expect_read(8'h20 + 8'(4 * rng.range(0, 55)), 32'h0, {"unused address ", where});
  endtask

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  function automatic logic [31:0] special_float();
    logic [31:0] values [28];
    values = '{32'h0000_0000, 32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F80_0000, 32'hFF80_0000,
               32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001, 32'h0000_0001, 32'h807F_FFFF, 32'h477F_E000,
               32'h477F_F000, 32'h477F_EFFF, 32'hC77F_F000, 32'h3F00_0000, 32'h3880_0000, 32'h3380_0000,
               32'h3300_0000, 32'h33C0_0000, 32'h3F7F_FFFF, 32'hBF7F_FFFF, 32'h3F80_0001, 32'h7F7F_FFFF,
               32'h387F_E000, 32'h3B00_0000, 32'hBB00_0001, 32'h3C00_8000};
    return values[rng.range(0, 27)];
  endfunction

  // FP32 values at the FP16 rounding points, normal and denormal: a tie with either
  // parity of the kept bit, just above a tie, and just below half a unit
  function automatic logic [31:0] rounding_float();
    int exponent;
    int guard;
    logic [23:0] significand;
    exponent = rng.range(100, 142);
    guard = (exponent <= 112) ? 125 - exponent : 12;
    significand = {1'b1, 23'(rng.u32())};
    if (guard <= 23) begin
      for (int i = 0; i < guard; i++)
        significand[i] = 1'b0;
      significand[guard] = 1'b1;
      case (rng.range(0, 3))
        0: ;
        1: significand[0] = (guard > 0);
        2: if (guard > 0) significand[guard - 1] = 1'b1;
        default: begin
          if (guard < 23)
            significand[guard] = 1'b0;
          for (int i = 0; i < guard; i++)
            significand[i] = 1'b1;
        end
      endcase
    end
    return {rng.chance(50), 8'(exponent), significand[22:0]};
  endfunction

  function automatic logic [31:0] random_float(int kind);
    logic [31:0] value;
    case (kind)
      DATA_SPECIAL: begin
        case (rng.range(0, 5))
          5: value = rounding_float();
          0: value = special_float();
          1: value = {rng.chance(50), 8'(rng.range(100, 142)), 10'(rng.u32()), rng.chance(50) ? 13'h1000 : 13'(rng.u32())};
          2: value = {rng.chance(50), 8'(rng.range(0, 2)), 23'(rng.u32())};
          3: value = {rng.chance(50), 8'(rng.range(253, 255)), rng.chance(50) ? 23'd0 : 23'(rng.u32())};
          default: value = {rng.chance(50), 8'(rng.range(96, 127)), 23'(rng.u32())};
        endcase
      end
      DATA_RAW: value = rng.u32();
      DATA_ROUNDING: value = rng.chance(80) ? rounding_float() : special_float();
      default: begin
        case (rng.range(0, 9))
          0: value = special_float();
          1: value = rng.u32();
          2, 3: value = {rng.chance(50), 8'(rng.range(100, 142)), 23'(rng.u32())};
          default: value = {rng.chance(30), 8'(rng.range(110, 127)), 23'(rng.u32())};
        endcase
      end
    endcase
    return value;
  endfunction

  function automatic logic [11:0] random_swizzle();
    logic [11:0] value;
    for (int i = 0; i < 4; i++)
      value[3*i +: 3] = 3'(rng.range(0, 5));
    return value;
  endfunction

  function automatic logic [31:0] random_mem_addr(bit line_aligned);
    logic [31:0] value;
    value = 32'h0010_0000 + 32'(rng.range(0, 32'h000F_0000));
    if (line_aligned)
      value[5:0] = 6'd0;
    else
      value[1:0] = 2'd0;
    return value;
  endfunction

  function automatic Export make_export(int typ, int fmt, int cmask, logic [11:0] swizzle, int data_kind,
                                        int gap_kind, int mask_kind, logic [31:0] addr);
    Export e;
    e = new();
    e.set_desc(make_desc(typ, rng.range(0, 63), swizzle, fmt, cmask, rng.range(0, 7), addr));
    for (int b = 0; b < 16; b++) begin
      for (int c = 0; c < 16; c++)
        e.data[b][32*c +: 32] = random_float(data_kind);
      if (mask_kind == MASKS_RANDOM)
        e.mask[b] = rng.chance(70) ? 4'hF : 4'(rng.u32());
      case (gap_kind)
        GAPS_SOME: e.gap[b] = rng.chance(25) ? rng.range(1, 4) : 0;
        GAPS_MANY: e.gap[b] = rng.range(1, 10);
        default: e.gap[b] = 0;
      endcase
    end
    if (gap_kind == GAPS_NONE)
      e.gap[0] = 0;
    if (e.legal) begin
      e.pack();
      if (typ == TYPE_MEM)
        e.make_bursts();
    end
    return e;
  endfunction

  function automatic Export simple_export(int typ, int fmt, int cmask);
    return make_export(typ, fmt, cmask, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
                       random_mem_addr(rng.chance(50)));
  endfunction

  function automatic Export random_export(int param_pct, int pos_pct, int color_pct, int gap_kind);
    int pick;
    int typ;
    int fmt;
    int cmask;
    pick = rng.range(0, 99);
    if (pick < param_pct)
      typ = TYPE_PARAM;
    else if (pick < param_pct + pos_pct)
      typ = TYPE_POS;
    else if (pick < param_pct + pos_pct + color_pct)
      typ = TYPE_COLOR;
    else
      typ = TYPE_MEM;
    fmt = rng.range(0, 5);
    cmask = rng.chance(40) ? 15 : rng.range(1, 15);
    return make_export(typ, fmt, cmask, rng.chance(30) ? SWZ_IDENTITY : random_swizzle(), DATA_MIXED, gap_kind,
                       rng.chance(20) ? MASKS_RANDOM : MASKS_FULL, random_mem_addr(rng.chance(40)));
  endfunction

  // Illegal descriptors of every kind
  function automatic Export illegal_export(int kind);
    Export e;
    logic [11:0] swizzle;
    int typ;
    typ = rng.range(0, 3);
    swizzle = random_swizzle();
    case (kind % 6)
      0: begin
        swizzle[3 * rng.range(0, 3) +: 3] = 3'd6;
        e = make_export(typ, rng.range(0, 5), 15, swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0020_0000);
      end
      1: begin
        swizzle[9 +: 3] = 3'd7;
        e = make_export(typ, rng.range(0, 5), 4'b0111, swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0020_0000);
      end
      2: e = make_export(typ, 6, 15, swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0020_0000);
      3: e = make_export(typ, 7, rng.range(1, 15), swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0020_0000);
      4: e = make_export(typ, rng.range(0, 5), 0, swizzle, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0020_0000);
      default: e = make_export(TYPE_MEM, rng.range(0, 5), rng.range(1, 15), swizzle, DATA_MIXED, GAPS_NONE,
                               MASKS_FULL, 32'h0030_0000 + 32'(rng.range(1, 3)));
    endcase
    if (e.legal)
      $display("internal: illegal export kind %0d came out legal", kind);
    return e;
  endfunction

  task automatic send(Export e);
    send_q.push_back(e);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((send_q.size() > 0 || tx_export != null) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("exports not accepted within %0d cycles", limit));
  endtask

  function automatic bit is_quiet(bit credits_too);
    if (send_q.size() > 0 || tx_export != null || done_q.size() > 0)
      return 1'b0;
    if (read_q.size() > 0 || probe_q.size() > 0 || read_current != null || read_out.size() > 0)
      return 1'b0;
    if (color_q.size() > 0)
      return 1'b0;
    if (b_next < axi_list.size() || axi_bvalid)
      return 1'b0;
    if (credits_too) begin
      if (credit_q_param.size() > 0 || credit_q_pos.size() > 0 || owed_param > 0 || owed_pos > 0)
        return 1'b0;
      if (manual_param.size() > 0 || manual_pos.size() > 0)
        return 1'b0;
      if (col_returns.size() > 0 || col_credits != 8)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit = 40000, bit credits_too = 1'b1);
    int waited;
    waited = 0;
    while (!is_quiet(credits_too) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("block not idle after %0d cycles: %0d to send, %0d open, %0d reads, %0d color exports, %0d bursts",
                     limit, send_q.size(), done_q.size(), read_q.size() + read_out.size(), color_q.size(),
                     axi_list.size() - b_next));
    cycles(6);
  endtask

  task automatic align_clk(real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  // Every time the bench uses lies on a 5 ps grid (edges, samples 1 ps early, drives).
  // Resets change 3 ps off that grid, so that no reset edge meets a clock edge.
  task automatic off_grid();
    #0.003;
  endtask

  // Reset drivers
  task automatic set_rst(logic value);
    last_reset_change = $realtime;
    if (!value && rst_n && por_n)
      open_core_window();
    rst_n = value;
    if (value && por_n)
      core_release_time = $realtime;
    if (!value)
      core_assert_time = $realtime;
  endtask

  task automatic set_por(logic value);
    last_reset_change = $realtime;
    if (!value && rst_n && por_n)
      open_core_window();
    por_n = value;
    if (value && rst_n)
      core_release_time = $realtime;
    if (!value)
      core_assert_time = $realtime;
  endtask

  // A reset of the chosen ports, at a random point in the clk cycle, held for its
  // minimum length plus extra ns.
  task automatic pulse_resets(bit core, bit power_on, bit fabric, real extra);
    real core_length;
    real fabric_length;
    core_length = 8.0 * clk_period + extra;
    fabric_length = 2.0 * hclk_period + extra;
    align_clk(0.05 + 0.01 * real'(rng.range(0, 90)));
    off_grid();
    if (core)
      set_rst(1'b0);
    if (power_on)
      set_por(1'b0);
    if (fabric)
      hresetn = 1'b0;
    if ((core || power_on) && fabric) begin
      #(fabric_length);
      hresetn = 1'b1;
      #(core_length - fabric_length);
      if (core)
        set_rst(1'b1);
      if (power_on)
        set_por(1'b1);
    end
    else if (core || power_on) begin
      #(core_length);
      if (core)
        set_rst(1'b1);
      if (power_on)
        set_por(1'b1);
    end
    else begin
      #(fabric_length);
      hresetn = 1'b1;
    end
  endtask

  task automatic default_agents();
    reader_mode = READ_ALL;
    read_gap_pct = 0;
    rsp_ready_mode = 0;
    reader_single = 1'b0;
    credit_hold = 1'b0;
    credit_pct = 100;
    credit_max = 63;
    col_delay_min = 0;
    col_delay_max = 3;
    col_hold = 1'b0;
    aw_ready_mode = READY_ALWAYS;
    w_ready_mode = READY_ALWAYS;
    b_delay_min = 1;
    b_delay_max = 4;
    b_hold = 1'b0;
    b_error_pct = 0;
    deadline_mode = 1'b0;
    probe_mode = 1'b0;
    ahb_idle_pct = 30;
    ahb_idle_sel_pct = 30;
    other_pct = 0;
  endtask

  task automatic random_agents();
    reader_mode = rng.chance(70) ? READ_ALL : READ_SAMPLE;
    read_gap_pct = rng.chance(50) ? 0 : rng.range(10, 60);
    rsp_ready_mode = rng.range(0, 2);
    rsp_ready_pct = rng.range(30, 90);
    credit_pct = rng.range(20, 100);
    credit_max = rng.chance(50) ? 63 : rng.range(1, 16);
    col_delay_min = rng.range(0, 4);
    col_delay_max = col_delay_min + rng.range(0, 30);
    aw_ready_mode = rng.range(0, 4);
    w_ready_mode = rng.range(0, 4);
    if (aw_ready_mode == READY_NEVER)
      aw_ready_mode = READY_RANDOM;
    if (w_ready_mode == READY_NEVER)
      w_ready_mode = READY_RANDOM;
    aw_ready_pct = rng.range(30, 100);
    w_ready_pct = rng.range(30, 100);
    b_delay_min = rng.range(1, 20);
    b_delay_max = b_delay_min + rng.range(0, 200);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // A first parameter export with the input free, from which the lane count is learned
  task automatic warmup();
    send(make_export(TYPE_PARAM, FMT_FP32, 15, SWZ_IDENTITY, DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    send(make_export(TYPE_PARAM, FMT_FP16, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    wait_quiet();
    if (lanes == 0)
      fail("packer lane count not learned at the ports");
  endtask

  task automatic test_workload();
    real mean;
    longint span;
    int count;

    // back-to-back FP32 vec4 parameter exports that the ring holds
    count = 24;
    measure_on = 1'b1;
    for (int i = 0; i < count; i++)
      send(make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    wait_sent();
    measure_on = 1'b0;
    wait_quiet();
    span = measured[count - 1].beat_edge[0] - measured[0].beat_edge[0];
    mean = real'(span) / real'(count - 1);
    $display("FIGURE param_export_cycles %0.2f", mean);
    $display("FIGURE packer_lanes %0d", lanes);
    if (mean > 16.0 * 16.0 / real'(lanes))
      fail($sformatf("parameter exports every %0.2f cycles, expected %0d", mean, 256 / lanes));

    // sustained mixed traffic for the activity
    for (int phase = 0; phase < 8; phase++) begin
      col_delay_min = 1;
      col_delay_max = 6;
      aw_ready_mode = (phase % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
      w_ready_mode = aw_ready_mode;
      aw_ready_pct = 80;
      w_ready_pct = 80;
      b_delay_min = 4;
      b_delay_max = 40;
      for (int i = 0; i < 40; i++)
        send(random_export(70, 12, 10, rng.chance(10) ? GAPS_SOME : GAPS_NONE));
      wait_sent();
    end
    wait_quiet();
    default_agents();
    memory_full_rate();
    read_wait();
    check_registers("after the workload");
  endtask

  // Aligned FP32 vec4 memory exports at full AXI rate: one burst every 2 cycles
  task automatic memory_full_rate();
    longint first_w;
    longint w_before;
    int bursts;

    for (int i = 0; i < 10; i++)
      send(make_export(TYPE_MEM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
                       32'h0040_0000 + 32'(i * 1024)));
    w_before = w_handshakes;
    while (w_handshakes == w_before)
      @(posedge clk);
    first_w = last_w_edge;
    wait_quiet();
    bursts = 160;
    $display("memory exports: %0d bursts in %0d cycles", bursts, last_w_edge - first_w + 1);
    if (last_w_edge - first_w + 1 > 2 * bursts + 8)
      fail($sformatf("%0d bursts took %0d cycles, expected one every 2 cycles", bursts, last_w_edge - first_w + 1));

  endtask

  // Reads of a done export while FP32 vec4 parameter exports run at full rate, one
  // request at a time and then back to back; the ring monitor judges every wait.
  task automatic read_wait();
    Export held;
    RingRead r;
    int judged;
    int reads;
    int depth;
    string label;

    reader_mode = READ_NONE;
    reader_single = 1'b1;
    credit_hold = 1'b1;
    held = make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0);
    send(held);
    wait_quiet(20000, 1'b0);
    read_latency_max = 0;
    for (int k = 0; k < 16; k++)
      read_q.push_back(make_read(held, 2 * k, 1'b0));
    wait_quiet(20000, 1'b0);
    $display("ring read latency without writes: %0d edges", read_latency_max);
    if (read_latency_max != 3)
      fail($sformatf("ring reads without writes answered after %0d edges, not 3", read_latency_max));

    for (int phase = 0; phase < 2; phase++) begin
      reader_single = (phase == 0);
      depth = (phase == 0) ? 1 : 2;
      judged = judged_fp32_reads();
      reads = 0;
      for (int i = 0; i < 10; i++)
        send(make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
      while (send_q.size() > 0 || tx_export != null) begin
        while (read_q.size() < depth) begin
          r = make_read(held, 2 * rng.range(0, 31), 1'b0);
          read_q.push_back(r);
          reads++;
        end
        @(posedge clk);
      end
      wait_quiet(20000, 1'b0);
      judged = judged_fp32_reads() - judged;
      if (phase == 0)
        label = "one at a time";
      else
        label = "back to back";
      $display("ring reads during full-rate parameter writes, %s: %0d reads, %0d judged", label, reads, judged);
      if (judged < reads / 2)
        fail($sformatf("only %0d of %0d ring reads judged during full-rate parameter writes", judged, reads));
    end

    credit_hold = 1'b0;
    reader_single = 1'b0;
    reader_mode = READ_ALL;
    wait_quiet();
  endtask

  function automatic int judged_fp32_reads();
    int total;
    total = 0;
    foreach (read_waits[WRITES_FP32_VEC4][wait_cycles])
      total += read_waits[WRITES_FP32_VEC4][wait_cycles];
    return total;
  endfunction

  task automatic test_formats();
    int typ;
    default_agents();
    b_delay_max = 12;
    aw_ready_mode = READY_RANDOM;
    aw_ready_pct = 70;
    w_ready_mode = READY_RANDOM;
    w_ready_pct = 80;
    for (int t = 0; t < 4; t++) begin
      typ = (t + seed) % 4;
      for (int fmt = 0; fmt < 6; fmt++) begin
        for (int cmask = 1; cmask < 16; cmask++) begin
          send(make_export(typ, fmt, cmask, random_swizzle(),
                           (cmask % 3 == 0) ? DATA_SPECIAL : (cmask % 3 == 2 && fmt == FMT_FP16) ? DATA_ROUNDING : DATA_MIXED,
                           (cmask % 3 == 1) ? GAPS_SOME : GAPS_NONE,
                           (typ == TYPE_MEM || cmask % 4 == 0) ? MASKS_RANDOM : MASKS_FULL,
                           random_mem_addr(cmask % 2 == 0)));
        end
        wait_sent();
      end
      wait_quiet();
    end

    // every selector in every component position, with constants
    for (int select = 0; select < 6; select++) begin
      send(make_export(TYPE_PARAM, rng.range(0, 5), 15, {4{3'(select)}}, DATA_SPECIAL, GAPS_NONE, MASKS_FULL, '0));
      send(make_export(TYPE_COLOR, rng.range(0, 5), rng.range(1, 15), {3'(select), 3'(5 - select), 3'(select), 3'(5 - select)},
                       DATA_SPECIAL, GAPS_SOME, MASKS_FULL, '0));
    end
    wait_quiet();
    fp16_every_lane();
    check_registers("after every format");
  endtask

  // FP16 rounding points around the denormal range. Each beat carries one value in
  // all 16 components, so that every packer lane converts every value.
  task automatic fp16_every_lane();
    logic [31:0] values [$];
    Export e;
    int guard;
    for (int exponent = 97; exponent <= 114; exponent++) begin
      guard = (exponent <= 112) ? 125 - exponent : 12;
      for (int i = 0; i < 23; i++)
        values.push_back({rng.chance(50), 8'(exponent), 23'(1) << i});
      if (guard < 22)
        values.push_back({rng.chance(50), 8'(exponent), (23'(1) << guard) | (23'(1) << (guard + 1))});
      if (guard < 23) begin
        values.push_back({rng.chance(50), 8'(exponent), (23'(1) << guard) | 23'(1)});
        values.push_back({rng.chance(50), 8'(exponent), (23'(1) << guard) - 23'(1)});
      end
      values.push_back({rng.chance(50), 8'(exponent), 23'h7F_FFFF});
    end
    for (int n = 0; n < values.size(); n += 16) begin
      e = make_export(TYPE_PARAM, FMT_FP16, 15, SWZ_IDENTITY, DATA_MIXED, GAPS_NONE, MASKS_FULL, '0);
      for (int b = 0; b < 16; b++)
        e.data[b] = {16{values[(n + b) % values.size()]}};
      e.pack();
      send(e);
    end
    wait_quiet();
  endtask

  task automatic test_latency();
    default_agents();
    deadline_mode = 1'b1;
    probe_mode = 1'b1;
    probe_pct = 100;
    reader_mode = READ_SAMPLE;

    // every S, with gaps inside the exports
    for (int round = 0; round < 3; round++) begin
      for (int f = 0; f < 6; f++) begin
        for (int c = 1; c < 16; c++) begin
          if (rng.chance(40))
            send(make_export(TYPE_PARAM, f, c, random_swizzle(), DATA_MIXED, (round == 0) ? GAPS_SOME : GAPS_MANY,
                             MASKS_FULL, '0));
        end
        wait_sent();
      end
    end
    wait_quiet();

    // S = 1 with gaps, alone and between others
    for (int i = 0; i < 6; i++)
      send(make_export(TYPE_PARAM, FMT_UNORM8, 1 << rng.range(0, 3), random_swizzle(), DATA_MIXED, GAPS_MANY,
                       MASKS_FULL, '0));
    send(make_export(TYPE_PARAM, FMT_SNORM8, 4'b0100, random_swizzle(), DATA_MIXED, GAPS_SOME, MASKS_FULL, '0));
    wait_quiet();

    // positions from idle, then right behind parameter exports
    for (int i = 0; i < 4; i++) begin
      send(make_export(TYPE_POS, (i < 2) ? FMT_FP32 : rng.range(0, 5), (i < 2) ? 15 : rng.range(1, 15),
                       random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
      wait_quiet();
    end
    for (int i = 0; i < 8; i++) begin
      send(make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
      send(make_export(TYPE_POS, FMT_FP32, (i % 2 == 0) ? 15 : 7, random_swizzle(), DATA_MIXED, GAPS_NONE,
                       MASKS_FULL, '0));
      if (i % 3 == 2)
        send(make_export(TYPE_POS, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_SOME,
                         MASKS_FULL, '0));
    end
    wait_quiet();

    // discarded exports between ring exports keep their place
    for (int i = 0; i < 6; i++) begin
      send(illegal_export(i));
      send(make_export(i % 2 ? TYPE_POS : TYPE_PARAM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED,
                       GAPS_NONE, MASKS_FULL, '0));
    end
    wait_quiet();
    probe_mode = 1'b0;
    if (space_waits != 0 || probes_from_issue != 0)
      fail($sformatf("%0d exports waited for ring space and %0d probes were timed from a later issue in a run that never fills the rings",
                     space_waits, probes_from_issue));
    clear_err(4'hF);
    check_registers("after the latency checks");
  endtask

  // Latency probes with the rings short of space, so that exports are accepted and
  // wait at their first beat until credits free enough entries
  task automatic test_latency_full();
    Export e;
    int waits_before;
    int fmt;
    int cmask;
    default_agents();
    deadline_mode = 1'b1;
    probe_mode = 1'b1;
    probe_pct = 100;

    // position ring filled with credits held, then refilled against slow credits
    credit_hold = 1'b1;
    for (int i = 0; i < 10; i++)
      send(make_export(TYPE_POS, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    cycles(400);
    if (alloc_pos_free != 0)
      fail($sformatf("position ring not filled: %0d entries free", alloc_pos_free));
    waits_before = space_waits;
    credit_hold = 1'b0;
    credit_pct = 25;
    credit_max = 6;
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0)
        e = make_export(TYPE_POS, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0);
      else
        e = make_export(TYPE_POS, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED,
                        rng.chance(30) ? GAPS_SOME : GAPS_NONE, MASKS_FULL, '0);
      send(e);
    end
    wait_quiet();
    $display("position exports that waited for ring space: %0d", space_waits - waits_before);
    if (space_waits - waits_before < 12)
      fail("fewer than 12 position exports waited for ring space");

    // parameter ring filled the same way, then exports of 16 entries or more against slow credits
    default_agents();
    deadline_mode = 1'b1;
    probe_mode = 1'b1;
    probe_pct = 100;
    reader_mode = READ_SAMPLE;
    credit_hold = 1'b1;
    for (int i = 0; i < 32; i++)
      send(make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    for (int i = 0; i < 12; i++) begin
      fmt = rng.range(0, 5);
      do
        cmask = rng.range(1, 15);
      while (popcount4(cmask) * format_bytes(fmt) < 4);
      send(make_export(TYPE_PARAM, fmt, cmask, random_swizzle(), DATA_MIXED, (i % 2 == 0) ? GAPS_NONE : GAPS_SOME,
                       MASKS_FULL, '0));
    end
    cycles(700);
    if (alloc_param_free != 0)
      fail($sformatf("parameter ring not filled: %0d entries free", alloc_param_free));
    waits_before = space_waits;
    credit_hold = 1'b0;
    credit_pct = 10;
    credit_max = 2;
    wait_quiet();
    probe_mode = 1'b0;
    $display("parameter exports that waited for ring space: %0d", space_waits - waits_before);
    if (space_waits - waits_before < 11)
      fail("fewer than 11 parameter exports waited for ring space");
    check_registers("after the latency checks with the rings full");
  endtask

  task automatic test_backpressure();
    default_agents();

    // ring read port back-pressure, toggled and random
    for (int mode = 1; mode <= 2; mode++) begin
      rsp_ready_mode = mode;
      rsp_ready_pct = 35;
      read_gap_pct = (mode == 1) ? 0 : 30;
      for (int i = 0; i < 20; i++)
        send(random_export(60, 40, 0, GAPS_NONE));
      wait_quiet();
    end
    rsp_ready_mode = 0;
    read_gap_pct = 0;

    // AXI ready toggled every cycle, in and out of phase, then random with W before AW
    for (int mode = 0; mode < 4; mode++) begin
      case (mode)
        0: begin
          aw_ready_mode = READY_TOGGLE;
          w_ready_mode = READY_TOGGLE;
        end
        1: begin
          aw_ready_mode = READY_TOGGLE;
          w_ready_mode = READY_TOGGLE_INVERTED;
        end
        2: begin
          aw_ready_mode = READY_RANDOM;
          w_ready_mode = READY_RANDOM;
          aw_ready_pct = 25;
          w_ready_pct = 50;
        end
        default: begin
          aw_ready_mode = READY_RANDOM;
          w_ready_mode = READY_ALWAYS;
          aw_ready_pct = 10;
        end
      endcase
      b_delay_max = 30;
      for (int i = 0; i < 8; i++)
        send(make_export(TYPE_MEM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_NONE,
                         rng.chance(50) ? MASKS_RANDOM : MASKS_FULL, random_mem_addr(rng.chance(50))));
      send(random_export(50, 0, 0, GAPS_NONE));
      wait_quiet();
    end
    aw_ready_mode = READY_ALWAYS;
    w_ready_mode = READY_ALWAYS;

    // color link credits exhausted: eight words, then nothing until credits return
    col_hold = 1'b1;
    send(make_export(TYPE_COLOR, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    send(make_export(TYPE_COLOR, FMT_UNORM8, 3, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    send(make_export(TYPE_PARAM, FMT_FP16, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    cycles(300);
    if (col_credits != 0)
      fail($sformatf("color link idle with %0d credits while color words wait", col_credits));
    col_hold = 1'b0;
    wait_quiet();
    for (int i = 0; i < 12; i++) begin
      col_delay_min = 0;
      col_delay_max = 40;
      send(random_export(20, 0, 80, GAPS_NONE));
    end
    wait_quiet();
    col_delay_max = 3;

    // everything at once, with agents changed every phase
    random_phases(12, 1'b0);
    check_registers("after back-pressure");
  endtask

  task automatic test_ring_wrap();
    Export e;
    Export held [$];
    logic [31:0] data;
    bit error;
    default_agents();

    // parameter ring full: credits held until allocation stalls, then every held entry read again
    credit_hold = 1'b1;
    held.delete();
    for (int i = 0; i < 34; i++) begin
      e = make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0);
      held.push_back(e);
      send(e);
    end
    cycles(1500);
    $display("parameter ring full: %0d entries owed to the block, %0d exports open", owed_param, done_q.size());
    for (int i = 0; i < 34; i++)
      if (held[i].reported != (i < 32))
        fail($sformatf("export %0d of 34 %s with the parameter ring full", i, held[i].reported ? "reported" : "not reported"));
    expect_read(REG_PARAM_FREE, 32'h0, "PARAM_FREE with the ring full");
    for (int k = 0; k < 32; k++)
      for (int p = 0; p < 2; p++)
        read_q.push_back(make_read(held[k], 2 * rng.range(0, 31), 1'b0));
    cycles(300);

    // free exactly one entry less than the next export needs, then the last one
    manual_param.push_back(63);
    owed_param -= 63;
    cycles(100);
    if (held[32].reported)
      fail("export allocated with one entry short");
    expect_read(REG_PARAM_FREE, 32'd63, "PARAM_FREE one entry short");
    manual_param.push_back(1);
    owed_param -= 1;
    cycles(100);
    if (!held[32].reported || held[33].reported)
      fail("the ring's last 64 entries not given to exactly one export");
    credit_hold = 1'b0;
    wait_quiet();

    // position ring full, then wrap both rings many times with small credit returns
    credit_hold = 1'b1;
    held.delete();
    for (int i = 0; i < 10; i++) begin
      e = make_export(TYPE_POS, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0);
      held.push_back(e);
      send(e);
    end
    cycles(1200);
    for (int i = 0; i < 10; i++)
      if (held[i].reported != (i < 8))
        fail($sformatf("export %0d of 10 %s with the position ring full", i, held[i].reported ? "reported" : "not reported"));
    expect_read(REG_POS_FREE, 32'h0, "POS_FREE with the ring full");
    credit_hold = 1'b0;
    credit_max = 7;
    credit_pct = 60;
    for (int i = 0; i < 90; i++) begin
      send(make_export(i % 3 == 0 ? TYPE_POS : TYPE_PARAM, rng.range(0, 5), rng.range(1, 15), random_swizzle(),
                       DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
      if (i % 30 == 29)
        wait_sent();
    end
    wait_quiet();
    credit_max = 63;
    credit_pct = 100;

    // credits beyond the ring size and beyond 8 color credits
    manual_param.push_back(5);
    cycles(10);
    expect_read(REG_PARAM_FREE, PARAM_ENTRIES, "PARAM_FREE after too many credits");
    expect_read(REG_ERR, 32'h8, "ERR.CREDIT after too many parameter credits");
    clear_err(4'h8);
    manual_pos.push_back(1);
    cycles(10);
    expect_read(REG_POS_FREE, POS_ENTRIES, "POS_FREE after too many credits");
    expect_read(REG_ERR, 32'h8, "ERR.CREDIT after too many position credits");
    clear_err(4'h8);
    col_extra = 3;
    cycles(10);
    expect_read(REG_ERR, 32'h8, "ERR.CREDIT after too many color credits");
    clear_err(4'h8);
    expect_read(REG_ERR, 32'h0, "ERR after clearing");
    col_hold = 1'b1;
    send(make_export(TYPE_COLOR, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    cycles(200);
    if (col_credits != 0 || color_q.size() != 1 || col_word != 8)
      fail($sformatf("color link sent %0d words on 8 credits", col_word));
    col_hold = 1'b0;
    wait_quiet();
    reg_read(REG_ERR, data, error);
    check_registers("after the ring runs");
  endtask

  task automatic test_done_order();
    Export e;
    Export filling [$];
    int lines;
    int taken;
    int still;
    default_agents();

    // an unaligned export leaves both lines open until its last beat, then parameter exports follow
    send(make_export(TYPE_MEM, FMT_FP32, 15, SWZ_IDENTITY, DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0000_1020));
    for (int i = 0; i < 40; i++)
      send(make_export(TYPE_PARAM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, '0));
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      send(make_export(TYPE_MEM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_NONE,
                       MASKS_RANDOM, random_mem_addr(1'b0)));
      for (int k = 0; k < 10; k++)
        send(random_export(70, 30, 0, GAPS_NONE));
    end
    wait_quiet();

    // addresses wrap at 2^32
    send(make_export(TYPE_MEM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_RANDOM, 32'hFFFF_FE20));
    send(make_export(TYPE_MEM, FMT_UNORM16, 3, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'hFFFF_FFC8));
    wait_quiet();

    // two exports to one line give two bursts in export order, with strobes of active threads
    for (int i = 0; i < 6; i++) begin
      e = make_export(TYPE_MEM, FMT_UNORM8, 1, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_RANDOM, 32'h0050_0040);
      send(e);
      send(make_export(TYPE_MEM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_SOME,
                       MASKS_RANDOM, 32'h0050_0040 + 32'(4 * rng.range(0, 15))));
    end
    wait_quiet();

    // every S at unaligned addresses with strobes
    for (int fmt = 0; fmt < 6; fmt++)
      for (int cmask = 1; cmask < 16; cmask += 2)
        send(make_export(TYPE_MEM, fmt, cmask, random_swizzle(), DATA_MIXED, GAPS_SOME, MASKS_RANDOM,
                         random_mem_addr(1'b0)));
    wait_quiet();

    // done order with slow and error B responses
    b_delay_min = 60;
    b_delay_max = 250;
    b_error_pct = 15;
    aw_ready_mode = READY_RANDOM;
    aw_ready_pct = 60;
    for (int i = 0; i < 60; i++)
      send(random_export(40, 15, 15, GAPS_NONE));
    wait_quiet();
    b_error_pct = 0;

    // one isolated AXI error sets ERR.AXI and ERR_WAVE
    clear_err(4'hF);
    b_delay_min = 1;
    b_delay_max = 4;
    b_force_errors = 1;
    e = make_export(TYPE_MEM, FMT_FP32, 1, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0060_0000);
    send(e);
    wait_quiet();
    expect_read(REG_ERR, 32'h4, "ERR after one AXI error");
    expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after one AXI error");
    clear_err(4'h4);

    // burst store filled with L2 stalled: aligned FP32 vec4 exports, one line a beat
    aw_ready_mode = READY_NEVER;
    w_ready_mode = READY_NEVER;
    filling.delete();
    for (int i = 0; i < 4; i++) begin
      e = make_export(TYPE_MEM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
                      32'h0090_0000 + 32'(i * 1024));
      filling.push_back(e);
      send(e);
    end
    lines = 0;
    still = 0;
    while (still < 300) begin
      @(posedge clk);
      taken = 0;
      foreach (filling[i])
        taken += filling[i].beats;
      if (taken != lines)
        still = 0;
      else
        still++;
      lines = taken;
    end
    $display("burst store with L2 stalled: %0d lines taken", lines);
    if (lines < 62)
      fail($sformatf("only %0d aligned lines taken with L2 stalled, the 64-row burst store takes 62 or more", lines));
    aw_ready_mode = READY_ALWAYS;
    w_ready_mode = READY_ALWAYS;
    wait_quiet();

    // burst store full: AXI stalled while memory exports keep coming, then parameter exports behind them
    aw_ready_mode = READY_NEVER;
    w_ready_mode = READY_NEVER;
    for (int i = 0; i < 10; i++)
      send(make_export(TYPE_MEM, (i % 2 == 0) ? FMT_FP32 : FMT_FP16, (i % 3 == 0) ? 7 : 15, random_swizzle(),
                       DATA_MIXED, GAPS_NONE, MASKS_RANDOM, random_mem_addr(i % 2 == 0)));
    for (int i = 0; i < 6; i++)
      send(random_export(70, 30, 0, GAPS_NONE));
    cycles(1200);
    aw_ready_mode = READY_RANDOM;
    aw_ready_pct = 30;
    w_ready_mode = READY_TOGGLE;
    cycles(200);
    aw_ready_mode = READY_ALWAYS;
    w_ready_mode = READY_ALWAYS;
    wait_quiet();

    // 32 open exports at most; B held so that none completes
    b_hold = 1'b1;
    for (int i = 0; i < 33; i++)
      send(make_export(TYPE_MEM, FMT_UNORM8, 1 << (i % 4), random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
                       32'h0070_0000 + 32'(64 * i)));
    cycles(300 + 33 * 256 / lanes);
    $display("with B held: %0d exports open", done_q.size());
    if (done_q.size() == 33) begin
      e = done_q[32];
      $display("%0d beats of the 33rd export accepted", e.beats);
      if (e.beats > 4)
        fail($sformatf("%0d beats of the 33rd open export accepted", e.beats));
    end
    if (done_q.size() < 32)
      fail($sformatf("only %0d exports open with B held", done_q.size()));
    expect_read(REG_STATUS, {18'd0, 6'd32, 7'd0, 1'b1}, "STATUS with 32 exports open");
    b_hold = 1'b0;
    wait_quiet();
    check_registers("after the done order run");
  endtask

  task automatic test_illegal();
    logic [31:0] data;
    bit error;
    longint write_end;
    AhbTransfer x;
    Export e;
    default_agents();

    // illegal descriptors of every kind, each on its own
    for (int kind = 0; kind < 12; kind++) begin
      e = illegal_export(kind);
      send(e);
      wait_quiet();
      expect_read(REG_ERR, 32'h1, "ERR after an illegal descriptor");
      expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after an illegal descriptor");
      clear_err(4'h1);
      expect_read(REG_ERR, 32'h0, "ERR after clearing DESC");
    end

    // a misaligned address is legal on exports other than memory
    e = make_export(TYPE_PARAM, FMT_FP16, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0000_0003);
    send(e);
    e = make_export(TYPE_COLOR, FMT_UNORM8, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0000_0002);
    send(e);
    wait_quiet();
    expect_read(REG_ERR, 32'h0, "ERR after misaligned addresses on non-memory exports");

    // rf_last early, missing and on the wrong beat; the beat count governs
    for (int k = 0; k < 4; k++) begin
      e = random_export(50, 20, 20, GAPS_NONE);
      case (k)
        0: e.last[7] = 1'b1;
        1: e.last[15] = 1'b0;
        2: begin
          e.last[15] = 1'b0;
          e.last[3] = 1'b1;
        end
        default: e.last[0] = 1'b1;
      endcase
      send(e);
      send(random_export(50, 20, 20, GAPS_NONE));
      wait_quiet();
      expect_read(REG_ERR, 32'h2, "ERR after a wrong rf_last");
      expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after a wrong rf_last");
      clear_err(4'h2);
    end

    // errors of several kinds, then cleared one at a time
    send(illegal_export(3));
    e = random_export(100, 0, 0, GAPS_NONE);
    e.last[9] = 1'b1;
    send(e);
    wait_quiet();
    col_extra = 1;
    cycles(20);
    expect_read(REG_ERR, 32'hB, "ERR with DESC, LAST and CREDIT");
    expect_read(REG_ERR_WAVE, 32'(e.wave), "ERR_WAVE after the latest error");
    write_ok(REG_ERR, 32'hFFFF_FFF0, "ERR");
    expect_read(REG_ERR, 32'hB, "ERR after writing zeros to its bits");
    clear_err(4'h2);
    expect_read(REG_ERR, 32'h9, "ERR after clearing LAST");
    clear_err(4'h9);
    check_registers("after clearing every error");

    // CTRL.ENABLE: stops exports at their first beat, never inside one
    write_ctrl(32'h0);
    cycles(4);
    enable_off_settled = 1'b1;
    enable_hold_expected = 1'b1;
    send(random_export(50, 20, 20, GAPS_NONE));
    cycles(200);
    if (done_q.size() != 0)
      fail("export accepted while CTRL.ENABLE is 0");
    enable_off_settled = 1'b0;
    write_ctrl(32'h1);
    enable_hold_expected = 1'b0;
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      e = random_export(60, 20, 20, GAPS_SOME);
      send(e);
      send(random_export(60, 20, 20, GAPS_NONE));
      while (e.beats < 2 + 4 * k)
        @(posedge clk);
      write_ctrl(32'h0);
      enable_hold_expected = 1'b1;
      while (e.beats < 16)
        @(posedge clk);
      cycles(8);
      enable_off_settled = 1'b1;
      cycles(150);
      if (e.beats != 16 || done_q.size() > 1 || (done_q.size() == 1 && done_q[0] != e))
        fail("export not completed, or the next one started, after clearing CTRL.ENABLE");
      enable_off_settled = 1'b0;
      write_ctrl(32'h1);
      enable_hold_expected = 1'b0;
      wait_quiet();
    end

    // ERR writes racing new errors: a clear that ends before the error's first beat
    // leaves the bit set; closer together either outcome is allowed.
    for (int k = 0; k < 10; k++) begin
      e = illegal_export(k);
      e.gap[0] = rng.range(0, 12);
      x = new();
      x.write = 1'b1;
      x.addr = REG_ERR;
      x.wdata = 32'h1;
      fork
        send(e);
        begin
          hcycles(rng.range(0, 2));
          ahb_run(x);
        end
      join
      write_end = cyc;
      wait_quiet();
      reg_read(REG_ERR, data, error);
      if (x.error)
        fail("ERR write got an ERROR response");
      if (write_end < e.beat_edge[0] && data[0] !== 1'b1)
        fail("ERR.DESC clear before the error lost the error");
      m_err[ERR_DESC] = data[0];
      clear_err(4'h1);
    end
    check_registers("after the illegal run");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    bit error;
    AhbTransfer x;
    AhbTransfer burst [$];
    default_agents();

    // reset values, then every register written, sub-word and unaligned accesses refused
    check_registers("at reset");
    for (int a = 0; a < 8; a++) begin
      if (a == 1 || a == 3)
        continue;
      write_ok(8'(4 * a), rng.u32(), "a read-only register");
    end
    check_registers("after writes to read-only registers");
    for (int a = 8; a < 64; a++)
      if (rng.chance(30)) begin
        write_ok(8'(4 * a), rng.u32(), "an unused address");
        expect_read(8'(4 * a), 32'h0, "an unused address");
      end
    write_ctrl(32'hFFFF_FFFE);
    expect_read(REG_CTRL, 32'h0, "CTRL after writing 0 to ENABLE");
    write_ctrl(32'h0000_0001);
    expect_read(REG_CTRL, 32'h1, "CTRL after writing 1 to ENABLE");
    for (int k = 0; k < 24; k++) begin
      x = new();
      x.write = rng.chance(50);
      x.addr = 8'(4 * rng.range(0, 9));
      if (k % 2 == 0) begin
        x.size = 3'(rng.range(0, 7));
        if (x.size == 3'd2)
          x.size = 3'd1;
      end
      else begin
        x.addr[1:0] = 2'(rng.range(1, 3));
      end
      x.wdata = x.addr[7:2] == 1 ? 32'h0 : 32'hF;
      ahb_run(x);
      if (!x.error)
        fail($sformatf("%s of size %0d at %h not refused with ERROR", x.write ? "write" : "read", x.size, x.addr));
      else
        pass_check();
    end
    check_registers("after refused accesses");

    // back-to-back transfers, BUSY inside a burst, IDLE with HSEL and another slave's wait states
    for (int round = 0; round < 3; round++) begin
      ahb_idle_pct = (round == 0) ? 0 : 20;
      ahb_idle_sel_pct = 60;
      other_pct = (round == 2) ? 40 : 0;
      burst.delete();
      for (int k = 0; k < 12; k++) begin
        x = new();
        x.write = (k % 4 == 1);
        x.addr = x.write ? REG_CTRL : 8'(4 * rng.range(0, 12));
        x.wdata = 32'h1;
        x.trans = (k % 3 == 0) ? 2'b10 : 2'b11;
        if (k % 5 == 2)
          x.trans = 2'b01;
        burst.push_back(x);
        ahb_q.push_back(x);
      end
      while (!burst[burst.size() - 1].done)
        @(posedge hclk);
      foreach (burst[k]) begin
        if (burst[k].error)
          fail($sformatf("back-to-back transfer %0d to %h got ERROR", k, burst[k].addr));
        else if (!burst[k].write && ahb_active(burst[k].trans)) begin
          case (burst[k].addr)
            REG_ID: data = ID_VALUE;
            REG_CTRL: data = 32'h1;
            REG_STATUS, REG_ERR, REG_ERR_WAVE: data = 32'h0;
            REG_PARAM_FREE: data = PARAM_ENTRIES;
            REG_POS_FREE: data = POS_ENTRIES;
            REG_DONE_COUNT: data = 32'(m_done_count);
            default: data = 32'h0;
          endcase
          if (burst[k].rdata !== data)
            fail($sformatf("back-to-back read of %h got %h expected %h", burst[k].addr, burst[k].rdata, data));
          else
            pass_check();
        end
        if (burst[k].addr == REG_ID && !burst[k].write && burst[k].trans[1] && burst[k].waits != 0)
          fail("ID read with wait states");
      end
    end
    ahb_idle_pct = 30;
    other_pct = 0;

    // free counts and DONE_COUNT with credits held
    credit_hold = 1'b1;
    for (int k = 0; k < 6; k++)
      send(random_export(50, 50, 0, GAPS_NONE));
    wait_quiet(20000, 1'b0);
    check_registers("with credits held");
    credit_hold = 1'b0;
    wait_quiet();

    first_write_after_fabric_reset();
    core_register_in_reset();
    check_registers("after the AHB run");
  endtask

  task automatic arm_survivor();
    longint hold_start;
    int waited;
    survivor = null;
    credit_hold = 1'b1;
    hold_start = cyc;
    waited = 0;
    while (last_done_param_edge <= hold_start && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (last_done_param_edge > hold_start)
      survivor = last_done_param;
  endtask

  // After a core reset, one read of the survivor is offered from release on; it is taken
  // once ring_req_ready rises, which the monitors bound from below.
  task automatic read_after_release();
    RingRead r;
    int waited;
    if (survivor == null)
      return;
    r = make_read(survivor, 2 * rng.range(0, 2 * survivor.size - 1), 1'b0);
    while (!core_rst_now())
      #(clk_period / 8.0);
    while (core_rst_now())
      #(clk_period / 8.0);
    read_q.push_front(r);
    waited = 0;
    while (r.take_edge < 0 && waited < 600) begin
      @(posedge clk);
      if (!drain_active)
        waited++;
    end
    if (r.take_edge < 0)
      fail("read offered at reset release not taken 600 cycles after the drain");
    else
      pass_check();
    survivor = null;
  endtask

  task automatic core_reset_mid_traffic(bit power_on);
    for (int i = 0; i < 40; i++)
      send(random_export(45, 20, 15, rng.chance(20) ? GAPS_SOME : GAPS_NONE));
    cycles(rng.range(100, 500));
    arm_survivor();
    while (!(tx_export != null && tx_gap == 0))
      @(posedge clk);
    fork
      pulse_resets(!power_on, power_on, 1'b0, real'(rng.range(0, 20)));
      read_after_release();
    join
    credit_hold = 1'b0;
    wait_quiet();
    check_registers(power_on ? "after por_n in traffic" : "after rst_n in traffic");
  endtask

  task automatic fabric_reset_mid_traffic();
    AhbTransfer inflight;
    AhbTransfer first;
    for (int i = 0; i < 30; i++)
      send(random_export(45, 20, 15, GAPS_NONE));
    cycles(rng.range(50, 300));

    // an access to a core register in flight when hresetn falls
    inflight = new();
    inflight.write = rng.chance(50);
    inflight.addr = inflight.write ? REG_CTRL : REG_DONE_COUNT;
    inflight.wdata = 32'h1;
    fork
      ahb_run(inflight);
      begin
        hcycles(rng.range(1, 3));
        #(hclk_period * real'(rng.range(1, 9)) / 10.0);
        off_grid();
        hresetn = 1'b0;
      end
    join
    #(2.0 * hclk_period + hclk_period * real'(rng.range(0, 4)));

    // the first address phase after release ends on the first edge and is performed
    @(posedge hclk);
    #(hclk_period * 0.12);
    off_grid();
    ahb_idle_pct = 0;
    first = new();
    first.write = 1'b0;
    first.addr = REG_ID;
    ahb_q.push_back(first);
    hresetn = 1'b1;
    while (!first.done)
      @(posedge hclk);
    if (first.error || first.rdata !== ID_VALUE || first.waits != 2)
      fail($sformatf("ID read in the first cycle after hresetn: %h error %b after %0d wait states, expected 2",
                     first.rdata, first.error, first.waits));
    else
      pass_check();
    ahb_idle_pct = 30;
    wait_quiet();
    check_registers("after hresetn in traffic");
  endtask

  task automatic first_write_after_fabric_reset();
    AhbTransfer first;
    #(hclk_period * 0.3);
    off_grid();
    hresetn = 1'b0;
    #(2.0 * hclk_period + 0.3);
    @(posedge hclk);
    #(hclk_period * 0.12);
    off_grid();
    ahb_idle_pct = 0;
    first = new();
    first.write = 1'b1;
    first.addr = REG_CTRL;
    first.wdata = 32'h0;
    ahb_q.push_back(first);
    hresetn = 1'b1;
    while (!first.done)
      @(posedge hclk);
    ahb_idle_pct = 30;
    if (first.error)
      fail("CTRL write in the first cycle after hresetn got ERROR");
    m_ctrl = 32'h0;
    expect_read(REG_CTRL, 32'h0, "CTRL written in the first cycle after hresetn");
    write_ctrl(32'h1);
  endtask

  task automatic core_register_in_reset();
    logic [31:0] data;
    bit error;
    align_clk(0.4);
    off_grid();
    set_rst(1'b0);
    hcycles(4);
    reg_read(REG_CTRL, data, error);
    if (!error)
      fail("CTRL read during rst_n not refused with ERROR");
    else
      pass_check();
    reg_read(REG_ID, data, error);
    if (error || data !== ID_VALUE)
      fail("ID read during rst_n failed");
    else
      pass_check();
    reg_write(REG_CTRL, 32'h0, error);
    if (!error)
      fail("CTRL write during rst_n not refused with ERROR");
    align_clk(0.6);
    off_grid();
    set_rst(1'b1);
    cycles(30);
    check_registers("after a long rst_n");
  endtask

  task automatic test_resets_alone();
    default_agents();
    b_delay_min = 10;
    b_delay_max = 80;
    col_delay_max = 10;
    for (int round = 0; round < 4; round++) begin
      core_reset_mid_traffic(1'b0);
      core_reset_mid_traffic(1'b1);
      fabric_reset_mid_traffic();
    end
    random_phases(10, 1'b1);
    default_agents();
    for (int i = 0; i < 10; i++)
      send(random_export(40, 20, 20, GAPS_NONE));
    wait_quiet();
    check_registers("after the reset runs");
  endtask

  // A beat offered at every phase of a clk cycle when a core reset asserts
  task automatic reset_phases();
    for (int phase = 0; phase < 10; phase++) begin
      for (int i = 0; i < 4; i++)
        send(random_export(50, 20, 20, GAPS_NONE));
      cycles(rng.range(20, 60));
      while (!(tx_export != null && tx_gap == 0))
        @(posedge clk);
      @(posedge clk);
      #(clk_period * (0.05 + 0.1 * real'(phase)));
      off_grid();
      if (phase % 2 == 0)
        set_rst(1'b0);
      else
        set_por(1'b0);
      #(8.0 * clk_period);
      set_rst(1'b1);
      set_por(1'b1);
      wait_quiet();
    end
    check_registers("after resets at every phase of a cycle");
  endtask

  task automatic test_axi_drain();
    for (int round = 0; round < 2; round++)
      for (int variant = 0; variant < 3; variant++)
        drain_case(variant);
    power_on_drain();
    default_agents();
    for (int i = 0; i < 10; i++)
      send(random_export(30, 10, 10, GAPS_NONE));
    wait_quiet();
    check_registers("after the drain run");
  endtask

  // por_n clears the AXI side at once, with bursts under way and B responses owed
  task automatic power_on_drain();
    for (int round = 0; round < 3; round++) begin
      default_agents();
      b_delay_min = 40;
      b_delay_max = 200;
      aw_ready_mode = READY_RANDOM;
      aw_ready_pct = 50;
      w_ready_mode = READY_RANDOM;
      w_ready_pct = 50;
      for (int i = 0; i < 6; i++)
        send(make_export(TYPE_MEM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_NONE,
                         MASKS_RANDOM, random_mem_addr(rng.chance(50))));
      cycles(rng.range(40, 200));
      pulse_resets(round == 2, 1'b1, round == 1, real'(rng.range(0, 10)));
      default_agents();
      for (int i = 0; i < 6; i++)
        send(random_export(20, 10, 10, GAPS_NONE));
      wait_quiet();
      check_registers("after por_n with bursts under way");
    end
  endtask

  task automatic drain_case(int variant);
    Export e;
    default_agents();
    wait_quiet();
    b_delay_min = 80;
    b_delay_max = 140;
    case (variant)
      0: begin
        // AW offered but not accepted, its W beats taken
        aw_ready_mode = READY_NEVER;
        b_force_errors = 1;
      end
      1: begin
        // AW taken, one W beat of two taken
        w_ready_mode = READY_NEVER;
      end
      default: begin
        // several bursts waiting for slow B responses
        b_delay_min = 150;
        b_delay_max = 300;
      end
    endcase
    e = make_export(TYPE_MEM, FMT_FP32, 15, random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL, 32'h0080_0000);
    send(e);
    case (variant)
      0: begin
        while (axi_list.size() == 0 || !axi_list[0].aw_offered)
          @(posedge clk);
        cycles(30);
        if (axi_list[0].w_beats != 2)
          fail("W beats of a burst not offered while its AW waits for axi_awready");
      end
      1: begin
        while (axi_list.size() == 0 || !axi_list[0].w_offered || aw_next == 0)
          @(posedge clk);
        w_budget = 1;
        w_ready_mode = READY_ALWAYS;
        while (w_budget != 0)
          @(posedge clk);
      end
      default: begin
        while (e.beats < 16)
          @(posedge clk);
        cycles(20);
      end
    endcase
    cycles(3);
    for (int i = 0; i < 3; i++)
      send(random_export(60, 20, 20, GAPS_NONE));
    pulse_resets(1'b1, 1'b0, 1'b0, 0.0);
    cycles(rng.range(5, 30));
    if (!drain_active && variant != 2)
      fail("reset drain finished with a burst still open");
    aw_ready_mode = READY_ALWAYS;
    w_ready_mode = READY_ALWAYS;
    w_budget = -1;
    wait_quiet();
    expect_read(REG_ERR, 32'h0, "ERR after the reset drain");
    check_registers("after the reset drain");
  endtask

  // Sets DESC, LAST and CREDIT
  task automatic raise_errors();
    Export e;
    send(illegal_export(rng.range(0, 5)));
    e = make_export(TYPE_PARAM, rng.range(0, 5), rng.range(1, 15), random_swizzle(), DATA_MIXED, GAPS_NONE, MASKS_FULL,
                    '0);
    e.last[rng.range(0, 14)] = 1'b1;
    send(e);
    wait_quiet();
    col_extra = 1;
    cycles(8);
  endtask

  task automatic test_resets_min();
    bit combos [7][3];
    AhbTransfer lead;
    AhbTransfer x;
    logic [31:0] data;
    bit error;
    bit core;
    bit power_on;
    bit fabric;
    default_agents();
    combos = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 0}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 1}};

    // minimum-length resets alone and together, from traffic
    for (int round = 0; round < 14; round++) begin
      for (int i = 0; i < 8; i++)
        send(random_export(40, 20, 20, GAPS_NONE));
      cycles(rng.range(0, 250));
      pulse_resets(combos[round % 7][0], combos[round % 7][1], combos[round % 7][2], 0.0);
      wait_quiet();
      check_registers("after minimum-length resets");
    end

    // a reset in each cycle of a register transfer between the clocks
    ahb_idle_pct = 0;
    ahb_idle_sel_pct = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 32; step++) begin
        core = (kind == 0 || kind == 2);
        fabric = (kind == 1 || kind == 2);
        power_on = (kind == 3);
        x = new();
        x.write = 1'b1;
        if (fabric && step % 2 == 0) begin
          raise_errors();
          x.addr = REG_ERR;
          x.wdata = 32'hF;
        end
        else begin
          x.addr = REG_CTRL;
          x.wdata = 32'h0;
        end
        // a read of a core register right ahead of the write, back to back with it
        lead = new();
        lead.write = 1'b0;
        lead.addr = REG_DONE_COUNT;
        @(posedge hclk);
        #(hclk_period * 0.6);
        ahb_q.push_back(lead);
        fork
          ahb_run(x);
          begin
            #(clk_period * (real'(step) + 0.37));
            off_grid();
            if (core)
              set_rst(1'b0);
            if (power_on)
              set_por(1'b0);
            if (fabric)
              hresetn = 1'b0;
            if (fabric) begin
              #(2.0 * hclk_period);
              hresetn = 1'b1;
            end
            if (core || power_on) begin
              #(8.0 * clk_period - (fabric ? 2.0 * hclk_period : 0.0));
              if (core)
                set_rst(1'b1);
              if (power_on)
                set_por(1'b1);
            end
          end
        join
        cycles(12);
        hcycles(4);

        if (x.addr == REG_ERR) begin
          reg_read(REG_ERR, data, error);
          if (error || (data[3:0] != 4'hB && data[3:0] != 4'h0))
            fail($sformatf("ERR %h after a clear cut by hresetn at step %0d (expected all or none)", data, step));
          else
            pass_check();
          m_err = data[3:0];
          cycles(60);
          expect_read(REG_ERR, {28'd0, m_err}, "ERR some time after a clear cut by a reset");
          clear_err(4'hF);
        end
        else begin
          reg_read(REG_CTRL, data, error);
          if (error)
            fail($sformatf("CTRL read after a reset at step %0d got ERROR", step));
          else if (core || power_on) begin
            if (data !== 32'h1 && !(data === 32'h0 && !x.error && x.end_time > core_release_time))
              fail($sformatf("CTRL %h after a core reset at step %0d of its write", data, step));
            else
              pass_check();
          end
          else if (data !== 32'h1 && data !== 32'h0)
            fail($sformatf("CTRL %h after a write cut by hresetn at step %0d", data, step));
          else
            pass_check();
          write_ctrl(32'h1);
          cycles(60);
          expect_read(REG_CTRL, 32'h1, "CTRL some time after a write cut by a reset");
        end
        send(random_export(40, 20, 20, GAPS_NONE));
        wait_quiet();
        if (step % 8 == 7)
          check_registers("after a reset in a register transfer");
      end
    end
    ahb_idle_pct = 30;
    ahb_idle_sel_pct = 30;
    reset_phases();
  endtask

  // Register reads in traffic, checked against what the model allows over the access
  task automatic traffic_read();
    logic [7:0] addr;
    logic [31:0] data;
    bit error;
    longint done_start;
    longint alloc_end;
    longint credit_start;
    longint reported_start;
    longint credit_end;
    realtime start;
    logic [3:0] err_before;
    logic [3:0] err_old;
    int wave_ok;
    AhbTransfer x;
    addr = 8'(4 * rng.range(0, 8));
    done_start = m_done_count;
    credit_start = cred_param_total;
    reported_start = reported_param_total;
    err_before = m_err;
    err_old = '0;
    for (int i = 0; i < 4; i++)
      if (m_err[i] && cyc - err_set_edge[i] > 64)
        err_old[i] = 1'b1;
    start = $realtime;
    x = new();
    x.write = 1'b0;
    x.addr = addr;
    ahb_run(x);
    data = x.rdata;
    error = x.error;
    if (x.aborted || error || core_assert_time >= start - 40.0 * clk_period ||
        core_release_time >= start - 40.0 * clk_period || model_in_reset || drain_active || core_rst_now())
      return;
    case (addr)
      REG_ID: wave_ok = data === ID_VALUE;
      REG_CTRL: wave_ok = data === m_ctrl;
      REG_STATUS: wave_ok = data[31:14] == 0 && data[7:1] == 0 && data[13:8] <= 32 && data[0] == (data[13:8] != 0);
      REG_ERR: wave_ok = data[31:4] == 0 && (data[3:0] & err_old) == err_old && (data[3:0] & ~(m_err | err_before)) == 0;
      REG_ERR_WAVE: begin
        wave_ok = data[31:6] == 0 && (data == 0 || data[5:0] == m_err_wave);
        foreach (m_err_waves[i])
          if (data == 32'(m_err_waves[i]))
            wave_ok = 1;
      end
      REG_PARAM_FREE: begin
        alloc_end = alloc_param_total;
        credit_end = cred_param_total;
        wave_ok = longint'(data) <= PARAM_ENTRIES - reported_start + credit_end &&
                  longint'(data) >= PARAM_ENTRIES - alloc_end + credit_start - 126;
      end
      REG_POS_FREE: wave_ok = data <= POS_ENTRIES;
      REG_DONE_COUNT: wave_ok = longint'(data) >= done_start - 3 && longint'(data) <= m_done_count;
      default: wave_ok = data === 32'h0;
    endcase
    if (!wave_ok)
      fail($sformatf("read of %h in traffic returned %h (model: ERR %h, older than 64 cycles %h, ERR_WAVE %h)", addr,
                     data, m_err, err_old, m_err_wave));
    else
      pass_check();
  endtask

  // Random traffic with agents changed every phase, optionally with resets
  task automatic random_phases(int phases, bit with_resets);
    int flip;
    int combo;
    for (int phase = 0; phase < phases; phase++) begin
      random_agents();
      b_error_pct = rng.chance(30) ? rng.range(1, 20) : 0;
      other_pct = rng.chance(30) ? 20 : 0;
      for (int i = 0; i < 24; i++) begin
        if (rng.chance(5))
          send(illegal_export(rng.range(0, 11)));
        else begin
          send(random_export(45, 20, 20, rng.chance(30) ? GAPS_SOME : GAPS_NONE));
          if (rng.chance(3))
            begin
            flip = rng.range(0, 15);
            send_q[send_q.size() - 1].last[flip] = !send_q[send_q.size() - 1].last[flip];
          end
        end
      end
      fork
        begin
          while (send_q.size() > 0) begin
            traffic_read();
            hcycles(rng.range(0, 20));
          end
        end
        begin
          if (rng.chance(25)) begin
            cycles(rng.range(50, 200));
            case (rng.range(0, 2))
              0: credit_hold = 1'b1;
              1: col_hold = 1'b1;
              default: b_hold = 1'b1;
            endcase
            cycles(rng.range(100, 400));
            credit_hold = 1'b0;
            col_hold = 1'b0;
            b_hold = 1'b0;
          end
          if (with_resets && rng.chance(40)) begin
            cycles(rng.range(20, 300));
            combo = rng.range(0, 3);
            pulse_resets(combo == 0 || combo == 3, combo == 1, combo == 2 || combo == 3, real'(rng.range(0, 30)));
          end
        end
      join
      wait_sent(40000);
    end
    wait_quiet(60000);
    default_agents();
    clear_err(4'hF);
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------
  initial begin : main
    real period;
    longint name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    hclk_period = 2.5 * clk_period;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + longint'(test_name[i]);
    rng = new(longint'(seed) * 1000003 + name_hash);
    hclk_phase = clk_period * (0.11 + 0.01 * real'(seed % 29));
    case (test_name)
      "workload": watchdog_ns = 60000.0 * clk_period;
      "resets_min": watchdog_ns = 150000.0 * clk_period;
      default: watchdog_ns = 120000.0 * clk_period;
    endcase
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);
    ring_bank_log_pkg::enabled = 1'b1;
    clocks_on = 1'b1;

    // resets at their minimum length from the start state
    #(2.0 * hclk_period + 0.2 * clk_period);
    off_grid();
    hresetn = 1'b1;
    #(8.0 * clk_period - 2.0 * hclk_period + 0.1 * clk_period);
    set_rst(1'b1);
    set_por(1'b1);
    cycles(4);
    default_agents();
    warmup();
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "latency": test_latency();
      "latency_full": test_latency_full();
      "backpressure": test_backpressure();
      "ring_wrap": test_ring_wrap();
      "done_order": test_done_order();
      "illegal": test_illegal();
      "ahb": test_ahb();
      "resets_alone": test_resets_alone();
      "resets_min": test_resets_min();
      "axi_drain": test_axi_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
