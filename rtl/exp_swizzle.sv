// Issue stage (E1), the only place where the pipeline stalls. The head beat of the
// input buffer goes down as one pass, or as two passes of two threads each, once the
// color or memory back end has room. The first pass of an export also waits for the
// sequencer's allocation. A discarded export is allocated a done entry and then
// consumed a beat an edge without passes. The export's descriptor is copied here at
// its first pass and serves its later beats. The pass register holds, for each
// thread, the swizzled kept components in order on lanes 0 to 3, so components
// outside the mask are already dropped here.
module exp_swizzle #(
  parameter int PACK_LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       head_valid,
  output logic                       head_pop,
  input  logic [511:0]               head_data,
  input  logic [3:0]                 head_mask,
  input  logic [61:0]                head_desc,
  input  logic                       head_first,
  input  logic                       head_last,
  input  logic                       head_illegal,
  input  logic                       head_two_pass,
  input  logic [6:0]                 head_entries,

  output logic                       alloc_req,
  output logic [1:0]                 alloc_type,
  output logic [6:0]                 alloc_entries,
  output logic                       alloc_illegal,
  output logic [5:0]                 alloc_wave,
  input  logic                       alloc_grant,
  input  logic [4:0]                 alloc_tag,
  input  logic [10:0]                alloc_base,
  output logic                       drop_done,
  output logic [4:0]                 drop_tag,

  input  logic                       col_ready_e1,
  output logic                       col_issue_e1,
  input  logic                       mem_ready_e1,
  output logic                       mem_issue_e1,

  output logic                       e1_valid,
  output logic [PACK_LANES*32-1:0]   e1_lanes,
  output logic [2:0]                 e1_format,
  output logic [1:0]                 e1_type,
  output logic [4:0]                 e1_tag,
  output logic [5:0]                 e1_wave,
  output logic [2:0]                 e1_target,
  output logic [31:0]                e1_addr,
  output logic [10:0]                e1_base,
  output logic [2:0]                 e1_kept,
  output logic [4:0]                 e1_size,
  output logic                       e1_first,
  output logic                       e1_last,
  output logic [9:0]                 e1_offset,
  output logic [3:0]                 e1_mask,
  output logic                       e1_half
);

  localparam int THREADS = PACK_LANES / 4;

  // Decode of a first beat's descriptor: lane k takes the selector of the k-th kept component
  logic [2:0]  head_format;
  logic [3:0]  head_cmask;
  logic [2:0]  head_kept;
  logic [4:0]  head_size;
  logic [11:0] head_select;

  assign head_format = head_desc[22:20];
  assign head_cmask  = head_desc[26:23];
  assign head_kept   = {2'b00, head_cmask[0]} + {2'b00, head_cmask[1]} + {2'b00, head_cmask[2]} + {2'b00, head_cmask[3]};

  always_comb begin
    case (head_format)
      3'd0:    head_size = {head_kept, 2'b00};
      3'd1,
      3'd2,
      3'd3:    head_size = {1'b0, head_kept, 1'b0};
      default: head_size = {2'b00, head_kept};
    endcase
  end

  always_comb begin
    logic [2:0] lane;
    head_select = {4{3'd4}};
    lane        = 3'd0;
    for (int c = 0; c < 4; c++) begin
      if (head_cmask[c]) begin
        case (lane)
          3'd0:    head_select[2:0]  = head_desc[8+3*c +: 3];
          3'd1:    head_select[5:3]  = head_desc[8+3*c +: 3];
          3'd2:    head_select[8:6]  = head_desc[8+3*c +: 3];
          default: head_select[11:9] = head_desc[8+3*c +: 3];
        endcase
        lane = lane + 3'd1;
      end
    end
  end

  // Export descriptor: the head's own on a first beat, else the copy
  logic        copy_illegal;
  logic        copy_two_pass;
  logic [1:0]  copy_type;
  logic [5:0]  copy_wave;
  logic [2:0]  copy_format;
  logic [2:0]  copy_target;
  logic [31:0] copy_addr;
  logic [11:0] copy_select;
  logic [2:0]  copy_kept;
  logic [4:0]  copy_size;

  logic        illegal;
  logic        two_pass;
  logic [1:0]  kind;
  logic [5:0]  wave;
  logic [2:0]  format;
  logic [2:0]  target;
  logic [31:0] addr;
  logic [11:0] select;
  logic [2:0]  kept;
  logic [4:0]  size;
  logic [6:0]  bytes;

  assign illegal  = head_first ? head_illegal : copy_illegal;
  assign two_pass = head_first ? head_two_pass : copy_two_pass;
  assign kind     = head_first ? head_desc[1:0] : copy_type;
  assign wave     = head_first ? head_desc[7:2] : copy_wave;
  assign format   = head_first ? head_format : copy_format;
  assign target   = head_first ? head_desc[29:27] : copy_target;
  assign addr     = head_first ? head_desc[61:30] : copy_addr;
  assign select   = head_first ? head_select : copy_select;
  assign kept     = head_first ? head_kept : copy_kept;
  assign size     = head_first ? head_size : copy_size;
  assign bytes    = two_pass ? {1'b0, size, 1'b0} : {size, 2'b00};

  // Issue decision
  logic        second;
  logic        first_pass;
  logic        final_pass;
  logic        room;
  logic        go;
  logic        issue;

  assign first_pass = head_first & ~second;
  assign final_pass = illegal | ~two_pass | second;
  assign room       = illegal
                    | (kind == 2'd0)
                    | (kind == 2'd1)
                    | ((kind == 2'd2) & col_ready_e1)
                    | ((kind == 2'd3) & mem_ready_e1);

  assign alloc_req     = head_valid & first_pass & room;
  assign alloc_type    = head_desc[1:0];
  assign alloc_entries = head_entries;
  assign alloc_illegal = head_illegal;
  assign alloc_wave    = head_desc[7:2];

  assign go           = head_valid & room & (~first_pass | alloc_grant);
  assign issue        = go & ~illegal;
  assign head_pop     = go & final_pass;
  assign col_issue_e1 = issue & (kind == 2'd2);
  assign mem_issue_e1 = issue & (kind == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      second   <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      if (go) begin
        second <= ~final_pass;
      end
      e1_valid <= issue;
    end
  end

  // Copy of the export at its first pass, with its done tag and ring base
  logic        take_copy;
  logic        copy_clk;
  logic [4:0]  tag_q;
  logic [10:0] base_q;

  assign take_copy = go & first_pass;

  clock_gate_keep u_copy_gate (
    .clk       (clk),
    .enable    (take_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_illegal  <= head_illegal;
    copy_two_pass <= head_two_pass;
    copy_type     <= head_desc[1:0];
    copy_wave     <= head_desc[7:2];
    copy_format   <= head_format;
    copy_target   <= head_desc[29:27];
    copy_addr     <= head_desc[61:30];
    copy_select   <= head_select;
    copy_kept     <= head_kept;
    copy_size     <= head_size;
    tag_q         <= alloc_tag;
    base_q        <= alloc_base;
  end

  // Pass tag, base and byte offset, with the offset of the next pass kept
  logic [9:0]  offset_q;
  logic [4:0]  pass_tag;
  logic [10:0] pass_base;
  logic [9:0]  pass_offset;

  assign pass_tag    = first_pass ? alloc_tag : tag_q;
  assign pass_base   = first_pass ? alloc_base : base_q;
  assign pass_offset = first_pass ? 10'd0 : offset_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      offset_q <= pass_offset + {3'd0, bytes};
    end
  end

  // Discarded export, reported once its last beat is consumed
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_done <= 1'b0;
    end else begin
      drop_done <= go & illegal & head_last;
    end
  end

  always_ff @(posedge clk) begin
    drop_tag <= tag_q;
  end

  // Swizzle: thread slots 0 and 1 take threads 2 and 3 on the second pass. Lane k
  // ORs the components that its selector picks, and selector 4 (0.0) picks none.
  logic [3:0]               pick_component [4];
  logic                     pick_one       [4];
  logic [PACK_LANES*32-1:0] swizzled;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        pick_component[k][c] = select[3*k +: 3] == 3'(c);
      end
      pick_one[k] = select[3*k +: 3] == 3'd5;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      int source;
      source = (t < 2 && second) ? t + 2 : t;
      for (int k = 0; k < 4; k++) begin
        swizzled[(4*t+k)*32 +: 32] = {32{pick_one[k]}} & 32'h3F80_0000;
        for (int c = 0; c < 4; c++) begin
          swizzled[(4*t+k)*32 +: 32] = swizzled[(4*t+k)*32 +: 32]
                                     | ({32{pick_component[k][c]}} & head_data[(4*source+c)*32 +: 32]);
        end
      end
    end
  end

  // Active threads of the pass, in thread slots
  logic [3:0] pass_mask;

  always_comb begin
    if (second) begin
      pass_mask = {2'b00, head_mask[3:2]};
    end else if (two_pass) begin
      pass_mask = {2'b00, head_mask[1:0]};
    end else begin
      pass_mask = head_mask;
    end
  end

  // Pass register
  logic pass_clk;

  clock_gate_keep u_pass_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    e1_lanes  <= swizzled;
    e1_format <= format;
    e1_type   <= kind;
    e1_tag    <= pass_tag;
    e1_wave   <= wave;
    e1_target <= target;
    e1_addr   <= addr;
    e1_base   <= pass_base;
    e1_kept   <= kept;
    e1_size   <= size;
    e1_first  <= first_pass;
    e1_last   <= head_last & final_pass;
    e1_offset <= pass_offset;
    e1_mask   <= pass_mask;
    e1_half   <= two_pass;
  end

endmodule
