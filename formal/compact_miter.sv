// Compaction against one of its mutants, under the pass sequences that E1 can issue
`include "mutant.svh"

module compact_miter (
  input  logic         clk,
  input  logic         rst,
`ifdef MUTANT_BYTE_FREE
  input  logic [5:0]   mutant_byte,
`endif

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

  input  logic [511:0] e3_lanes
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

  pass_bus_t original;
  pass_bus_t mutant;

  // Scan shift is a mode of its own (Alvine-EXP specification, section Clocking and
  // scan), so the functional proof holds scan_en at 0.
  exp_compact #(
    .PACK_LANES (16)
  ) u_original (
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
    .e3_lanes      (e3_lanes),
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

  exp_compact_mutant #(
    .PACK_LANES (16)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
`ifdef MUTANT_BYTE_FREE
    .mutant_byte   (mutant_byte),
`endif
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
    .e3_lanes      (e3_lanes),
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

  // Packed bytes per thread and per pass
  logic [2:0] width;
  logic [6:0] pass_bytes;

  always_comb begin
    case (e1_format)
      3'd0:    width = 3'd4;
      3'd1,
      3'd2,
      3'd3:    width = 3'd2;
      default: width = 3'd1;
    endcase
  end

  assign pass_bytes = e1_half ? {1'b0, e1_size, 1'b0} : {e1_size, 2'b00};

  // Export of the last pass issued
  logic       started = 1'b0;
  logic       open    = 1'b0;
  logic [9:0] next_offset;
  logic [2:0] open_format;
  logic [2:0] open_kept;
  logic [1:0] open_type;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      open <= 1'b0;
    end else if (e1_valid) begin
      open        <= 1'b1;
      next_offset <= e1_offset + {3'd0, pass_bytes};
      open_format <= e1_format;
      open_kept   <= e1_kept;
      open_type   <= e1_type;
    end
  end

`ifdef MUTANT_BYTE_FREE
  // Stuck byte, free but held from the first cycle, in slots 1 to 3. Slot 0 is left
  // out because the mutant shows there (byte 14).
  logic [5:0] held_byte;

  always_ff @(posedge clk) begin
    held_byte <= mutant_byte;
  end

  always_comb begin
    assume (mutant_byte >= 6'd16);
    if (started) begin
      assume (mutant_byte == held_byte);
    end
  end
`endif

  // Legal pass sequences
  always_comb begin
    // The power-on reset clears the core domain before any traffic (Alvine-EXP
    // interface, section Clocks and resets).
    if (!started) begin
      assume (rst);
    end

    // Beats of a discarded export make no passes (Alvine-EXP specification, section
    // Units), so every pass has a legal format and component mask, and S is the kept
    // count times the format's width (Alvine-EXP interface, section Register-file input).
    if (e1_valid) begin
      assume (e1_format <= 3'd5);
      assume (e1_kept >= 3'd1 && e1_kept <= 3'd4);
      assume (e1_size == 5'(e1_kept * width));
    end

    // At 16 lanes a beat takes two passes when it goes to the position ring, the color
    // link or L2 with S over 8 (Alvine-EXP interface, section Register-file input).
`ifndef DROP_TWO_PASS
    if (e1_valid) begin
      assume (e1_half == ((e1_type != 2'd0) && (e1_size > 5'd8)));
    end
`endif

    // Thread 0 of an export starts its packed image (Alvine-EXP interface, section
    // Register-file input).
    if (e1_valid && e1_first) begin
      assume (e1_offset == 10'd0);
    end

    // Passes leave E1 in order and without stalls after it, and every beat carries the
    // threads that follow the previous beat's in the packed image, with the descriptor
    // of the export's first beat (Alvine-EXP pipeline and internal buses, section
    // Stages, and Alvine-EXP interface, section Register-file input). A reset discards
    // the open export, so the next pass starts a new one.
    if (e1_valid && !e1_first) begin
      assume (open);
      assume (e1_format == open_format);
      assume (e1_kept == open_kept);
      assume (e1_type == open_type);
`ifndef DROP_CONTINUITY
      assume (e1_offset == next_offset);
`endif
    end
  end

  // Equal pass buses
  // The data registers are not reset, so their contents are compared from the first
  // pass after the reset, which loads every byte.
  logic compared = 1'b0;

  always_ff @(posedge clk) begin
    if (started && original.valid) begin
      compared <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (mutant.valid == original.valid);
      assert (mutant.slot_valid == original.slot_valid);
    end
    if (started && (compared || original.valid)) begin
      assert (mutant == original);
    end
  end

  // Reachability of the mutated logic
  // A shadow of the valid pipeline gives the pass that the output register loads next.
  logic [2:0]      shadow_valid;
  logic [2:0]      shadow_first;
  logic [2:0][9:0] shadow_offset;
  logic [2:0][4:0] shadow_size;

  always_ff @(posedge clk) begin
    shadow_valid[0]  <= e1_valid & ~rst;
    shadow_valid[1]  <= shadow_valid[0] & ~rst;
    shadow_valid[2]  <= shadow_valid[1] & ~rst;
    shadow_first[0]  <= e1_first;
    shadow_first[1]  <= shadow_first[0];
    shadow_first[2]  <= shadow_first[1];
    shadow_offset[0] <= e1_offset;
    shadow_offset[1] <= shadow_offset[0];
    shadow_offset[2] <= shadow_offset[1];
    shadow_size[0]   <= e1_size;
    shadow_size[1]   <= shadow_size[0];
    shadow_size[2]   <= shadow_size[1];
  end

`ifdef MUTANT_WIDE_SELECT
  // A pass of the 12-byte layout at start 8 reaches E4, so the placement network that
  // holds the mutated select carries data. Only the half passes of a two-pass beat get
  // there, and they clear the wide select, so the select itself stays low.
  always_comb begin
    if (started) begin
      cover (shadow_valid[2] && shadow_size[2] == 5'd12 && shadow_offset[2][3:0] == 4'd8);
    end
  end
`elsif MUTANT_BYTE_FREE
  // A later pass that starts at the first byte of slot 1, 2 or 3 makes the mutated
  // compare differ for every byte of that slot
  always_comb begin
    if (started) begin
      for (int slot = 1; slot < 4; slot++) begin
        cover (shadow_valid[2] && !shadow_first[2] && shadow_offset[2][5:0] == 6'(16 * slot));
      end
    end
  end
`else
  // A later pass of an export whose offset makes the mutated compare differ from the
  // original one
  always_comb begin
    if (started) begin
      cover (shadow_valid[2] && !shadow_first[2]
             && shadow_offset[2][5:4] == 2'(`MUTANT_BYTE / 16)
             && shadow_offset[2][3:0] <= 4'(`MUTANT_BYTE % 16));
    end
  end
`endif

endmodule
