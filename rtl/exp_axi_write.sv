// AXI4 write side of the burst coalescer: the 64-row burst FIFO, the AW, W and B
// channels and the reset drain. A row holds the strobes of one line and whether it
// is the last of its export, and a 32-entry export FIFO holds the first line
// address and the done tag of each export. A row gets its AW once its line is in
// the burst store, is then read whole into the W holding register and is freed by
// its B response. On a core reset the rows whose AW was offered are finished and
// the others dropped, and drain_busy holds the core in reset until the last B.
module exp_axi_write (
  input  logic         clk,
  input  logic         drain_rst,
  input  logic         core_rst_seen,
  input  logic         scan_en,

  input  logic         push_low,
  input  logic         push_high,
  input  logic [25:0]  low_line,
  input  logic [63:0]  low_strobe,
  input  logic         low_last,
  input  logic [63:0]  high_strobe,
  input  logic [4:0]   push_tag,
  output logic [6:0]   rows_used,

  input  logic         store_write,
  output logic [5:0]   store_write_row,
  output logic         store_read,
  output logic [5:0]   store_read_row,
  input  logic [511:0] store_rdata,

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
  input  logic [1:0]   axi_bresp,

  output logic         mem_done,
  output logic [4:0]   mem_done_tag,
  output logic         mem_done_error,
  output logic         drain_busy
);

  // Row pointers, one bit wider than the row index. Rows from b_ptr to aw_ptr
  // have had their AW offered, rows below stored_ptr are in the burst store, and
  // close_ptr is the next row to fill.
  logic [6:0] close_ptr;
  logic [6:0] stored_ptr;
  logic [6:0] aw_ptr;
  logic [6:0] load_ptr;
  logic [6:0] b_ptr;
  logic       draining;

  assign draining  = core_rst_seen | drain_busy;
  assign rows_used = close_ptr - b_ptr;

  // Row writes. Two lines closed in one cycle go to adjacent rows, so even
  // rows take one bus and odd rows the other.
  logic [6:0]  close_plus_one;
  logic [5:0]  next_row;
  logic [63:0] row_write;
  logic [63:0] even_strobe;
  logic        even_last;
  logic [63:0] odd_strobe;
  logic        odd_last;

  assign next_row = close_plus_one[5:0];

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      row_write[r] = (push_low & (close_ptr[5:0] == 6'(r))) | (push_high & (next_row == 6'(r)));
    end
  end

  always_comb begin
    if (close_ptr[0]) begin
      even_strobe = high_strobe;
      even_last   = 1'b1;
      odd_strobe  = low_strobe;
      odd_last    = low_last;
    end else begin
      even_strobe = low_strobe;
      even_last   = low_last;
      odd_strobe  = high_strobe;
      odd_last    = 1'b1;
    end
  end

  logic [63:0] row_strobe [64];
  logic        row_last   [64];

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic row_clk;

    clock_gate_keep u_row_gate (
      .clk       (clk),
      .enable    (row_write[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [63:0] strobe_q;
    logic        last_q;

    always_ff @(posedge row_clk) begin
      if (r % 2 == 0) begin
        strobe_q <= even_strobe;
        last_q   <= even_last;
      end else begin
        strobe_q <= odd_strobe;
        last_q   <= odd_last;
      end
    end

    assign row_strobe[r] = strobe_q;
    assign row_last[r]   = last_q;
  end

  // Export FIFO, written by the first row of each export. Entries from b_export
  // to aw_export have had the AW of their first line offered.
  logic [5:0]  close_export;
  logic [5:0]  aw_export;
  logic [5:0]  b_export;
  logic        close_new;
  logic        export_push;
  logic [31:0] export_write;
  logic [25:0] export_line [32];
  logic [4:0]  export_tag  [32];

  assign export_push = push_low & close_new;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      export_write[e] = export_push & (close_export[4:0] == 5'(e));
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_export
    logic export_clk;

    clock_gate_keep u_export_gate (
      .clk       (clk),
      .enable    (export_write[e]),
      .scan_en   (scan_en),
      .gated_clk (export_clk)
    );

    logic [25:0] line_q;
    logic [4:0]  tag_q;

    always_ff @(posedge export_clk) begin
      line_q <= low_line;
      tag_q  <= push_tag;
    end

    assign export_line[e] = line_q;
    assign export_tag[e]  = tag_q;
  end

  // Fill and store pointers; a drain drops every row whose AW was not offered
  assign store_write_row = stored_ptr[5:0];

  // The late push and store_write only pick among sums made beforehand
  logic [6:0] close_plus_two;
  logic [6:0] stored_plus_one;

  assign close_plus_one  = close_ptr + 7'd1;
  assign close_plus_two  = close_ptr + 7'd2;
  assign stored_plus_one = stored_ptr + 7'd1;

  always_ff @(posedge clk) begin
    if (drain_rst) begin
      close_ptr    <= '0;
      stored_ptr   <= '0;
      close_export <= '0;
      close_new    <= 1'b1;
    end else if (draining) begin
      close_ptr    <= aw_ptr;
      stored_ptr   <= aw_ptr;
      close_export <= aw_export;
      close_new    <= 1'b1;
    end else begin
      close_export <= close_export + {5'd0, export_push};
      if (push_low) begin
        close_new <= push_high | low_last;
      end
      if (push_high) begin
        close_ptr <= close_plus_two;
      end else if (push_low) begin
        close_ptr <= close_plus_one;
      end
      if (store_write) begin
        stored_ptr <= stored_plus_one;
      end
    end
  end

  // AW channel; axi_awready reaches only the load enables. The first line of
  // an export comes from its entry, each further line is the one after.
  logic        aw_pending;
  logic        aw_free;
  logic        aw_load;
  logic        aw_clk;
  logic        aw_new;
  logic [25:0] aw_line;

  assign aw_pending = (aw_ptr != stored_ptr) & ~draining;
  assign aw_free    = ~axi_awvalid | axi_awready;
  assign aw_load    = aw_free & aw_pending;

  clock_gate_keep u_aw_gate (
    .clk       (clk),
    .enable    (aw_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (aw_new) begin
      aw_line <= export_line[aw_export[4:0]];
    end else begin
      aw_line <= aw_line + 26'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_rst) begin
      axi_awvalid <= 1'b0;
      aw_ptr      <= '0;
      aw_export   <= '0;
      aw_new      <= 1'b1;
    end else begin
      if (aw_free) begin
        axi_awvalid <= aw_pending;
      end
      if (aw_load) begin
        aw_ptr    <= aw_ptr + 7'd1;
        aw_export <= aw_export + {5'd0, aw_new};
        aw_new    <= row_last[aw_ptr[5:0]];
      end else if (draining) begin
        aw_new <= 1'b1;
      end
    end
  end

  assign axi_awaddr  = {aw_line, 6'd0};
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;

  // Burst store reads. A row is read only after its AW was offered, and only
  // with no read in flight. The word is taken into the holding register if
  // the register is empty or sends its last beat at that edge; otherwise it is
  // dropped and the row read again. A register that still holds a beat is
  // read ahead only while the W channel moves or is idle, so a stalled
  // channel does not keep the store busy.
  logic       read_busy;
  logic [1:0] hold_beats;
  logic       out_take;
  logic       capture;
  logic       out_load;
  logic       w_moved;

  assign store_read     = ~read_busy & (load_ptr != aw_ptr) & ((hold_beats == 2'd0) | w_moved | ~axi_wvalid);
  assign store_read_row = load_ptr[5:0];

  assign out_take = ~axi_wvalid | axi_wready;
  assign capture  = read_busy & ((hold_beats == 2'd0) | ((hold_beats == 2'd1) & out_take));
  assign out_load = out_take & (hold_beats != 2'd0);

  always_ff @(posedge clk) begin
    if (drain_rst) begin
      read_busy  <= 1'b0;
      w_moved    <= 1'b0;
      load_ptr   <= '0;
      hold_beats <= 2'd0;
    end else begin
      read_busy <= store_read & ~store_write;
      w_moved   <= out_load;
      load_ptr  <= load_ptr + {6'd0, capture};
      if (capture) begin
        hold_beats <= 2'd2;
      end else begin
        hold_beats <= hold_beats - {1'b0, out_load};
      end
    end
  end

  // W holding register, one half a store macro
  logic [1:0]   hold_clk;
  logic [511:0] hold_data;
  logic [63:0]  hold_strobe;

  for (genvar h = 0; h < 2; h++) begin : g_hold
    clock_gate_keep u_hold_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (hold_clk[h])
    );

    always_ff @(posedge hold_clk[h]) begin
      hold_data[256*h +: 256] <= store_rdata[256*h +: 256];
      hold_strobe[32*h +: 32] <= row_strobe[load_ptr[5:0]][32*h +: 32];
    end
  end

  // W output register; axi_wready reaches only the load enables
  logic out_clk;

  clock_gate_keep u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (hold_beats == 2'd2) begin
      axi_wdata <= hold_data[255:0];
      axi_wstrb <= hold_strobe[31:0];
    end else begin
      axi_wdata <= hold_data[511:256];
      axi_wstrb <= hold_strobe[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
    end else if (out_take) begin
      axi_wvalid <= hold_beats != 2'd0;
      axi_wlast  <= hold_beats == 2'd1;
    end
  end

  // B channel; the response lands in a flop and retires the oldest row
  logic       b_taken;
  logic       b_error;
  logic [6:0] b_ptr_next;
  logic       error_seen;

  assign b_ptr_next = b_ptr + {6'd0, b_taken};

  always_ff @(posedge clk) begin
    if (drain_rst) begin
      b_taken    <= 1'b0;
      b_ptr      <= '0;
      b_export   <= '0;
      axi_bready <= 1'b0;
    end else begin
      b_taken    <= axi_bvalid & axi_bready;
      b_ptr      <= b_ptr_next;
      axi_bready <= aw_ptr != b_ptr_next;
      if (draining) begin
        b_export <= aw_export;
      end else begin
        b_export <= b_export + {5'd0, b_taken & row_last[b_ptr[5:0]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    b_error <= axi_bresp[1];
  end

  // Export done at the B of its last burst. Responses during the drain belong
  // to abandoned exports and are not reported.
  always_ff @(posedge clk) begin
    if (drain_rst) begin
      mem_done   <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      mem_done <= b_taken & row_last[b_ptr[5:0]] & ~draining;
      if (draining) begin
        error_seen <= 1'b0;
      end else if (b_taken) begin
        error_seen <= ~row_last[b_ptr[5:0]] & (error_seen | b_error);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_taken) begin
      mem_done_tag   <= export_tag[b_export[4:0]];
      mem_done_error <= error_seen | b_error;
    end
  end

  // Drain: busy while a burst whose AW was offered has no B yet
  always_ff @(posedge clk) begin
    if (drain_rst) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= draining & (aw_ptr != b_ptr_next);
    end
  end

  // Pointer order and FIFO bounds
  assert property (@(posedge clk) disable iff (drain_rst)
    rows_used <= 7'd64);

  assert property (@(posedge clk) disable iff (drain_rst)
    (close_ptr - stored_ptr) <= rows_used && (stored_ptr - aw_ptr) <= rows_used
    && (aw_ptr - load_ptr) <= rows_used && (load_ptr - b_ptr) <= rows_used);

  assert property (@(posedge clk) disable iff (drain_rst)
    !(b_taken && b_ptr == load_ptr));

  assert property (@(posedge clk) disable iff (drain_rst)
    !(push_high && !push_low));

  assert property (@(posedge clk) disable iff (drain_rst)
    (close_export - b_export) <= 6'd32 && (close_export - aw_export) <= (close_export - b_export));

  // The response bit for EXOKAY against OKAY carries no error
  logic unused_bits;

  assign unused_bits = axi_bresp[0];

endmodule
