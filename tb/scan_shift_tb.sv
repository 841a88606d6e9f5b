// Scan shift of the stitched netlist through every chain, from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 5.0;
  localparam int PATTERN = 64;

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
  logic         ring_rsp_ready = 1'b0;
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
  logic         axi_awready = 1'b0;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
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
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  alvine_exp dut (.*);

  // Shift pattern: 0011 0011, a lone 1 among zeros, 0101 0101, then a mixed run, and
  // zeros after it, so that a chain of any other length gives a different stream.
  function automatic logic pattern_bit(int shift);
    if (shift < 16) begin
      return shift[1];
    end
    if (shift < 32) begin
      return shift == 24;
    end
    if (shift < 48) begin
      return shift[0];
    end
    if (shift < PATTERN) begin
      return ^(shift * 37);
    end
    return 1'b0;
  endfunction

  // The chain's output after a given number of shifts: unknown until its own flops
  // have been flushed, then the pattern delayed by its length
  function automatic logic expected_out(int chain, int shift);
    if (shift < CHAIN_FLOPS[chain]) begin
      return 1'bx;
    end
    return pattern_bit(shift - CHAIN_FLOPS[chain]) ^ CHAIN_INVERTS[chain];
  endfunction

  int  errors [CHAINS];
  int  first_error [CHAINS];
  string first_message [CHAINS];

  task automatic note_error(int chain, int shift, string message);
    if (errors[chain] == 0) begin
      first_error[chain] = shift;
      first_message[chain] = message;
    end
    errors[chain]++;
  endtask

  // One phase clocks only one of the two clocks. Chains on the other clock must hold
  // their output, so a flop on the wrong clock breaks its chain in one of the phases.
  task automatic shift_phase(bit on_hclk);
    int   shifts;
    logic held [CHAINS];
    logic expected;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_HCLK[chain] == on_hclk && CHAIN_FLOPS[chain] + PATTERN > shifts) begin
        shifts = CHAIN_FLOPS[chain] + PATTERN;
      end
    end
    #(PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
    end

    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_HCLK[chain] == on_hclk) begin
          scan_in[chain] = pattern_bit(shift);
        end
      end
      #(PERIOD * 0.4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_HCLK[chain] == on_hclk) begin
          expected = expected_out(chain, shift);
          if (scan_out[chain] !== expected) begin
            note_error(chain, shift, $sformatf("after %0d shifts on %s scan_out[%0d] is %b, expected %b",
                                               shift, on_hclk ? "hclk" : "clk", chain, scan_out[chain], expected));
          end
        end else if (scan_out[chain] !== held[chain]) begin
          note_error(chain, shift, $sformatf("scan_out[%0d] changed from %b to %b while only %s was clocked",
                                             chain, held[chain], scan_out[chain], on_hclk ? "hclk" : "clk"));
          held[chain] = scan_out[chain];
        end
      end
      #(PERIOD * 0.1);

      if (on_hclk) begin
        hclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(PERIOD / 2);
      hclk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end

    // Shift mode: scan_en high and every reset inactive, both clocks low while the
    // clock gates' latches settle
    #(PERIOD * 2);
    shift_phase(1'b0);
    shift_phase(1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d on %s, %0d flops, %s: PASS", chain, CHAIN_ON_HCLK[chain] ? "hclk" : "clk",
                 CHAIN_FLOPS[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      end else begin
        failed++;
        $display("SCAN chain %0d on %s, %0d flops, %s: FAIL, %0d wrong samples, first %s", chain,
                 CHAIN_ON_HCLK[chain] ? "hclk" : "clk", CHAIN_FLOPS[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", errors[chain], first_message[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
