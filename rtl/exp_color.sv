// Color back end: assembles link words from the packed pass bus and sends them
// on the credit link to the render backend.
// Word k of an export is row (base + k) mod DEPTH of the word queue, so entry e
// always lands in one half of a row fed by slot e mod 4, and a row is sent once
// both halves are full and a link credit is left. E1 issues a color pass only
// while col_ready_e1 is high; each issued pass holds one row until it arrives,
// because a pass opens at most one new word.
module exp_color #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cp_valid,
  input  logic [1:0]   cp_type,
  input  logic [4:0]   cp_tag,
  input  logic [5:0]   cp_wave,
  input  logic [2:0]   cp_target,
  input  logic         cp_last,
  input  logic [3:0]   cp_slot_valid,
  input  logic [43:0]  cp_slot_entry,
  input  logic [511:0] cp_slot_data,
  input  logic [3:0]   cp_slot_full,

  input  logic         col_issue_e1,
  output logic         col_ready_e1,

  output logic         col_valid,
  output logic [255:0] col_data,
  output logic [2:0]   col_target,
  output logic [5:0]   col_wave,
  output logic         col_last,
  input  logic         col_credit,

  output logic         col_done,
  output logic [4:0]   col_done_tag,
  output logic         ev_credit_err
);

  localparam int ROW_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Slot buses
  logic [4:0]   slot_word [4];
  logic [127:0] slot_data [4];

  for (genvar j = 0; j < 4; j++) begin : g_slot
    assign slot_word[j] = cp_slot_entry[11*j+1 +: 5];
    assign slot_data[j] = cp_slot_data[128*j +: 128];
  end

  logic color_pass;

  assign color_pass = cp_valid & (cp_type == 2'd2);

  // Row of each slot's word; base is even, so row bit 0 is entry bit 1
  logic [ROW_BITS-1:0] base;
  logic [ROW_BITS-1:0] slot_row [4];

  for (genvar j = 0; j < 4; j++) begin : g_slot_row
    assign slot_row[j] = base + slot_word[j][ROW_BITS-1:0];
  end

  // Row writes at E6; half h of row r comes only from slot 2*r[0] + h
  logic [DEPTH-1:0] write_half [2];
  logic [DEPTH-1:0] row_write;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row_write
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int SLOT = 2 * (r % 2) + h;

      assign write_half[h][r] = color_pass & cp_slot_valid[SLOT] & (slot_row[SLOT] == ROW_BITS'(r));
    end

    assign row_write[r] = write_half[0][r] | write_half[1][r];
  end

  // Word queue
  logic [255:0] row_data   [DEPTH];
  logic [4:0]   row_tag    [DEPTH];
  logic [5:0]   row_wave   [DEPTH];
  logic [2:0]   row_target [DEPTH];
  logic         row_last   [DEPTH];
  logic [DEPTH-1:0] row_used;
  logic [DEPTH-1:0] row_full [2];

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic [1:0] half_clk;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [127:0] data_q;

      clock_gate_keep u_half_gate (
        .clk       (clk),
        .enable    (write_half[h][r]),
        .scan_en   (scan_en),
        .gated_clk (half_clk[h])
      );

      always_ff @(posedge half_clk[h]) begin
        data_q <= slot_data[2*(r%2)+h];
      end

      assign row_data[r][128*h +: 128] = data_q;
    end

    logic [4:0] tag_q;
    logic [5:0] wave_q;
    logic [2:0] target_q;
    logic       last_q;

    // The last pass of an export writes only its last word
    always_ff @(posedge clk) begin
      if (row_write[r]) begin
        tag_q    <= cp_tag;
        wave_q   <= cp_wave;
        target_q <= cp_target;
        last_q   <= cp_last;
      end
    end

    assign row_tag[r]    = tag_q;
    assign row_wave[r]   = wave_q;
    assign row_target[r] = target_q;
    assign row_last[r]   = last_q;
  end

  // Send the head row when it is complete and a credit is left
  logic [ROW_BITS-1:0]  head;
  logic [DEPTH-1:0]     head_pick;
  logic [3:0]           credits;
  logic                 credit_q;
  logic                 send;
  logic [DEPTH-1:0]     sent_row;

  assign send     = row_full[0][head] & row_full[1][head] & (credits != 4'd0);
  assign sent_row = send ? DEPTH'(1) << head : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_used    <= '0;
      row_full[0] <= '0;
      row_full[1] <= '0;
    end else begin
      row_used <= (row_used | row_write) & ~sent_row;
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < DEPTH; r++) begin
          if (write_half[h][r]) begin
            row_full[h][r] <= cp_slot_full[2*(r%2)+h];
          end else if (sent_row[r]) begin
            row_full[h][r] <= 1'b0;
          end
        end
      end
    end
  end

  // The next export starts in the row after the word of this export's last
  // entry, which always comes on slot 3. head_pick is a one-hot copy of head
  // that only selects the link data, so the wide select tree stays off the
  // send and credit paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      base      <= '0;
      head      <= '0;
      head_pick <= DEPTH'(1);
    end else begin
      if (color_pass & cp_last) begin
        base <= slot_row[3] + ROW_BITS'(1);
      end
      if (send) begin
        head      <= head + ROW_BITS'(1);
        head_pick <= {head_pick[DEPTH-2:0], head_pick[DEPTH-1]};
      end
    end
  end

  // Link credits
  assign ev_credit_err = credit_q & (credits == 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits  <= 4'd8;
    end else begin
      credit_q <= col_credit;
      credits  <= credits - {3'b0, send} + {3'b0, credit_q & ~ev_credit_err};
    end
  end

  // Link outputs
  logic link_clk;

  clock_gate_keep u_link_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  logic [255:0] link_data;

  always_comb begin
    link_data = '0;
    for (int r = 0; r < DEPTH; r++) begin
      link_data = link_data | ({256{head_pick[r]}} & row_data[r]);
    end
  end

  always_ff @(posedge link_clk) begin
    col_data     <= link_data;
    col_wave     <= row_wave[head];
    col_target   <= row_target[head];
    col_done_tag <= row_tag[head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_last  <= 1'b0;
    end else begin
      col_valid <= send;
      col_last  <= send & row_last[head];
    end
  end

  assign col_done = col_last;

  // Rows held or reserved: passes issued and still in flight, plus rows in use.
  // An arriving pass keeps its reservation only if it opens a row.
  logic                  opens;
  logic                  released;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] kept;

  assign opens    = |(row_write & ~row_used);
  assign released = color_pass & ~opens;
  assign kept     = reserved - COUNT_BITS'(released) - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved     <= '0;
      col_ready_e1 <= 1'b1;
    end else begin
      reserved <= kept + COUNT_BITS'(col_issue_e1);
      if (col_issue_e1) begin
        col_ready_e1 <= kept < COUNT_BITS'(DEPTH - 1);
      end else begin
        col_ready_e1 <= kept < COUNT_BITS'(DEPTH);
      end
    end
  end

  // A pass opens at most one word, the last pass ends on slot 3, and no pass
  // writes a half that already holds a complete entry of an unsent word
  assert property (@(posedge clk) disable iff (rst)
    $onehot0(row_write & ~row_used));

  assert property (@(posedge clk) disable iff (rst)
    !(color_pass & cp_last & ~cp_slot_valid[3]));

  assert property (@(posedge clk) disable iff (rst)
    ((write_half[0] & row_full[0]) | (write_half[1] & row_full[1])) == '0);

  // Entry offsets stay below 64, and the slot number implies entry bit 0
  logic unused_bits;

  assign unused_bits = ^{cp_slot_entry[43:39], cp_slot_entry[33], cp_slot_entry[32:28], cp_slot_entry[22],
                         cp_slot_entry[21:17], cp_slot_entry[11], cp_slot_entry[10:6], cp_slot_entry[0]};

endmodule
