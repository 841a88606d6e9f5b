// Register-file input stage (E0). Beats land in a two-entry skid buffer whose head
// feeds the issue stage. rf_ready is a flop: its next state looks at the buffer's
// fill, CTRL.ENABLE before a first beat, and the descriptor of the beat on the port,
// so that a beat that needs two passes leaves the next edge free. The entry registers
// load whenever the port may deliver into them, on an enable that is itself a flop.
// Each entry keeps its beat's descriptor and the few fields that allocation needs at
// once, decoded on the port. The issue stage reads them on a first beat only.
module exp_input #(
  parameter int PACK_LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_rst_async_n,
  input  logic         ctrl_enable,

  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [511:0] rf_data,
  input  logic [61:0]  rf_desc,
  input  logic [3:0]   rf_mask,
  input  logic         rf_last,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [511:0] head_data,
  output logic [3:0]   head_mask,
  output logic [61:0]  head_desc,
  output logic         head_first,
  output logic         head_last,
  output logic         head_illegal,
  output logic         head_two_pass,
  output logic [6:0]   head_entries,

  output logic         ev_desc_err,
  output logic         ev_last_err,
  output logic [5:0]   ev_front_wave
);

  // Descriptor checks, on the port for rf_ready and on the entry's descriptor
  function automatic logic illegal_of(input logic [1:0] kind, input logic [11:0] swizzle, input logic [2:0] format,
                                      input logic [3:0] cmask, input logic [1:0] addr_low);
    logic bad_swizzle;
    bad_swizzle = 1'b0;
    for (int c = 0; c < 4; c++) begin
      bad_swizzle = bad_swizzle | (swizzle[3*c +: 3] >= 3'd6);
    end
    return bad_swizzle | (format >= 3'd6) | (cmask == 4'd0) | ((kind == 2'd3) & (addr_low != 2'd0));
  endfunction

  // Position, color and memory beats over 8 bytes a thread are FP32 with 3 or 4 kept components
  function automatic logic two_pass_of(input logic [1:0] kind, input logic [2:0] format, input logic [3:0] cmask,
                                       input logic illegal);
    logic three;
    logic wide;
    three = (cmask[0] & cmask[1] & (cmask[2] | cmask[3])) | (cmask[2] & cmask[3] & (cmask[0] | cmask[1]));
    wide  = (kind != 2'd0) & (format == 3'd0) & three;
    return ~illegal & ((PACK_LANES == 8) | wide);
  endfunction

  // Control state
  logic       ready_q;
  logic [1:0] count;
  logic       write_ptr;
  logic       read_ptr;
  logic [1:0] load;
  logic [3:0] beat_count;
  logic       expect_first;
  logic       expect_last;
  logic       port_illegal;
  logic       port_two_pass;

  logic       push;
  logic [1:0] count_next;
  logic       write_next;
  logic [3:0] beat_next;
  logic       full_next;
  logic       first_next;
  logic       ready_next;

  assign rf_ready   = ready_q & core_rst_async_n;
  assign push       = rf_valid & ready_q;
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};
  assign write_next = write_ptr ^ push;
  assign beat_next  = beat_count + {3'd0, push};

  // rf_valid and the port's descriptor reach the next state through a few gates.
  // The rest comes from flags kept in flops, and count is 0, 1 or 2.
  assign port_illegal  = illegal_of(rf_desc[1:0], rf_desc[19:8], rf_desc[22:20], rf_desc[26:23], rf_desc[31:30]);
  assign port_two_pass = two_pass_of(rf_desc[1:0], rf_desc[22:20], rf_desc[26:23], port_illegal);
  assign full_next     = ~head_pop & (count[1] | (count[0] & push));
  assign first_next    = push ? expect_last : expect_first;
  assign ready_next    = ~full_next & ~(push & port_two_pass) & (ctrl_enable | ~first_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      count        <= 2'd0;
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      load         <= 2'd0;
      beat_count   <= 4'd0;
      expect_first <= 1'b1;
      expect_last  <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      count        <= count_next;
      write_ptr    <= write_next;
      read_ptr     <= read_ptr ^ head_pop;
      load[0]      <= ready_next & ~write_next;
      load[1]      <= ready_next & write_next;
      beat_count   <= beat_next;
      expect_first <= beat_next == 4'd0;
      expect_last  <= beat_next == 4'd15;
    end
  end

  // Ring entries of the export, decoded on the port like the flags above
  logic [2:0] port_kept;
  logic [4:0] port_size;
  logic [6:0] port_entries;

  assign port_kept = {2'b00, rf_desc[23]} + {2'b00, rf_desc[24]} + {2'b00, rf_desc[25]} + {2'b00, rf_desc[26]};

  always_comb begin
    case (rf_desc[22:20])
      3'd0:    port_size = {port_kept, 2'b00};
      3'd1,
      3'd2,
      3'd3:    port_size = {1'b0, port_kept, 1'b0};
      default: port_size = {2'b00, port_kept};
    endcase
  end

  assign port_entries = (~port_illegal & ~rf_desc[1]) ? {port_size, 2'b00} : 7'd0;

  // Entries
  logic [511:0] entry_data     [2];
  logic [3:0]   entry_mask     [2];
  logic [61:0]  entry_desc     [2];
  logic         entry_first    [2];
  logic         entry_last     [2];
  logic         entry_illegal  [2];
  logic         entry_two_pass [2];
  logic [6:0]   entry_entries  [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data_q;
    logic [3:0]   mask_q;
    logic [61:0]  desc_q;
    logic         first_q;
    logic         last_q;
    logic         illegal_q;
    logic         two_pass_q;
    logic [6:0]   entries_q;

    clock_gate_keep u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q     <= rf_data;
      mask_q     <= rf_mask;
      desc_q     <= rf_desc;
      first_q    <= expect_first;
      last_q     <= expect_last;
      illegal_q  <= port_illegal;
      two_pass_q <= port_two_pass;
      entries_q  <= port_entries;
    end

    assign entry_data[i]     = data_q;
    assign entry_mask[i]     = mask_q;
    assign entry_desc[i]     = desc_q;
    assign entry_first[i]    = first_q;
    assign entry_last[i]     = last_q;
    assign entry_illegal[i]  = illegal_q;
    assign entry_two_pass[i] = two_pass_q;
    assign entry_entries[i]  = entries_q;
  end

  // Head of the buffer
  assign head_valid    = count != 2'd0;
  assign head_data     = entry_data[read_ptr];
  assign head_mask     = entry_mask[read_ptr];
  assign head_desc     = entry_desc[read_ptr];
  assign head_first    = entry_first[read_ptr];
  assign head_last     = entry_last[read_ptr];
  assign head_illegal  = entry_illegal[read_ptr];
  assign head_two_pass = entry_two_pass[read_ptr];
  assign head_entries  = entry_entries[read_ptr];

  // Error events, one edge after the beat is taken, with the wave of the export
  logic [5:0] export_wave;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_desc_err <= 1'b0;
      ev_last_err <= 1'b0;
    end else begin
      ev_desc_err <= push & expect_first & port_illegal;
      ev_last_err <= push & (rf_last != expect_last);
    end
  end

  always_ff @(posedge clk) begin
    if (push & expect_first) begin
      export_wave <= rf_desc[7:2];
    end
    ev_front_wave <= expect_first ? rf_desc[7:2] : export_wave;
  end

endmodule
