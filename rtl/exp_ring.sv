// Parameter and position rings: eight parameter banks and two position banks,
// written from the packed pass bus and read through a 256-bit port.
// Each slot bus is registered at E6 in the channel of its bank pair (parameters)
// or of the position banks, and the banks capture the write at E7. A read
// request waits at the head of a two-entry queue until no write holds either
// bank of its even entry pair and its response has a place to land. The bank
// outputs are registered in their channel one edge after the read, and the
// word is formed from those registers a cycle later for the output register
// or, while the reader stalls, a three-entry skid buffer, so requests can
// issue back to back.
module exp_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_async_n,
  input  logic         scan_en,

  input  logic         cp_valid,
  input  logic [1:0]   cp_type,
  input  logic [4:0]   cp_tag,
  input  logic         cp_last,
  input  logic [3:0]   cp_slot_valid,
  input  logic [43:0]  cp_slot_entry,
  input  logic [511:0] cp_slot_data,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_pos,
  input  logic [10:0]  ring_req_index,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [255:0] ring_rsp_data,

  output logic         ring_done,
  output logic [4:0]   ring_done_tag
);

  // Slot buses
  logic [10:0]  slot_entry [4];
  logic [127:0] slot_data  [4];

  for (genvar j = 0; j < 4; j++) begin : g_slot
    assign slot_entry[j] = cp_slot_entry[11*j +: 11];
    assign slot_data[j]  = cp_slot_data[128*j +: 128];
  end

  logic param_pass;
  logic pos_pass;

  assign param_pass = cp_valid & (cp_type == 2'd0);
  assign pos_pass   = cp_valid & (cp_type == 2'd1);

  // Bank reads, registered in the channels beside the write registers
  logic         read_rst;
  logic         issue;
  logic [4:0]   head_pick;
  logic [127:0] param_rdata    [8];
  logic [127:0] pos_rdata      [2];
  logic [127:0] chan_read_data [4];
  logic [127:0] pos_read_data  [2];

  // Parameter channel registers (E6), one per slot, beside banks j and j+4
  logic [3:0]   chan_load;
  logic [3:0]   chan_clk;
  logic [3:0]   chan_valid;
  logic [3:0]   chan_side;
  logic [7:0]   chan_row  [4];
  logic [127:0] chan_data [4];

  for (genvar j = 0; j < 4; j++) begin : g_chan
    assign chan_load[j] = param_pass & cp_slot_valid[j];

    clock_gate_keep u_chan_gate (
      .clk       (clk),
      .enable    (chan_load[j]),
      .scan_en   (scan_en),
      .gated_clk (chan_clk[j])
    );

    logic [127:0] data_q;
    logic [7:0]   row_q;
    logic         side_q;

    always_ff @(posedge chan_clk[j]) begin
      data_q <= slot_data[j];
      row_q  <= slot_entry[j][10:3];
      side_q <= slot_entry[j][2];
    end

    assign chan_data[j] = data_q;
    assign chan_row[j]  = row_q;
    assign chan_side[j] = side_q;

    // Read register, loaded from bank j or bank j+4 one edge after either is read
    logic         read_load_q;
    logic         read_side_q;
    logic         read_clk;
    logic [127:0] read_q;

    always_ff @(posedge clk) begin
      if (read_rst) begin
        read_load_q <= 1'b0;
      end else begin
        read_load_q <= issue & (head_pick[j/2] | head_pick[j/2+2]);
      end
    end

    always_ff @(posedge clk) begin
      read_side_q <= head_pick[j/2+2];
    end

    clock_gate_keep u_read_gate (
      .clk       (clk),
      .enable    (read_load_q),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= read_side_q ? param_rdata[j+4] : param_rdata[j];
    end

    assign chan_read_data[j] = read_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_valid <= '0;
    end else begin
      chan_valid <= chan_load;
    end
  end

  // Position channel registers (E6); even entries come on slots 0 and 2, odd on 1 and 3
  logic [1:0]   pos_load;
  logic [1:0]   pos_clk;
  logic [1:0]   pos_valid;
  logic [7:0]   pos_row  [2];
  logic [127:0] pos_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_pos
    assign pos_load[k] = pos_pass & (cp_slot_valid[k] | cp_slot_valid[k+2]);

    clock_gate_keep u_pos_gate (
      .clk       (clk),
      .enable    (pos_load[k]),
      .scan_en   (scan_en),
      .gated_clk (pos_clk[k])
    );

    logic [127:0] data_q;
    logic [7:0]   row_q;

    always_ff @(posedge pos_clk[k]) begin
      if (cp_slot_valid[k]) begin
        data_q <= slot_data[k];
        row_q  <= slot_entry[k][8:1];
      end else begin
        data_q <= slot_data[k+2];
        row_q  <= slot_entry[k+2][8:1];
      end
    end

    assign pos_data[k] = data_q;
    assign pos_row[k]  = row_q;

    // Read register for bank k
    logic         read_load_q;
    logic         read_clk;
    logic [127:0] read_q;

    always_ff @(posedge clk) begin
      if (read_rst) begin
        read_load_q <= 1'b0;
      end else begin
        read_load_q <= issue & head_pick[4];
      end
    end

    clock_gate_keep u_read_gate (
      .clk       (clk),
      .enable    (read_load_q),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= pos_rdata[k];
    end

    assign pos_read_data[k] = read_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= '0;
    end else begin
      pos_valid <= pos_load;
    end
  end

  // Completion, pulsed at E7 with the bank write
  logic       done_pending;
  logic [4:0] done_pending_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
      ring_done    <= 1'b0;
    end else begin
      done_pending <= cp_valid & ~cp_type[1] & cp_last;
      ring_done    <= done_pending;
    end
  end

  always_ff @(posedge clk) begin
    done_pending_tag <= cp_tag;
    ring_done_tag    <= done_pending_tag;
  end

  // Bank writes (E7)
  logic [7:0] param_write;
  logic [1:0] pos_write;

  for (genvar b = 0; b < 8; b++) begin : g_param_write
    assign param_write[b] = chan_valid[b%4] & (chan_side[b%4] == 1'(b/4));
  end

  assign pos_write = pos_valid;

  // The read side runs on the reset without the AXI drain extension, because
  // the read port opens two edges after the core reset ends.
  assign read_rst = ~core_rst_async_n;

  // Request queue; pick is one-hot: bank pairs 0 to 3 of the parameter ring, then the position ring
  logic [7:0] port_row;
  logic [4:0] port_pick;

  assign port_row  = ring_req_pos ? ring_req_index[8:1] : ring_req_index[10:3];
  assign port_pick = ring_req_pos ? 5'b10000 : {1'b0, 4'b0001 << ring_req_index[2:1]};

  logic       head_valid;
  logic       tail_valid;
  logic [7:0] head_row;
  logic [7:0] tail_row;
  logic [4:0] tail_pick;
  logic       accept;
  logic       head_free;
  logic [1:0] queue_count;
  logic [1:0] queue_next;

  // The queue has room for a request whenever its tail is empty
  assign ring_req_ready = ~tail_valid & core_rst_async_n;
  assign accept         = ring_req_valid & ~tail_valid;
  assign head_free      = ~head_valid | issue;
  assign queue_count    = {1'b0, head_valid} + {1'b0, tail_valid};
  assign queue_next     = queue_count + {1'b0, accept} - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (read_rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= queue_next != 2'd0;
      tail_valid <= queue_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_row  <= tail_valid ? tail_row : port_row;
      head_pick <= tail_valid ? tail_pick : port_pick;
    end
    if (accept) begin
      tail_row  <= port_row;
      tail_pick <= port_pick;
    end
  end

  // Issue when both banks of the pair are free of writes and the response has room
  logic [4:0] pair_busy;
  logic [2:0] held;
  logic       read_valid;
  logic       land_valid;
  logic [1:0] skid_count;
  logic       out_valid;

  for (genvar p = 0; p < 4; p++) begin : g_busy
    assign pair_busy[p] = param_write[2*p] | param_write[2*p+1];
  end
  assign pair_busy[4] = |pos_write;

  assign held  = {2'b0, read_valid} + {2'b0, land_valid} + {1'b0, skid_count} + {2'b0, out_valid};
  assign issue = head_valid & (held < 3'd4) & ~|(head_pick & pair_busy);

  // Banks
  logic [7:0]   param_read;
  logic         pos_read;
  logic [7:0]   param_enable;
  logic [1:0]   pos_enable;
  logic [7:0]   param_addr  [8];
  logic [7:0]   pos_addr    [2];

  for (genvar b = 0; b < 8; b++) begin : g_param_port
    assign param_read[b]   = issue & head_pick[b/2];
    assign param_enable[b] = param_write[b] | param_read[b];
    assign param_addr[b]   = param_write[b] ? chan_row[b%4] : head_row;
  end

  assign pos_read = issue & head_pick[4];

  for (genvar k = 0; k < 2; k++) begin : g_pos_port
    assign pos_enable[k] = pos_write[k] | pos_read;
    assign pos_addr[k]   = pos_write[k] ? pos_row[k] : head_row;
  end

  ring_bank u_param_bank0 (
    .clk    (clk),
    .enable (param_enable[0]),
    .write  (param_write[0]),
    .addr   (param_addr[0]),
    .wdata  (chan_data[0]),
    .rdata  (param_rdata[0])
  );

  ring_bank u_param_bank1 (
    .clk    (clk),
    .enable (param_enable[1]),
    .write  (param_write[1]),
    .addr   (param_addr[1]),
    .wdata  (chan_data[1]),
    .rdata  (param_rdata[1])
  );

  ring_bank u_param_bank2 (
    .clk    (clk),
    .enable (param_enable[2]),
    .write  (param_write[2]),
    .addr   (param_addr[2]),
    .wdata  (chan_data[2]),
    .rdata  (param_rdata[2])
  );

  ring_bank u_param_bank3 (
    .clk    (clk),
    .enable (param_enable[3]),
    .write  (param_write[3]),
    .addr   (param_addr[3]),
    .wdata  (chan_data[3]),
    .rdata  (param_rdata[3])
  );

  ring_bank u_param_bank4 (
    .clk    (clk),
    .enable (param_enable[4]),
    .write  (param_write[4]),
    .addr   (param_addr[4]),
    .wdata  (chan_data[0]),
    .rdata  (param_rdata[4])
  );

  ring_bank u_param_bank5 (
    .clk    (clk),
    .enable (param_enable[5]),
    .write  (param_write[5]),
    .addr   (param_addr[5]),
    .wdata  (chan_data[1]),
    .rdata  (param_rdata[5])
  );

  ring_bank u_param_bank6 (
    .clk    (clk),
    .enable (param_enable[6]),
    .write  (param_write[6]),
    .addr   (param_addr[6]),
    .wdata  (chan_data[2]),
    .rdata  (param_rdata[6])
  );

  ring_bank u_param_bank7 (
    .clk    (clk),
    .enable (param_enable[7]),
    .write  (param_write[7]),
    .addr   (param_addr[7]),
    .wdata  (chan_data[3]),
    .rdata  (param_rdata[7])
  );

  ring_bank u_pos_bank0 (
    .clk    (clk),
    .enable (pos_enable[0]),
    .write  (pos_write[0]),
    .addr   (pos_addr[0]),
    .wdata  (pos_data[0]),
    .rdata  (pos_rdata[0])
  );

  ring_bank u_pos_bank1 (
    .clk    (clk),
    .enable (pos_enable[1]),
    .write  (pos_write[1]),
    .addr   (pos_addr[1]),
    .wdata  (pos_data[1]),
    .rdata  (pos_rdata[1])
  );

  // Read stages: the bank word is valid for one cycle after the read, when the
  // channel registers take it, and the port word is formed from them a cycle later
  logic [2:0]   read_pick;
  logic [2:0]   land_pick;
  logic [255:0] land_data;

  always_ff @(posedge clk) begin
    if (read_rst) begin
      read_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      land_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pick <= {head_pick[4], head_pick[1] | head_pick[3], head_pick[0] | head_pick[2]};
    land_pick <= read_pick;
  end

  // Channels 0 and 1 hold pairs 0 and 2, channels 2 and 3 pairs 1 and 3
  assign land_data[127:0]   = ({128{land_pick[0]}} & chan_read_data[0])
                            | ({128{land_pick[1]}} & chan_read_data[2])
                            | ({128{land_pick[2]}} & pos_read_data[0]);
  assign land_data[255:128] = ({128{land_pick[0]}} & chan_read_data[1])
                            | ({128{land_pick[1]}} & chan_read_data[3])
                            | ({128{land_pick[2]}} & pos_read_data[1]);

  // Skid buffer; the landing word is always written at the write pointer, which
  // moves only when the output register does not take the word itself
  logic [2:0]   skid_write;
  logic [2:0]   skid_read;
  logic         skid_any;
  logic [2:0]   skid_load;
  logic [2:0]   skid_clk;
  logic [255:0] skid_data [3];

  assign skid_any = skid_count != 2'd0;

  for (genvar i = 0; i < 3; i++) begin : g_skid
    assign skid_load[i] = land_valid & skid_write[i];

    clock_gate_keep u_skid_gate (
      .clk       (clk),
      .enable    (skid_load[i]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[i])
    );

    logic [255:0] data_q;

    always_ff @(posedge skid_clk[i]) begin
      data_q <= land_data;
    end

    assign skid_data[i] = data_q;
  end

  // Output register; ring_rsp_ready reaches only the gate enable and the
  // counters. out_pick is a one-hot copy of the skid state (landing word,
  // skid entries 0 to 2) that only steers the data, so the wide select tree
  // stays off the control paths.
  logic         out_open;
  logic         out_load;
  logic         out_clk;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic [2:0]   skid_read_next;
  logic [3:0]   out_pick;
  logic [255:0] out_next;

  assign out_open        = ~out_valid | ring_rsp_ready;
  assign out_load        = out_open & (skid_any | land_valid);
  assign skid_pop        = out_open & skid_any;
  assign skid_push       = land_valid & ~(out_open & ~skid_any);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_read_next  = skid_pop ? {skid_read[1:0], skid_read[2]} : skid_read;

  assign out_next = ({256{out_pick[0]}} & land_data)
                  | ({256{out_pick[1]}} & skid_data[0])
                  | ({256{out_pick[2]}} & skid_data[1])
                  | ({256{out_pick[3]}} & skid_data[2]);

  clock_gate_keep u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_rsp_data <= out_next;
  end

  always_ff @(posedge clk) begin
    if (read_rst) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
      skid_write <= 3'b001;
      skid_read  <= 3'b001;
      out_pick   <= 4'b0001;
    end else begin
      if (out_open) begin
        out_valid <= skid_any | land_valid;
      end
      if (skid_push) begin
        skid_write <= {skid_write[1:0], skid_write[2]};
      end
      skid_count    <= skid_count_next;
      skid_read     <= skid_read_next;
      out_pick[0]   <= skid_count_next == 2'd0;
      out_pick[3:1] <= {3{skid_count_next != 2'd0}} & skid_read_next;
    end
  end

  assign ring_rsp_valid = out_valid;

  // A position pass carries at most one even and one odd entry
  assert property (@(posedge clk) disable iff (rst)
    !(pos_pass & ((cp_slot_valid[0] & cp_slot_valid[2]) | (cp_slot_valid[1] & cp_slot_valid[3]))));

  // The issue rule leaves room for every read word
  assert property (@(posedge clk) disable iff (read_rst)
    !(skid_push & (skid_count == 2'd3)));

  // Bits that the slot number or the even pair already implies
  logic unused_bits;

  assign unused_bits = ^{ring_req_index[0], cp_slot_entry[33], cp_slot_entry[22], cp_slot_entry[11],
                         cp_slot_entry[0]};

endmodule
