// Packer and compaction against the packer's valid mutant, for every input sequence
module packer_miter (
  input  logic         clk,
  input  logic         rst,

  input  logic         e1_valid,
  input  logic [2:0]   e1_format,
  input  logic [1:0]   e1_type,
  input  logic [4:0]   e1_tag,
  input  logic [5:0]   e1_wave,
  input  logic [2:0]   e1_target,
  input  logic [31:0]  e1_addr,
  input  logic [10:0]  e1_base,
  input  logic [2:0]   e1_kept,
  input  logic [4:0]   e1_size,
  input  logic         e1_first,
  input  logic         e1_last,
  input  logic [9:0]   e1_offset,
  input  logic [3:0]   e1_mask,
  input  logic         e1_half,
  input  logic [511:0] e1_lanes
);

  // Outputs of both copies
  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [4:0]   tag;
    logic [5:0]   wave;
    logic [2:0]   target;
    logic [31:0]  addr;
    logic         first;
    logic         last;
    logic [3:0]   slot_valid;
    logic [43:0]  slot_entry;
    logic [511:0] slot_data;
    logic [3:0]   slot_full;
    logic [63:0]  slot_strb;
  } pass_bus_t;

  pass_bus_t    original;
  pass_bus_t    mutant;
  logic [511:0] lanes_original;
  logic [511:0] lanes_mutant;

  // Scan shift is a mode of its own (Alvine-EXP specification, section Clocking and
  // scan), so the functional proof holds scan_en at 0.
  exp_packer #(
    .PACK_LANES (16)
  ) u_packer_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .e1_valid  (e1_valid),
    .e1_format (e1_format),
    .e1_lanes  (e1_lanes),
    .e3_lanes  (lanes_original)
  );

  exp_packer_mutant #(
    .PACK_LANES (16)
  ) u_packer_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .e1_valid  (e1_valid),
    .e1_format (e1_format),
    .e1_lanes  (e1_lanes),
    .e3_lanes  (lanes_mutant)
  );

  exp_compact #(
    .PACK_LANES (16)
  ) u_compact_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .e1_valid      (e1_valid),
    .e1_format     (e1_format),
    .e1_type       (e1_type),
    .e1_tag        (e1_tag),
    .e1_wave       (e1_wave),
    .e1_target     (e1_target),
    .e1_addr       (e1_addr),
    .e1_base       (e1_base),
    .e1_kept       (e1_kept),
    .e1_size       (e1_size),
    .e1_first      (e1_first),
    .e1_last       (e1_last),
    .e1_offset     (e1_offset),
    .e1_mask       (e1_mask),
    .e1_half       (e1_half),
    .e3_lanes      (lanes_original),
    .cp_valid      (original.valid),
    .cp_type       (original.kind),
    .cp_tag        (original.tag),
    .cp_wave       (original.wave),
    .cp_target     (original.target),
    .cp_addr       (original.addr),
    .cp_first      (original.first),
    .cp_last       (original.last),
    .cp_slot_valid (original.slot_valid),
    .cp_slot_entry (original.slot_entry),
    .cp_slot_data  (original.slot_data),
    .cp_slot_full  (original.slot_full),
    .cp_slot_strb  (original.slot_strb)
  );

  exp_compact #(
    .PACK_LANES (16)
  ) u_compact_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .e1_valid      (e1_valid),
    .e1_format     (e1_format),
    .e1_type       (e1_type),
    .e1_tag        (e1_tag),
    .e1_wave       (e1_wave),
    .e1_target     (e1_target),
    .e1_addr       (e1_addr),
    .e1_base       (e1_base),
    .e1_kept       (e1_kept),
    .e1_size       (e1_size),
    .e1_first      (e1_first),
    .e1_last       (e1_last),
    .e1_offset     (e1_offset),
    .e1_mask       (e1_mask),
    .e1_half       (e1_half),
    .e3_lanes      (lanes_mutant),
    .cp_valid      (mutant.valid),
    .cp_type       (mutant.kind),
    .cp_tag        (mutant.tag),
    .cp_wave       (mutant.wave),
    .cp_target     (mutant.target),
    .cp_addr       (mutant.addr),
    .cp_first      (mutant.first),
    .cp_last       (mutant.last),
    .cp_slot_valid (mutant.slot_valid),
    .cp_slot_entry (mutant.slot_entry),
    .cp_slot_data  (mutant.slot_data),
    .cp_slot_full  (mutant.slot_full),
    .cp_slot_strb  (mutant.slot_strb)
  );

  // First two cycles
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // The power-on reset clears the core domain before any traffic (Alvine-EXP
  // interface, section Clocks and resets). No other input is constrained.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The copies stand for one block, so they must start from one state. Registers with
  // the same inputs in both copies are shared when the miter is read. The lane
  // registers, whose enable differs, and the pass bus registers, which merge their own
  // old bytes, are not, so they are held equal after the first edge. A common start
  // state implies that, because the mutant's valid flop is reset at that edge like the
  // RTL's.
  always_comb begin
    if (started && !settled) begin
      assume (lanes_mutant == lanes_original);
      assume (mutant == original);
    end
  end

  // Equal outputs
  // The packer's own lanes differ in idle cycles, because the mutant loads them on
  // every edge after the reset. Comparing them is the check that must fail.
  always_comb begin
    if (started) begin
`ifdef COMPARE_LANES
      assert (lanes_mutant == lanes_original);
`else
      assert (mutant == original);
`endif
    end
  end

  // Reachability of the mutated enable
  // The mutant's lanes differ from the RTL's while a pass is in E2, so the compaction
  // reads the lanes on the next edge but one, after both copies have loaded them.
  logic e2_shadow;

  always_ff @(posedge clk) begin
    e2_shadow <= e1_valid & ~rst;
  end

  always_comb begin
    if (started) begin
      cover (e2_shadow && lanes_mutant != lanes_original);
    end
  end

endmodule
