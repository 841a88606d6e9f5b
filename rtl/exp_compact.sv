// Compaction (E4 and E5). E4 packs the converted lanes of a pass into bytes: each
// thread keeps the low w bytes of its first n lanes (n kept components, w bytes a
// component) and threads follow each other at S = n * w bytes, starting at the pass
// offset modulo 16. E5 rotates that by whole entries into a 64-byte window, in which
// entry e of the export sits in slot e mod 4, and merges the bytes that earlier
// passes wrote to the pass's first entry. Those bytes are still in the output
// register, because the previous pass of the export ended in that same slot and the
// register only loads on a pass. The pass side information, which the packer does
// not carry, is delayed here.
module exp_compact #(
  parameter int PACK_LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     e1_valid,
  input  logic [2:0]               e1_format,
  input  logic [1:0]               e1_type,
  input  logic [4:0]               e1_tag,
  input  logic [5:0]               e1_wave,
  input  logic [2:0]               e1_target,
  input  logic [31:0]              e1_addr,
  input  logic [10:0]              e1_base,
  input  logic [2:0]               e1_kept,
  input  logic [4:0]               e1_size,
  input  logic                     e1_first,
  input  logic                     e1_last,
  input  logic [9:0]               e1_offset,
  input  logic [3:0]               e1_mask,
  input  logic                     e1_half,

  input  logic [PACK_LANES*32-1:0] e3_lanes,

  output logic                     cp_valid,
  output logic [1:0]               cp_type,
  output logic [4:0]               cp_tag,
  output logic [5:0]               cp_wave,
  output logic [2:0]               cp_target,
  output logic [31:0]              cp_addr,
  output logic                     cp_first,
  output logic                     cp_last,
  output logic [3:0]               cp_slot_valid,
  output logic [43:0]              cp_slot_entry,
  output logic [511:0]             cp_slot_data,
  output logic [3:0]               cp_slot_full,
  output logic [63:0]              cp_slot_strb
);

  localparam int THREADS    = PACK_LANES / 4;
  localparam int PASS_BYTES = PACK_LANES * 4;
  localparam int LAYOUTS    = 12;

  // A pass of b bytes starts at a multiple of b. At 16 lanes b is 4S, or 2S for
  // S over 8 in a two-pass beat. At 8 lanes it is 2S.
  function automatic bit reachable(input int size, input int start);
    bit hit;
    hit = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (PACK_LANES == 16) begin
        hit = hit | (((k * 4 * size) % 16) == start);
        hit = hit | ((size > 8) && (((k * 2 * size) % 16) == start));
      end else begin
        hit = hit | (((k * 2 * size) % 16) == start);
      end
    end
    return hit;
  endfunction

  // Valid pipeline
  logic e2_valid;
  logic e3_valid;
  logic e4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // Side information at E2, beside the packer's first stage
  logic        e2_clk;
  logic [2:0]  e2_format;
  logic [1:0]  e2_type;
  logic [4:0]  e2_tag;
  logic [5:0]  e2_wave;
  logic [2:0]  e2_target;
  logic [31:0] e2_addr;
  logic [10:0] e2_base;
  logic [2:0]  e2_kept;
  logic [4:0]  e2_size;
  logic        e2_first;
  logic        e2_last;
  logic [9:0]  e2_offset;
  logic [3:0]  e2_mask;
  logic        e2_half;

  clock_gate_keep u_e2_gate (
    .clk       (clk),
    .enable    (e1_valid),
    .scan_en   (scan_en),
    .gated_clk (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_format <= e1_format;
    e2_type   <= e1_type;
    e2_tag    <= e1_tag;
    e2_wave   <= e1_wave;
    e2_target <= e1_target;
    e2_addr   <= e1_addr;
    e2_base   <= e1_base;
    e2_kept   <= e1_kept;
    e2_size   <= e1_size;
    e2_first  <= e1_first;
    e2_last   <= e1_last;
    e2_offset <= e1_offset;
    e2_mask   <= e1_mask;
    e2_half   <= e1_half;
  end

  // Packing selects, one per pair of kept count n and component width w:
  // index 3 * (n - 1) + log2(w). The wide select also enables threads 2 and 3.
  logic [1:0]  width_log;
  logic [11:0] layout;

  always_comb begin
    case (e2_format)
      3'd0:    width_log = 2'd2;
      3'd1,
      3'd2,
      3'd3:    width_log = 2'd1;
      default: width_log = 2'd0;
    endcase
  end

  always_comb begin
    layout = 12'd0;
    for (int n = 1; n <= 4; n++) begin
      for (int w = 0; w < 3; w++) begin
        layout[3*(n-1)+w] = (e2_kept == 3'(n)) & (width_log == 2'(w));
      end
    end
  end

  // Each layout with each start of the pass within its entry
  logic [LAYOUTS*16-1:0] placement;

  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      for (int w = 0; w < 3; w++) begin
        for (int u = 0; u < 16; u++) begin
          placement[16*(3*(n-1)+w)+u] = reachable(n << w, u) & layout[3*(n-1)+w] & (e2_offset[3:0] == 4'(u));
        end
      end
    end
  end

  // Side information at E3
  logic        e3_clk;
  logic [1:0]  e3_type;
  logic [4:0]  e3_tag;
  logic [5:0]  e3_wave;
  logic [2:0]  e3_target;
  logic [31:0] e3_addr;
  logic [10:0] e3_base;
  logic        e3_first;
  logic        e3_last;
  logic [9:0]  e3_offset;
  logic [3:0]  e3_mask;
  logic [6:0]  e3_bytes;
  logic [LAYOUTS*16-1:0] e3_narrow_select;
  logic [LAYOUTS*16-1:0] e3_wide_select;

  clock_gate_keep u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .scan_en   (scan_en),
    .gated_clk (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_type          <= e2_type;
    e3_tag           <= e2_tag;
    e3_wave          <= e2_wave;
    e3_target        <= e2_target;
    e3_addr          <= e2_addr;
    e3_base          <= e2_base;
    e3_first         <= e2_first;
    e3_last          <= e2_last;
    e3_offset        <= e2_offset;
    e3_mask          <= e2_mask;
    e3_bytes         <= e2_half ? {1'b0, e2_size, 1'b0} : {e2_size, 2'b00};
    e3_narrow_select <= placement;
    e3_wide_select   <= e2_half ? '0 : placement;
  end

  // Thread packing (E4): byte q of the pass in layout (n, w) is byte r mod w of lane
  // r / w of thread q / S, with r = q mod S, and it goes to byte u + q of the entry
  // group, u being the pass offset modulo 16
  logic [511:0] packed_bytes;
  logic [63:0]  packed_strobes;

  // One placement network for each reachable layout and start offset. They are
  // generate blocks, not procedural loops, so that elaboration does not unroll
  // the whole nest at once.
  logic [511:0] layout_bytes   [4][3][16];
  logic [63:0]  layout_strobes [4][3][16];

  for (genvar n = 1; n <= 4; n++) begin : g_count
    for (genvar w = 0; w < 3; w++) begin : g_width
      for (genvar u = 0; u < 16; u++) begin : g_start
        localparam int SIZE = n << w;

        if (reachable(SIZE, u)) begin : g_used
          always_comb begin
            layout_bytes[n-1][w][u]   = '0;
            layout_strobes[n-1][w][u] = '0;
            for (int q = 0; q < PASS_BYTES; q++) begin
              int   thread;
              int   rest;
              int   lane;
              int   part;
              int   place;
              logic select;
              thread = q / SIZE;
              rest   = q % SIZE;
              lane   = 4 * thread + (rest >> w);
              part   = rest % (1 << w);
              place  = u + q;
              if (thread < THREADS && place < 64) begin
                select = (thread < 2) ? e3_narrow_select[16*(3*(n-1)+w)+u] : e3_wide_select[16*(3*(n-1)+w)+u];
                layout_bytes[n-1][w][u][8*place +: 8] = {8{select}} & e3_lanes[32*lane + 8*part +: 8];
                layout_strobes[n-1][w][u][place]      = select & e3_mask[thread];
              end
            end
          end
        end else begin : g_unused
          assign layout_bytes[n-1][w][u]   = '0;
          assign layout_strobes[n-1][w][u] = '0;
        end
      end
    end
  end

  always_comb begin
    packed_bytes   = '0;
    packed_strobes = '0;
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 3; w++) begin
        for (int u = 0; u < 16; u++) begin
          packed_bytes   = packed_bytes | layout_bytes[n][w][u];
          packed_strobes = packed_strobes | layout_strobes[n][w][u];
        end
      end
    end
  end

  // Packed pass register (E4)
  logic                    e4_clk;
  logic [511:0]            e4_data;
  logic [63:0]             e4_strobes;
  logic [1:0]              e4_type;
  logic [4:0]              e4_tag;
  logic [5:0]              e4_wave;
  logic [2:0]              e4_target;
  logic [31:0]             e4_addr;
  logic [10:0]             e4_base;
  logic                    e4_first;
  logic                    e4_last;
  logic [9:0]              e4_offset;
  logic [6:0]              e4_bytes;

  clock_gate_keep u_e4_gate (
    .clk       (clk),
    .enable    (e3_valid),
    .scan_en   (scan_en),
    .gated_clk (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_data       <= packed_bytes;
    e4_strobes    <= packed_strobes;
    e4_type       <= e3_type;
    e4_tag        <= e3_tag;
    e4_wave       <= e3_wave;
    e4_target     <= e3_target;
    e4_addr       <= e3_addr;
    e4_base       <= e3_base;
    e4_first      <= e3_first;
    e4_last       <= e3_last;
    e4_offset     <= e3_offset;
    e4_bytes      <= e3_bytes;
  end

  // Window rotation (E5), by whole entries
  logic [511:0] window_data;
  logic [63:0]  window_strobes;

  always_comb begin
    case (e4_offset[5:4])
      2'd0: begin
        window_data    = e4_data;
        window_strobes = e4_strobes;
      end
      2'd1: begin
        window_data    = {e4_data[383:0], e4_data[511:384]};
        window_strobes = {e4_strobes[47:0], e4_strobes[63:48]};
      end
      2'd2: begin
        window_data    = {e4_data[255:0], e4_data[511:256]};
        window_strobes = {e4_strobes[31:0], e4_strobes[63:32]};
      end
      default: begin
        window_data    = {e4_data[127:0], e4_data[511:128]};
        window_strobes = {e4_strobes[15:0], e4_strobes[63:16]};
      end
    endcase
  end

  // Bytes of the first entry below the offset come from the output register
  logic [63:0]  keep_old;
  logic [511:0] slot_data_next;
  logic [63:0]  slot_strb_next;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      keep_old[p] = (2'(p >> 4) == e4_offset[5:4]) & (4'(p) < e4_offset[3:0]);
    end
  end

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      slot_data_next[8*p +: 8] = window_data[8*p +: 8] | ({8{keep_old[p]}} & cp_slot_data[8*p +: 8]);
      slot_strb_next[p]        = window_strobes[p] | (keep_old[p] & cp_slot_strb[p]);
    end
  end

  // Entry index of each slot
  logic [5:0]  first_entry;
  logic [10:0] stop;
  logic [3:0]  slot_valid_next;
  logic [3:0]  slot_full_next;
  logic [43:0] slot_entry_next;

  assign first_entry = e4_offset[9:4];
  assign stop        = {1'b0, e4_offset} + {4'd0, e4_bytes};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [6:0]  entry;
      logic [10:0] ring_entry;
      entry              = {({1'b0, first_entry[5:2]} + ((2'(j) < first_entry[1:0]) ? 5'd1 : 5'd0)), 2'(j)};
      slot_valid_next[j] = {entry, 4'd0} < stop;
      slot_full_next[j]  = entry < stop[10:4];
      ring_entry         = e4_base + {4'd0, entry};
      case (e4_type)
        2'd0:    slot_entry_next[11*j +: 11] = ring_entry;
        2'd1:    slot_entry_next[11*j +: 11] = {2'b00, ring_entry[8:0]};
        default: slot_entry_next[11*j +: 11] = {5'd0, entry[5:0]};
      endcase
    end
  end

  // Packed pass bus (E5)
  logic cp_clk;

  clock_gate_keep u_cp_gate (
    .clk       (clk),
    .enable    (e4_valid),
    .scan_en   (scan_en),
    .gated_clk (cp_clk)
  );

  always_ff @(posedge cp_clk) begin
    cp_type       <= e4_type;
    cp_tag        <= e4_tag;
    cp_wave       <= e4_wave;
    cp_target     <= e4_target;
    cp_first      <= e4_first;
    cp_last       <= e4_last;
    cp_slot_entry <= slot_entry_next;
    cp_slot_data  <= slot_data_next;
    cp_slot_full  <= slot_full_next;
    cp_slot_strb  <= slot_strb_next;
  end

  // The coalescer steers its idle line selects from the address, so the address
  // is reset to keep them known before the first pass, in four-state simulation too
  logic cp_addr_clk;

  clock_gate u_cp_addr_gate (
    .clk       (clk),
    .enable    (e4_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (cp_addr_clk)
  );

  always_ff @(posedge cp_addr_clk) begin
    if (rst) begin
      cp_addr <= 32'd0;
    end else begin
      cp_addr <= e4_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_valid      <= 1'b0;
      cp_slot_valid <= 4'd0;
    end else begin
      cp_valid      <= e4_valid;
      cp_slot_valid <= e4_valid ? slot_valid_next : 4'd0;
    end
  end

endmodule
