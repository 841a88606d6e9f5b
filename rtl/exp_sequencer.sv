// Export sequencer: gives each export a done-queue row, and ring space if it needs
// any, at its first pass, keeps the free counts against the readers' credits, and
// reports exports as done in the order in which they were allocated. alloc_grant only
// selects a registered room flag by the export's size, and every next state is formed
// both with and without this cycle's allocation, so the grant drives the last 2:1
// muxes alone. A completion pulse marks its row complete at one edge, and the head
// row is reported at the next.
module exp_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        alloc_req,
  input  logic [1:0]  alloc_type,
  input  logic [6:0]  alloc_entries,
  input  logic        alloc_illegal,
  input  logic [5:0]  alloc_wave,
  output logic        alloc_grant,
  output logic [4:0]  alloc_tag,
  output logic [10:0] alloc_base,

  input  logic        drop_done,
  input  logic [4:0]  drop_tag,
  input  logic        ring_done,
  input  logic [4:0]  ring_done_tag,
  input  logic        col_done,
  input  logic [4:0]  col_done_tag,
  input  logic        mem_done,
  input  logic [4:0]  mem_done_tag,
  input  logic        mem_done_error,

  output logic        done_valid,
  output logic [5:0]  done_wave,
  output logic [1:0]  done_type,
  output logic [10:0] done_base,
  output logic        done_error,

  input  logic        cred_param_valid,
  input  logic [5:0]  cred_param_count,
  input  logic        cred_pos_valid,
  input  logic [5:0]  cred_pos_count,

  output logic [5:0]  open_count,
  output logic [11:0] param_free,
  output logic [9:0]  pos_free,
  output logic        ev_done,
  output logic        ev_axi_err,
  output logic [5:0]  ev_axi_wave,
  output logic        ev_credit_err
);

  localparam int DEPTH         = 32;
  localparam int PARAM_ENTRIES = 2048;
  localparam int POS_ENTRIES   = 512;

  // Room flags: bit g is set while at least 4*g entries are free
  logic [16:1] param_room;
  logic [16:1] pos_room;
  logic [8:0]  param_pointer;
  logic [6:0]  pos_pointer;
  logic [4:0]  head;
  logic [4:0]  tail;
  logic        pop;

  // Grant, indexed by granules; index 0 is an export without ring space
  logic [15:0] param_room_small;
  logic [15:0] pos_room_small;
  logic        param_enough;
  logic        pos_enough;
  logic        ring_export;
  logic        take;
  logic        param_take;
  logic        pos_take;

  assign param_room_small = {param_room[15:1], 1'b1};
  assign pos_room_small   = {pos_room[15:1], 1'b1};
  assign param_enough     = alloc_entries[6] ? param_room[16] : param_room_small[alloc_entries[5:2]];
  assign pos_enough       = alloc_entries[6] ? pos_room[16] : pos_room_small[alloc_entries[5:2]];
  assign ring_export      = ~alloc_illegal & ~alloc_type[1];

  assign alloc_grant = ~open_count[5] & (~ring_export | (alloc_type[0] ? pos_enough : param_enough));
  assign alloc_tag   = tail;
  assign alloc_base  = alloc_type[0] ? {2'b00, pos_pointer, 2'b00} : {param_pointer, 2'b00};

  assign take       = alloc_req & alloc_grant;
  assign param_take = take & ring_export & ~alloc_type[0];
  assign pos_take   = take & ring_export & alloc_type[0];

  // Reader credits, added one edge after they arrive
  logic [5:0] param_credit;
  logic [5:0] pos_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      param_credit <= 6'd0;
      pos_credit   <= 6'd0;
    end else begin
      param_credit <= cred_param_valid ? cred_param_count : 6'd0;
      pos_credit   <= cred_pos_valid ? cred_pos_count : 6'd0;
    end
  end

  // Room flags look only at granules below 128 entries, because an export takes 64
  // at most; this keeps the saturation and the wide subtraction off their path.
  logic [4:0] granules;

  assign granules = alloc_entries[6:2];

  // Parameter ring space
  logic [11:0] param_sum;
  logic [11:0] param_sum_after;
  logic        param_over;
  logic [11:0] param_kept;
  logic [11:0] param_kept_after;
  logic        param_plenty;
  logic [5:0]  param_granules;
  logic [5:0]  param_granules_after;
  logic [16:1] param_room_kept;
  logic [16:1] param_room_after;

  assign param_sum        = param_free + 12'(param_credit);
  assign param_sum_after  = param_free + 12'(param_credit) - 12'({granules, 2'b00});
  assign param_over       = param_sum > 12'(PARAM_ENTRIES);
  assign param_kept       = param_over ? 12'(PARAM_ENTRIES) : param_sum;
  assign param_kept_after = param_over ? 12'(PARAM_ENTRIES) - 12'({granules, 2'b00}) : param_sum_after;

  assign param_plenty         = param_sum[11:7] != 5'd0;
  assign param_granules       = {1'b0, param_sum[6:2]};
  assign param_granules_after = param_granules - {1'b0, granules};

  always_comb begin
    for (int g = 1; g <= 16; g++) begin
      param_room_kept[g]  = param_plenty | (param_granules >= 6'(g));
      param_room_after[g] = param_plenty | (param_granules_after >= 6'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      param_free    <= 12'(PARAM_ENTRIES);
      param_room    <= '1;
      param_pointer <= 9'd0;
    end else begin
      param_free    <= param_take ? param_kept_after : param_kept;
      param_room    <= param_take ? param_room_after : param_room_kept;
      param_pointer <= param_take ? param_pointer + 9'(granules) : param_pointer;
    end
  end

  // Position ring space
  logic [9:0]  pos_sum;
  logic [9:0]  pos_sum_after;
  logic        pos_over;
  logic [9:0]  pos_kept;
  logic [9:0]  pos_kept_after;
  logic        pos_plenty;
  logic [5:0]  pos_granules;
  logic [5:0]  pos_granules_after;
  logic [16:1] pos_room_kept;
  logic [16:1] pos_room_after;

  assign pos_sum        = pos_free + 10'(pos_credit);
  assign pos_sum_after  = pos_free + 10'(pos_credit) - 10'({granules, 2'b00});
  assign pos_over       = pos_sum > 10'(POS_ENTRIES);
  assign pos_kept       = pos_over ? 10'(POS_ENTRIES) : pos_sum;
  assign pos_kept_after = pos_over ? 10'(POS_ENTRIES) - 10'({granules, 2'b00}) : pos_sum_after;

  assign pos_plenty         = pos_sum[9:7] != 3'd0;
  assign pos_granules       = {1'b0, pos_sum[6:2]};
  assign pos_granules_after = pos_granules - {1'b0, granules};

  always_comb begin
    for (int g = 1; g <= 16; g++) begin
      pos_room_kept[g]  = pos_plenty | (pos_granules >= 6'(g));
      pos_room_after[g] = pos_plenty | (pos_granules_after >= 6'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_free    <= 10'(POS_ENTRIES);
      pos_room    <= '1;
      pos_pointer <= 7'd0;
    end else begin
      pos_free    <= pos_take ? pos_kept_after : pos_kept;
      pos_room    <= pos_take ? pos_room_after : pos_room_kept;
      pos_pointer <= pos_take ? pos_pointer + 7'(granules) : pos_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit_err <= 1'b0;
    end else begin
      ev_credit_err <= param_over | pos_over;
    end
  end

  // Queue pointers and open count
  logic [5:0] open_stay;
  logic [5:0] open_grow;

  assign open_stay = pop ? open_count - 6'd1 : open_count;
  assign open_grow = pop ? open_count : open_count + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 5'd0;
      tail       <= 5'd0;
      open_count <= 6'd0;
    end else begin
      head       <= pop ? head + 5'd1 : head;
      tail       <= take ? tail + 5'd1 : tail;
      open_count <= take ? open_grow : open_stay;
    end
  end

  // Queue rows. The tail row is free while the queue is not full, so it is written
  // whenever an export asks, granted or not; this keeps the grant off the gate enables.
  logic       row_write;
  logic [8:0] new_base;
  logic [5:0] row_wave      [DEPTH];
  logic [1:0] row_type      [DEPTH];
  logic [8:0] row_base      [DEPTH];
  logic       row_discarded [DEPTH];

  assign row_write = alloc_req & ~open_count[5];
  assign new_base  = ring_export ? alloc_base[10:2] : 9'd0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic row_clk;

    clock_gate_keep u_row_gate (
      .clk       (clk),
      .enable    (row_write & (tail == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [5:0] wave_q;
    logic [1:0] type_q;
    logic [8:0] base_q;
    logic       discarded_q;

    always_ff @(posedge row_clk) begin
      wave_q      <= alloc_wave;
      type_q      <= alloc_type;
      base_q      <= new_base;
      discarded_q <= alloc_illegal;
    end

    assign row_wave[i]      = wave_q;
    assign row_type[i]      = type_q;
    assign row_base[i]      = base_q;
    assign row_discarded[i] = discarded_q;
  end

  // Completion and AXI error flags, cleared when the row is reported
  logic [DEPTH-1:0] complete;
  logic [DEPTH-1:0] axi_error;
  logic [DEPTH-1:0] finish;
  logic [DEPTH-1:0] axi_fail;
  logic [DEPTH-1:0] retire;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      finish[i]   = (drop_done & (drop_tag == 5'(i)))
                  | (ring_done & (ring_done_tag == 5'(i)))
                  | (col_done & (col_done_tag == 5'(i)))
                  | (mem_done & (mem_done_tag == 5'(i)));
      axi_fail[i] = mem_done & mem_done_error & (mem_done_tag == 5'(i));
      retire[i]   = pop & (head == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete  <= '0;
      axi_error <= '0;
    end else begin
      complete  <= (complete | finish) & ~retire;
      axi_error <= (axi_error | axi_fail) & ~retire;
    end
  end

  // Done port: the head is reported once it was complete before the edge
  logic [8:0] done_entry;

  assign pop = complete[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_wave  <= 6'd0;
      done_type  <= 2'd0;
      done_entry <= 9'd0;
      done_error <= 1'b0;
      ev_axi_err <= 1'b0;
    end else begin
      done_valid <= pop;
      done_wave  <= pop ? row_wave[head] : 6'd0;
      done_type  <= pop ? row_type[head] : 2'd0;
      done_entry <= pop ? row_base[head] : 9'd0;
      done_error <= pop & (row_discarded[head] | axi_error[head]);
      ev_axi_err <= pop & axi_error[head];
    end
  end

  assign done_base   = {done_entry, 2'b00};
  assign ev_done     = done_valid;
  assign ev_axi_wave = done_wave;

  // Checks
  logic [DEPTH-1:0] row_open;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      row_open[i] = {1'b0, 5'(5'(i) - head)} < open_count;
    end
  end

  for (genvar g = 1; g <= 16; g++) begin : g_room_check
    room_param: assert property (@(posedge clk) disable iff (rst) param_room[g] == (param_free >= 12'(4 * g)));
    room_pos: assert property (@(posedge clk) disable iff (rst) pos_room[g] == (pos_free >= 10'(4 * g)));
  end

  finish_open: assert property (@(posedge clk) disable iff (rst) (finish & ~(row_open & ~complete)) == '0);
  open_limit: assert property (@(posedge clk) disable iff (rst) open_count <= 6'(DEPTH));
  entries_whole: assert property (@(posedge clk) disable iff (rst)
                                  alloc_req & ring_export |-> alloc_entries[1:0] == 2'd0 && alloc_entries != 7'd0
                                                             && alloc_entries <= 7'd64);

endmodule
