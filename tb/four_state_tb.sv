// Four-state run from an unknown start: every control output must be 0 or 1 after reset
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

  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic judge(output_index index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Resets
  // +skip_reset=NAME leaves one reset high all along, as a bad input for this check.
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

  // L2: always ready, one OKAY response for each burst whose AW and last W beat were taken
  int aw_taken = 0;
  int wlast_taken = 0;
  int b_sent = 0;

  always @(negedge clk) begin
    if (core_judged) begin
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

  // Color receiver: each word's credit comes back four cycles later
  longint credit_due [$];

  always @(negedge clk) begin
    col_credit <= 1'b0;
    if (core_judged && sampled_col_valid === 1'b1) begin
      credit_due.push_back(cycle + 4);
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      col_credit <= 1'b1;
    end
  end

  // Done port and read responses
  int dones = 0;
  int responses = 0;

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
  endtask

  task automatic read_ring(logic [10:0] index);
    ring_req_valid = 1'b1;
    ring_req_pos   = 1'b0;
    ring_req_index = index;
    do begin
      @(negedge clk);
    end while (sampled_ring_req_ready !== 1'b1);
    ring_req_valid = 1'b0;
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

  task automatic report();
    bit failed;
    $display("%0d exports reported, %0d bursts written, %0d ring reads answered, by cycle %0d", dones, b_sent,
             responses, cycle);
    failed = errors != 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("FOUR-STATE %s FAIL: never sampled", padded(output_names[index]));
        failed = 1'b1;
      end else if (unknown[index] == 0) begin
        $display("FOUR-STATE %s PASS: known in %0d samples", padded(output_names[index]), samples[index]);
      end else begin
        $display("FOUR-STATE %s FAIL: unknown in %0d of %0d samples, first at %0.3f ns", padded(output_names[index]),
                 unknown[index], samples[index], first_unknown[index]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "four-state run failed");
    end
    $display("FOUR STATE PASS");
    $finish;
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "rst_n" && skip_reset != "por_n" && skip_reset != "hresetn") begin
      $fatal(1, "unknown reset %s", skip_reset);
    end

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
    if (skip_reset != "por_n") begin
      por_n = 1'b0;
    end
    if (skip_reset != "hresetn") begin
      hresetn = 1'b0;
    end
    #(2.0 * HCLK_PERIOD);
    hresetn = 1'b1;
    fabric_release = $realtime;
    fabric_judged  = 1'b1;
    #(8.0 * CLK_PERIOD - 2.0 * HCLK_PERIOD);
    rst_n = 1'b1;
    por_n = 1'b1;
    core_release = $realtime;
    core_judged  = 1'b1;
    $asserton(0, dut);
    $display("resets released: hresetn at %0.3f ns, rst_n and por_n at %0.3f ns%s", fabric_release, core_release,
             skip_reset != "" ? {", ", skip_reset, " never asserted"} : "");

    // Idle, registers, then one export of each kind but position and two ring reads
    core_cycles(40);
    register_checks();
    send_export(2'd0, 6'd1, 32'd0);
    send_export(2'd3, 6'd2, 32'h0000_1000);
    send_export(2'd2, 6'd3, 32'd0);
    wait_for("exports reported", 3, dones);
    read_ring(11'd0);
    read_ring(11'd2);
    wait_for("ring read responses", 2, responses);
    wait_for("B responses", aw_taken, b_sent);
    core_cycles(40);

    report();
  end

  // A run that stalls still reports every output
  initial begin : watchdog
    #(WATCHDOG_CYCLES * CLK_PERIOD);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    report();
  end

endmodule
