// Four-state run from an unknown start: every control output must be 0 or 1 after the
// power-up reset and after each reset alone
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_PHASE = 0.37;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 12000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         rf_valid = 1'b0;
  logic         rf_ready;
  logic [511:0] rf_data = '0;
  logic [61:0]  rf_desc = '0;
  logic [3:0]   rf_mask = '0;
  logic         rf_last = 1'b0;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_pos = 1'b0;
  logic [10:0]  ring_req_index = '0;
  logic         ring_rsp_valid;
  logic         ring_rsp_ready = 1'b1;
  logic [255:0] ring_rsp_data;
  logic         done_valid;
  logic [5:0]   done_wave;
  logic [1:0]   done_type;
  logic [10:0]  done_base;
  logic         done_error;
  logic         cred_param_valid = 1'b0;
  logic [5:0]   cred_param_count = '0;
  logic         cred_pos_valid = 1'b0;
  logic [5:0]   cred_pos_count = '0;
  logic         col_valid;
  logic [255:0] col_data;
  logic [2:0]   col_target;
  logic [5:0]   col_wave;
  logic         col_last;
  logic         col_credit = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  alvine_exp dut (.*);

  // The block is the only slave, so HREADY follows it during our data phases and is
  // high otherwise
  logic ahb_data_phase = 1'b0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  // Control outputs, from the interface specification. The done fields are 0 while
  // done_valid is low, so they are judged in every cycle as well.
  typedef enum int {
    RF_READY, RING_REQ_READY, RING_RSP_VALID, DONE_VALID, DONE_WAVE, DONE_TYPE, DONE_BASE,
    DONE_ERROR, COL_VALID, COL_LAST, AXI_AWVALID, AXI_AWLEN, AXI_AWSIZE, AXI_AWBURST, AXI_WVALID,
    AXI_WLAST, AXI_BREADY, AHB_HREADYOUT, AHB_HRESP, COL_TARGET, COL_WAVE, AXI_AWADDR, AXI_WSTRB,
    OUTPUTS
  } output_index;

  string output_names [OUTPUTS] = '{
    "rf_ready", "ring_req_ready", "ring_rsp_valid", "done_valid", "done_wave", "done_type",
    "done_base", "done_error", "col_valid", "col_last", "axi_awvalid", "axi_awlen", "axi_awsize",
    "axi_awburst", "axi_wvalid", "axi_wlast", "axi_bready", "ahb_hreadyout", "ahb_hresp",
    "col_target (while col_valid)", "col_wave (while col_valid)", "axi_awaddr (while axi_awvalid)",
    "axi_wstrb (while axi_wvalid)"
  };

  // Phases: the power-up, then each reset alone in mid-traffic. A sample counts
  // towards the phase of the latest reset, from its assertion on.
  typedef enum int {
    POWER_UP, POR_ALONE, FABRIC_ALONE, CORE_ALONE,
    PHASES
  } phase_index;

  string phase_names [PHASES] = '{"power-up", "por_n alone", "hresetn alone", "rst_n alone"};

  phase_index phase = POWER_UP;
  int         samples [PHASES][OUTPUTS];
  int         unknown [PHASES][OUTPUTS];
  realtime    first_unknown [PHASES][OUTPUTS];

  task automatic judge(output_index index, logic known);
    samples[phase][index]++;
    if (!known) begin
      if (unknown[phase][index] == 0) begin
        first_unknown[phase][index] = $realtime;
      end
      unknown[phase][index]++;
    end
  endtask

  // Resets
  // +skip_reset=NAME leaves one reset high at power-up, as a bad input for this check.
  string   skip_reset = "";
  realtime core_release = 0.0;
  realtime fabric_release = 0.0;
  bit      core_judged = 1'b0;
  bit      fabric_judged = 1'b0;

  // Clocks, with every port sampled 1 ps before the edge that it meets
  logic    sampled_rf_ready;
  logic    sampled_ring_req_ready;
  logic    sampled_ring_rsp_valid;
  logic    sampled_done_valid;
  logic    sampled_col_valid;
  logic    sampled_awvalid;
  logic    sampled_wvalid;
  logic    sampled_wlast;
  logic    sampled_bready;
  logic    sampled_hreadyout;
  logic    sampled_hresp;
  logic [31:0] sampled_hrdata;
  longint  cycle = 0;

  // AXI valids in power-on reset
  // With +por_valids, axi_awvalid and axi_wvalid must be 0 from every assertion of
  // por_n until its release. The first look is 1 ps after the assertion, before any
  // clk edge, and release 1.0 fails it by design.
  bit      por_valids = 1'b0;
  bit      por_window = 1'b0;
  int      por_windows = 0;
  int      por_valid_checks = 0;
  int      por_valid_faults = 0;
  int      por_windows_failed = 0;
  bit      por_window_failed = 1'b0;
  string   por_valid_first = "";
  realtime por_asserted = 0.0;
  longint  por_asserted_cycle = 0;

  function automatic void check_por_valids();
    por_valid_checks++;
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
      if (por_valid_faults == 0) begin
        por_valid_first = $sformatf("axi_awvalid %b, axi_wvalid %b at %0.3f ns, %0d clk edges after por_n fell at %0.3f ns",
                                    axi_awvalid, axi_wvalid, $realtime, cycle - por_asserted_cycle, por_asserted);
      end
      if (!por_window_failed) begin
        por_windows_failed++;
      end
      por_window_failed = 1'b1;
      por_valid_faults++;
    end
  endfunction

  always @(axi_awvalid or axi_wvalid) begin
    if (por_window) begin
      check_por_valids();
    end
  end

  task automatic open_por_window();
    por_asserted       = $realtime;
    por_asserted_cycle = cycle;
    if (por_valids) begin
      por_windows++;
      fork
        begin
          #0.001;
          por_window        = 1'b1;
          por_window_failed = 1'b0;
          check_por_valids();
        end
      join_none
    end
  endtask

  initial begin : core_clock
    forever begin
      #(CLK_PERIOD / 2.0 - 0.001);
      sample_core();
      #0.001;
      clk = 1'b1;
      cycle++;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0 - 0.001);
      sample_fabric();
      #0.001;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  task automatic sample_core();
    sampled_rf_ready       = rf_ready;
    sampled_ring_req_ready = ring_req_ready;
    sampled_ring_rsp_valid = ring_rsp_valid;
    sampled_done_valid     = done_valid;
    sampled_col_valid      = col_valid;
    sampled_awvalid        = axi_awvalid;
    sampled_wvalid         = axi_wvalid;
    sampled_wlast          = axi_wlast;
    sampled_bready         = axi_bready;
    if (por_window) begin
      check_por_valids();
    end
    if (core_judged) begin
      judge(RF_READY, !$isunknown(rf_ready));
      judge(RING_REQ_READY, !$isunknown(ring_req_ready));
      judge(RING_RSP_VALID, !$isunknown(ring_rsp_valid));
      judge(DONE_VALID, !$isunknown(done_valid));
      judge(DONE_WAVE, !$isunknown(done_wave));
      judge(DONE_TYPE, !$isunknown(done_type));
      judge(DONE_BASE, !$isunknown(done_base));
      judge(DONE_ERROR, !$isunknown(done_error));
      judge(COL_VALID, !$isunknown(col_valid));
      judge(COL_LAST, !$isunknown(col_last));
      judge(AXI_AWVALID, !$isunknown(axi_awvalid));
      judge(AXI_AWLEN, !$isunknown(axi_awlen));
      judge(AXI_AWSIZE, !$isunknown(axi_awsize));
      judge(AXI_AWBURST, !$isunknown(axi_awburst));
      judge(AXI_WVALID, !$isunknown(axi_wvalid));
      judge(AXI_WLAST, !$isunknown(axi_wlast));
      judge(AXI_BREADY, !$isunknown(axi_bready));
      if (col_valid === 1'b1) begin
        judge(COL_TARGET, !$isunknown(col_target));
        judge(COL_WAVE, !$isunknown(col_wave));
      end
      if (axi_awvalid === 1'b1) begin
        judge(AXI_AWADDR, !$isunknown(axi_awaddr));
      end
      if (axi_wvalid === 1'b1) begin
        judge(AXI_WSTRB, !$isunknown(axi_wstrb));
      end
    end
  endtask

  task automatic sample_fabric();
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp     = ahb_hresp;
    sampled_hrdata    = ahb_hrdata;
    if (fabric_judged) begin
      judge(AHB_HREADYOUT, !$isunknown(ahb_hreadyout));
      judge(AHB_HRESP, !$isunknown(ahb_hresp));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // L2: always ready, one OKAY response for each burst whose AW and last W beat were
  // taken, and in reset with por_n
  int aw_taken = 0;
  int wlast_taken = 0;
  int b_sent = 0;

  always @(negedge clk or negedge por_n) begin
    if (por_n !== 1'b1) begin
      aw_taken = 0;
      wlast_taken = 0;
      b_sent = 0;
      axi_bvalid <= 1'b0;
    end else if (core_judged) begin
      if (sampled_awvalid === 1'b1) begin
        aw_taken++;
      end
      if (sampled_wvalid === 1'b1 && sampled_wlast === 1'b1) begin
        wlast_taken++;
      end
      if (axi_bvalid && sampled_bready === 1'b1) begin
        b_sent++;
      end
      axi_bvalid <= b_sent < ((aw_taken < wlast_taken) ? aw_taken : wlast_taken);
    end
  end

  // Color receiver: each word's credit comes back four cycles later. The receiver is
  // reset with the core, so credits still owed are dropped.
  longint credit_due [$];

  always @(negedge clk or negedge rst_n or negedge por_n) begin
    col_credit <= 1'b0;
    if (rst_n !== 1'b1 || por_n !== 1'b1) begin
      credit_due.delete();
    end else if (core_judged && sampled_col_valid === 1'b1) begin
      credit_due.push_back(cycle + 4);
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      col_credit <= 1'b1;
    end
  end

  // Done port and read responses, counted from the latest core reset
  int dones = 0;
  int responses = 0;
  int exports_sent = 0;
  int reads_sent = 0;

  always @(negedge clk) begin
    if (core_judged && sampled_done_valid === 1'b1) begin
      dones++;
    end
    if (core_judged && sampled_ring_rsp_valid === 1'b1) begin
      responses++;
    end
  end

  // Register-file input
  function automatic logic [61:0] descriptor(logic [1:0] kind, logic [5:0] wave, logic [31:0] address);
    // FP32 of x, y, z and w in order, every component kept, render target 0
    return {address, 3'd0, 4'b1111, 3'd0, 12'b011_010_001_000, wave, kind};
  endfunction

  task automatic send_export(logic [1:0] kind, logic [5:0] wave, logic [31:0] address);
    for (int beat = 0; beat < 16; beat++) begin
      rf_valid = 1'b1;
      rf_desc  = descriptor(kind, wave, address);
      rf_mask  = 4'b1111;
      rf_last  = beat == 15;
      for (int word = 0; word < 16; word++) begin
        rf_data[32*word +: 32] = {8'h3F, 8'(kind), 8'(beat), 8'(word)};
      end
      do begin
        @(negedge clk);
      end while (sampled_rf_ready !== 1'b1);
    end
    rf_valid = 1'b0;
    rf_last  = 1'b0;
    exports_sent++;
  endtask

  task automatic read_ring(logic [10:0] index);
    ring_req_valid = 1'b1;
    ring_req_pos   = 1'b0;
    ring_req_index = index;
    do begin
      @(negedge clk);
    end while (sampled_ring_req_ready !== 1'b1);
    ring_req_valid = 1'b0;
    reads_sent++;
  endtask

  // AHB-Lite master: one single transfer, address phase then data phase
  task automatic ahb_transfer(logic write, logic [7:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                              output logic response);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    ahb_hwdata     = write_data;
    ahb_data_phase = 1'b1;
    do begin
      @(negedge hclk);
    end while (sampled_hreadyout !== 1'b1);
    read_data      = sampled_hrdata;
    response       = sampled_hresp;
    ahb_data_phase = 1'b0;
  endtask

  int errors = 0;

  function automatic string padded(string name);
    string result;
    result = name;
    while (result.len() < 32) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic fail(string message);
    $display("FOUR-STATE FAIL: %s", message);
    errors++;
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic        response;
    ahb_transfer(1'b0, 8'h00, 32'd0, data, response);
    if (data !== 32'h4145_5850 || response !== 1'b0) begin
      fail($sformatf("ID read gave %h with response %b", data, response));
    end
    ahb_transfer(1'b1, 8'h04, 32'd1, data, response);
    if (response !== 1'b0) begin
      fail($sformatf("CTRL write gave response %b", response));
    end
    ahb_transfer(1'b0, 8'h08, 32'd0, data, response);
    if ($isunknown(data) || response !== 1'b0) begin
      fail($sformatf("STATUS read gave %h with response %b", data, response));
    end
  endtask

  task automatic wait_for(string what, int target, ref int count);
    longint limit;
    limit = cycle + TIMEOUT_CYCLES;
    while (count < target && cycle < limit) begin
      @(negedge clk);
    end
    if (count < target) begin
      fail($sformatf("%0d of %0d %s after %0d cycles", count, target, what, TIMEOUT_CYCLES));
    end
  endtask

  // Idle, registers, then one export of each kind but position and two ring reads
  task automatic traffic();
    core_cycles(40);
    register_checks();
    send_export(2'd0, 6'd1, 32'd0);
    send_export(2'd3, 6'd2, 32'h0000_1000);
    send_export(2'd2, 6'd3, 32'd0);
    wait_for("exports reported", exports_sent, dones);
    read_ring(11'd0);
    read_ring(11'd2);
    wait_for("ring read responses", reads_sent, responses);
    wait_for("B responses", aw_taken, b_sent);
    core_cycles(40);
    $display("after %s: %0d exports reported, %0d bursts written, %0d ring reads answered, by cycle %0d",
             phase_names[phase], dones, b_sent, responses, cycle);
  endtask

  // One reset alone, asserted between edges at its minimum length: 8 clk cycles for
  // rst_n and por_n, 2 hclk cycles for hresetn. The done and read counts restart at the
  // release of a core reset.
  task automatic assert_alone(phase_index which);
    phase = which;
    case (which)
      POR_ALONE: begin
        por_n = 1'b0;
        open_por_window();
      end
      CORE_ALONE: begin
        rst_n = 1'b0;
      end
      default: begin
        hresetn = 1'b0;
      end
    endcase
  endtask

  task automatic release_alone(phase_index which, realtime asserted);
    if (which == FABRIC_ALONE) begin
      #(2.0 * HCLK_PERIOD - ($realtime - asserted));
      hresetn = 1'b1;
    end else begin
      #(8.0 * CLK_PERIOD - ($realtime - asserted));
      rst_n        = 1'b1;
      por_n        = 1'b1;
      por_window   = 1'b0;
      dones        = 0;
      responses    = 0;
      exports_sent = 0;
      reads_sent   = 0;
    end
    $display("%s: asserted at %0.3f ns, released at %0.3f ns", phase_names[which], asserted, $realtime);
  endtask

  // A core reset alone in the middle of a memory export, once 4 of its bursts are
  // taken. The bench's own exports stop where the reset asserts.
  task automatic core_reset_in_burst(phase_index which, logic [5:0] wave);
    realtime asserted;
    int      bursts;
    bursts = aw_taken + 4;
    fork
      begin
        send_export(2'd3, wave, 32'h0000_2000);
        send_export(2'd0, wave + 6'd1, 32'd0);
      end
    join_none
    wait_for("bursts ahead of the reset", bursts, aw_taken);
    @(negedge clk);
    #0.3;
    disable fork;
    rf_valid = 1'b0;
    rf_last  = 1'b0;
    asserted = $realtime;
    assert_alone(which);
    release_alone(which, asserted);
  endtask

  // hresetn alone in the data phase of a STATUS read, which waits for the core, while a
  // parameter and a color export go on
  task automatic fabric_reset_in_transfer();
    realtime     asserted;
    logic [31:0] data;
    logic        response;
    fork
      begin
        send_export(2'd0, 6'd6, 32'd0);
        send_export(2'd2, 6'd7, 32'd0);
      end
      begin
        ahb_transfer(1'b0, 8'h08, 32'd0, data, response);
        $display("hresetn alone: the STATUS read under way ended at %0.3f ns with response %b", $realtime, response);
      end
      begin
        wait (ahb_data_phase);
        @(negedge hclk);
        #0.3;
        asserted = $realtime;
        assert_alone(FABRIC_ALONE);
        release_alone(FABRIC_ALONE, asserted);
      end
    join
  endtask

  task automatic report();
    bit    failed;
    int    total;
    int    missed;
    string first_phase;
    string faults;
    failed = errors != 0;

    // Each output over the whole run
    for (int index = 0; index < OUTPUTS; index++) begin
      total = 0;
      missed = 0;
      first_phase = "";
      for (int p = 0; p < PHASES; p++) begin
        total += samples[p][index];
        missed += unknown[p][index];
        if (unknown[p][index] != 0 && first_phase == "") begin
          first_phase = $sformatf("at %0.3f ns after %s", first_unknown[p][index], phase_names[p]);
        end
      end
      if (total == 0) begin
        $display("FOUR-STATE %s FAIL: never sampled", padded(output_names[index]));
        failed = 1'b1;
      end else if (missed == 0) begin
        $display("FOUR-STATE %s PASS: known in %0d samples", padded(output_names[index]), total);
      end else begin
        $display("FOUR-STATE %s FAIL: unknown in %0d of %0d samples, first %s", padded(output_names[index]),
                 missed, total, first_phase);
        failed = 1'b1;
      end
    end

    // Each phase: every output sampled and never unknown
    for (int p = 0; p < PHASES; p++) begin
      total = 0;
      faults = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        total += samples[p][index];
        if (samples[p][index] == 0) begin
          faults = {faults, faults == "" ? "" : ", ", output_names[index], " never sampled"};
        end else if (unknown[p][index] != 0) begin
          faults = {faults, faults == "" ? "" : ", ", $sformatf("%s unknown in %0d of %0d samples from %0.3f ns",
                    output_names[index], unknown[p][index], samples[p][index], first_unknown[p][index])};
        end
      end
      if (total == 0) begin
        $display("FOUR-STATE %s FAIL: not reached", padded({"after ", phase_names[p]}));
        failed = 1'b1;
      end else if (faults == "") begin
        $display("FOUR-STATE %s PASS: every output known in %0d samples", padded({"after ", phase_names[p]}), total);
      end else begin
        $display("FOUR-STATE %s FAIL: %s", padded({"after ", phase_names[p]}), faults);
        failed = 1'b1;
      end
    end

    if (!por_valids) begin
      $display("FOUR-STATE %s not checked (no +por_valids)", padded("AXI valids in por_n"));
    end else if (por_windows == 0) begin
      $display("FOUR-STATE %s FAIL: por_n never asserted", padded("AXI valids in por_n"));
      failed = 1'b1;
    end else if (por_valid_faults == 0) begin
      $display("FOUR-STATE %s PASS: 0 in %0d checks from each of %0d assertions to the release",
               padded("AXI valids in por_n"), por_valid_checks, por_windows);
    end else begin
      $display("FOUR-STATE %s FAIL: not 0 in %0d of %0d checks, after %0d of %0d assertions, first %s",
               padded("AXI valids in por_n"), por_valid_faults, por_valid_checks, por_windows_failed, por_windows,
               por_valid_first);
      failed = 1'b1;
    end

    if (failed) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "four-state run failed");
    end
    $display("FOUR STATE PASS");
    $finish;
  endtask

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        samples[p][index] = 0;
        unknown[p][index] = 0;
      end
    end
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "rst_n" && skip_reset != "por_n" && skip_reset != "hresetn") begin
      $fatal(1, "unknown reset %s", skip_reset);
    end
    por_valids = $test$plusargs("por_valids");

    // The design's own assertions would judge the unknown start state, so they wait for
    // the release of the resets
    $assertoff(0, dut);

    // Every input is known from the start while the state is still unknown. All three
    // resets assert together between edges and each is held for its minimum length:
    // 8 clk cycles for rst_n and por_n, 2 hclk cycles for hresetn.
    #(3.0 * CLK_PERIOD + 0.3);
    if (skip_reset != "rst_n") begin
      rst_n = 1'b0;
    end
    if (skip_reset != "hresetn") begin
      hresetn = 1'b0;
    end
    if (skip_reset != "por_n") begin
      por_n = 1'b0;
      open_por_window();
    end
    #(2.0 * HCLK_PERIOD);
    hresetn = 1'b1;
    fabric_release = $realtime;
    fabric_judged  = 1'b1;
    #(8.0 * CLK_PERIOD - 2.0 * HCLK_PERIOD);
    rst_n      = 1'b1;
    por_n      = 1'b1;
    por_window = 1'b0;
    core_release = $realtime;
    core_judged  = 1'b1;
    $asserton(0, dut);
    $display("resets released: hresetn at %0.3f ns, rst_n and por_n at %0.3f ns%s", fabric_release, core_release,
             skip_reset != "" ? {", ", skip_reset, " not asserted"} : "");
    traffic();

    // Each reset alone in mid-traffic, then the same traffic again
    core_reset_in_burst(POR_ALONE, 6'd4);
    traffic();
    fabric_reset_in_transfer();
    traffic();
    core_reset_in_burst(CORE_ALONE, 6'd8);
    traffic();

    report();
  end

  // A run that stalls still reports every output
  initial begin : watchdog
    #(WATCHDOG_CYCLES * CLK_PERIOD);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    report();
  end

endmodule
