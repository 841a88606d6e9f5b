// Burst coalescer. The full entries of each memory pass are rotated by the word
// offset of the export address and merged into two open 64-byte lines, one for
// each value of address bit 6. A line closes when its last word arrives or at the
// export's last pass. It is then written from its slot to both store macros, and
// its strobes go to a row of the burst FIFO on the AXI side.
module exp_coalesce (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_seen,
  input  logic         drain_rst,
  input  logic         scan_en,

  input  logic         cp_valid,
  input  logic [1:0]   cp_type,
  input  logic [4:0]   cp_tag,
  input  logic [31:0]  cp_addr,
  input  logic         cp_last,
  input  logic [3:0]   cp_slot_valid,
  input  logic [43:0]  cp_slot_entry,
  input  logic [511:0] cp_slot_data,
  input  logic [3:0]   cp_slot_full,
  input  logic [63:0]  cp_slot_strb,

  input  logic         mem_issue_e1,
  output logic         mem_ready_e1,

  output logic         mem_done,
  output logic [4:0]   mem_done_tag,
  output logic         mem_done_error,
  output logic         drain_busy,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  // Full entries of a memory pass
  logic       mem_pass;
  logic [3:0] take;
  logic [3:0] odd_group;

  assign mem_pass = cp_valid & (cp_type == 2'd3);

  for (genvar j = 0; j < 4; j++) begin : g_slot
    assign take[j]      = mem_pass & cp_slot_valid[j] & cp_slot_full[j];
    assign odd_group[j] = cp_slot_entry[11*j+2];
  end

  // Window words with their strobes, the slot's take bit and bit 2 of the
  // entry index, rotated left by the word offset of the address
  localparam int WORD_BITS = 38;

  logic [3:0]               shift;
  logic [16*WORD_BITS-1:0]  window;
  logic [16*WORD_BITS-1:0]  stage [5];

  assign shift = cp_addr[5:2];

  for (genvar i = 0; i < 16; i++) begin : g_window
    assign window[WORD_BITS*i +: WORD_BITS] = {odd_group[i/4], take[i/4], cp_slot_strb[4*i +: 4],
                                               cp_slot_data[32*i +: 32]};
  end

  assign stage[0] = window;

  for (genvar s = 0; s < 4; s++) begin : g_rotate
    localparam int STEP = WORD_BITS * (1 << s);

    assign stage[s+1] = shift[s] ? {stage[s][16*WORD_BITS-STEP-1:0], stage[s][16*WORD_BITS-1 -: STEP]} : stage[s];
  end

  logic [31:0] word_data   [16];
  logic [3:0]  word_strobe [16];
  logic [15:0] word_take;
  logic [15:0] word_group;
  logic [15:0] word_parity;
  logic [15:0] wrapped;

  // A word that wrapped round the window lies in the next line
  assign wrapped = ~(16'hFFFF << shift);

  for (genvar q = 0; q < 16; q++) begin : g_word
    assign word_data[q]   = stage[4][WORD_BITS*q +: 32];
    assign word_strobe[q] = stage[4][WORD_BITS*q+32 +: 4];
    assign word_take[q]   = stage[4][WORD_BITS*q+36];
    assign word_group[q]  = stage[4][WORD_BITS*q+37];
    assign word_parity[q] = cp_addr[6] ^ word_group[q] ^ wrapped[q];
  end

  // Slots that the pass writes, found from its entries beside the rotation: an
  // entry lies in the line of its group, in the next line, or across both.
  // Word 15 of a line comes from the slot that ~shift[3:2] names, and a pass
  // of at most 32 bytes can only complete the lowest open line.
  logic [3:0] entry_before;
  logic [3:0] entry_after;
  logic [1:0] touch;
  logic [1:0] last_slot;

  always_comb begin
    touch = 2'b00;
    for (int j = 0; j < 4; j++) begin
      entry_before[j] = {1'b0, shift} < 5'(16 - 4 * j);
      entry_after[j]  = {1'b0, shift} > 5'(12 - 4 * j);
      if (take[j] && entry_before[j]) begin
        touch[cp_addr[6] ^ odd_group[j]] = 1'b1;
      end
      if (take[j] && entry_after[j]) begin
        touch[~(cp_addr[6] ^ odd_group[j])] = 1'b1;
      end
    end
  end

  assign last_slot = ~shift[3:2];

  // Word writes into the two line slots
  logic [15:0] word_write [2];
  logic [1:0]  line_open;
  logic [1:0]  opening;
  logic [1:0]  open_after;

  for (genvar p = 0; p < 2; p++) begin : g_line_write
    assign word_write[p] = word_take & ((p == 1) ? word_parity : ~word_parity);
    assign opening[p]    = ~line_open[p] & touch[p];
    assign open_after[p] = line_open[p] | touch[p];
  end

  // Line slots: data words behind their own gates, strobes cleared as a line opens
  logic [31:0] line_data   [2][16];
  logic [63:0] line_strobe [2];
  logic [63:0] strobe_next [2];

  for (genvar p = 0; p < 2; p++) begin : g_line
    for (genvar q = 0; q < 16; q++) begin : g_word
      logic word_clk;

      clock_gate_keep u_word_gate (
        .clk       (clk),
        .enable    (word_write[p][q]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [31:0] data_q;

      always_ff @(posedge word_clk) begin
        data_q <= word_data[q];
      end

      assign line_data[p][q] = data_q;

      always_comb begin
        if (word_write[p][q]) begin
          strobe_next[p][4*q +: 4] = word_strobe[q];
        end else if (opening[p]) begin
          strobe_next[p][4*q +: 4] = 4'd0;
        end else begin
          strobe_next[p][4*q +: 4] = line_strobe[p][4*q +: 4];
        end
      end
    end

    always_ff @(posedge clk) begin
      line_strobe[p] <= strobe_next[p];
    end
  end

  // Closing. Lines of an export close in address order, so the lowest open line
  // is the export's first line until it closes, and then the line after the
  // last one closed. Its parity picks its slot.
  logic        export_open;
  logic [25:0] next_line;
  logic        low;
  logic        close_low;
  logic        close_high;
  logic [1:0]  close;
  logic        export_end;
  logic        fill_low;
  logic [25:0] low_line;
  logic [25:0] high_line;

  assign export_end = mem_pass & cp_last;
  assign low_line   = export_open ? next_line : cp_addr[31:6];
  assign high_line  = next_line + 26'd1;
  assign low        = low_line[0];
  assign fill_low   = take[last_slot];
  assign close_low  = fill_low | (export_end & open_after[low]);
  assign close_high = export_end & open_after[~low];
  assign close[0]   = low ? close_high : close_low;
  assign close[1]   = low ? close_low : close_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open   <= 2'b00;
      export_open <= 1'b0;
    end else begin
      line_open <= open_after & ~close;
      if (mem_pass) begin
        export_open <= ~cp_last;
      end
    end
  end

  // The late close only picks between sums made beforehand
  logic [25:0] first_plus_one;

  assign first_plus_one = cp_addr[31:6] + 26'd1;

  always_ff @(posedge clk) begin
    if (mem_pass) begin
      if (!close_low) begin
        next_line <= low_line;
      end else if (export_open) begin
        next_line <= high_line;
      end else begin
        next_line <= first_plus_one;
      end
    end
  end

  // Store writes wait in line order, each naming where its data sits: a slot, or
  // the spare line for the upper of two lines closed together. The spare copies
  // that slot at the next edge, because the next export may reopen it then.
  localparam logic [1:0] FROM_SLOT0 = 2'd0;
  localparam logic [1:0] FROM_SLOT1 = 2'd1;
  localparam logic [1:0] FROM_SPARE = 2'd2;

  logic [1:0] queue_count;
  logic [1:0] queue_source [3];
  logic       store_write;
  logic       store_read;
  logic       spare_load;
  logic [1:0] kept_count;
  logic [1:0] kept_source  [3];
  logic [1:0] low_source;

  // The head may wait a cycle for a read unless its slot or the spare is
  // reloaded at this edge, a second line waits behind it, or a line closes now.
  // The last rule keeps a closing line at the head: the lower line of a last
  // pass may be reopened by the next export at the edge after, and must not
  // find an older line ahead of it.
  logic head_due;

  assign head_due    = (queue_count >= 2'd2)
                     | close_low
                     | ((queue_source[0] == FROM_SLOT0) & touch[0])
                     | ((queue_source[0] == FROM_SLOT1) & touch[1])
                     | ((queue_source[0] == FROM_SPARE) & spare_load);
  assign store_write = (queue_count != 2'd0) & (head_due | ~store_read);
  assign kept_count  = queue_count - {1'b0, store_write};
  assign low_source  = low ? FROM_SLOT1 : FROM_SLOT0;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (store_write && i < 2) begin
        kept_source[i] = queue_source[i+1];
      end else begin
        kept_source[i] = queue_source[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= kept_count + {1'b0, close_low} + {1'b0, close_high};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (close_low && kept_count == 2'(i)) begin
        queue_source[i] <= low_source;
      end else if (close_high && {1'b0, kept_count} + 3'd1 == 3'(i)) begin
        queue_source[i] <= FROM_SPARE;
      end else begin
        queue_source[i] <= kept_source[i];
      end
    end
  end

  logic         spare_side;
  logic         spare_clk;
  logic [511:0] spare_data;
  logic [511:0] slot_words [2];

  for (genvar p = 0; p < 2; p++) begin : g_slot_words
    for (genvar q = 0; q < 16; q++) begin : g_word
      assign slot_words[p][32*q +: 32] = line_data[p][q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_load <= 1'b0;
    end else begin
      spare_load <= close_high;
    end
  end

  always_ff @(posedge clk) begin
    if (close_high) begin
      spare_side <= ~low;
    end
  end

  clock_gate_keep u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= spare_side ? slot_words[1] : slot_words[0];
  end

  // Burst store; a write has the port before a read
  logic [511:0] store_wdata;
  logic [511:0] store_rdata;
  logic [5:0]   store_write_row;
  logic [5:0]   store_read_row;
  logic         store_enable;
  logic [5:0]   store_addr;

  always_comb begin
    case (queue_source[0])
      FROM_SLOT0: store_wdata = slot_words[0];
      FROM_SLOT1: store_wdata = slot_words[1];
      default:    store_wdata = spare_data;
    endcase
  end

  assign store_enable = store_write | store_read;
  assign store_addr   = store_write ? store_write_row : store_read_row;

  burst_ram u_burst_ram0 (
    .clk    (clk),
    .enable (store_enable),
    .write  (store_write),
    .addr   (store_addr),
    .wdata  (store_wdata[255:0]),
    .rdata  (store_rdata[255:0])
  );

  burst_ram u_burst_ram1 (
    .clk    (clk),
    .enable (store_enable),
    .write  (store_write),
    .addr   (store_addr),
    .wdata  (store_wdata[511:256]),
    .rdata  (store_rdata[511:256])
  );

  // Closed lines reach the burst FIFO one edge later, with their strobes taken
  // from the slots, so the FIFO rows load from flops. A slot reopened at that
  // edge still gives its old strobes.
  logic        push_low;
  logic        push_high;
  logic        push_side;
  logic        push_last;
  logic [25:0] push_line;
  logic [4:0]  push_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_low  <= 1'b0;
      push_high <= 1'b0;
    end else begin
      push_low  <= close_low;
      push_high <= close_high;
    end
  end

  always_ff @(posedge clk) begin
    if (close_low) begin
      push_side <= low;
      push_last <= export_end & ~close_high;
      push_line <= low_line;
      push_tag  <= cp_tag;
    end
  end

  // AXI write side with the burst FIFO rows
  logic [6:0] rows_used;

  exp_axi_write u_axi_write (
    .clk             (clk),
    .drain_rst       (drain_rst),
    .core_rst_seen   (core_rst_seen),
    .scan_en         (scan_en),
    .push_low        (push_low),
    .push_high       (push_high),
    .low_line        (push_line),
    .low_strobe      (push_side ? line_strobe[1] : line_strobe[0]),
    .low_last        (push_last),
    .high_strobe     (push_side ? line_strobe[0] : line_strobe[1]),
    .push_tag        (push_tag),
    .rows_used       (rows_used),
    .store_write     (store_write),
    .store_write_row (store_write_row),
    .store_read      (store_read),
    .store_read_row  (store_read_row),
    .store_rdata     (store_rdata),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .mem_done        (mem_done),
    .mem_done_tag    (mem_done_tag),
    .mem_done_error  (mem_done_error),
    .drain_busy      (drain_busy)
  );

  // Room for one more pass: each pass issued and not yet on cp_* holds three
  // rows, as the protocol models reserve them, although a pass closes at most
  // two lines here because lines close as soon as they fill. A pass on cp_*
  // keeps its rows for that cycle, and its closes count while they wait to be
  // pushed.
  logic [2:0] passes_pending;
  logic [7:0] rows_claimed;

  assign rows_claimed = {1'b0, rows_used} + {5'd0, passes_pending} + {4'd0, passes_pending, 1'b0}
                      + {7'd0, push_low} + {7'd0, push_high};

  always_ff @(posedge clk) begin
    if (rst) begin
      passes_pending <= 3'd0;
      mem_ready_e1   <= rows_used <= 7'd61;
    end else begin
      passes_pending <= passes_pending + {2'd0, mem_issue_e1} - {2'd0, mem_pass};
      if (mem_issue_e1) begin
        mem_ready_e1 <= rows_claimed <= 8'd58;
      end else begin
        mem_ready_e1 <= rows_claimed <= 8'd61;
      end
    end
  end

  // Only the lowest open line can receive its last word, at most two lines
  // close at once, and every line of a pass has a slot of its own. The upper
  // line address comes from the register, so a first pass never closes two.
  assert property (@(posedge clk) disable iff (rst)
    !word_write[~low][15]);

  assert property (@(posedge clk) disable iff (rst)
    !(close_high && !export_open));

  assert property (@(posedge clk) disable iff (rst)
    !(mem_pass && !cp_last && close_high));

  assert property (@(posedge clk) disable iff (rst)
    !(mem_pass && open_after[~low] && !open_after[low]));

  assert property (@(posedge clk) disable iff (rst)
    touch == {|word_write[1], |word_write[0]} && fill_low == word_write[low][15]);

  // A slot is rewritten only once its closed line has gone to the store: it is
  // either not queued or the head written at this edge
  for (genvar p = 0; p < 2; p++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (rst)
      !(|word_write[p] && ((queue_count >= 2'd2 && queue_source[1] == 2'(p))
                           || (queue_count == 2'd3 && queue_source[2] == 2'(p)))));
  end

  // The spare is written to the store by the edge that reloads it, the queue
  // never overflows and every pass on cp_* was issued
  assert property (@(posedge clk) disable iff (rst)
    !(close_high && queue_count == 2'd3 && queue_source[2] == FROM_SPARE));

  assert property (@(posedge clk) disable iff (rst)
    ({1'b0, kept_count} + {2'd0, close_low} + {2'd0, close_high}) <= 3'd3);

  assert property (@(posedge clk) disable iff (rst)
    !(mem_pass && passes_pending == 3'd0));

  // Words land by line parity alone, so only bit 2 of each entry index is read
  logic unused_bits;

  assign unused_bits = ^{cp_addr[1:0], cp_slot_entry[43:36], cp_slot_entry[34:25], cp_slot_entry[23:14],
                         cp_slot_entry[12:3], cp_slot_entry[1:0]};

endmodule
