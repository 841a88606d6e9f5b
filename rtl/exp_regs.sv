// AHB-Lite register slave on hclk, with every register but ID kept on clk.
// A core-register access loads one request holding register on the fabric side
// and raises a four-phase request; the core side performs the access at one clk
// edge, loads the read value into a response holding register and acknowledges.
// A fabric reset drops the request and the core side follows it down; a core
// reset drops the acknowledge and, through a synchronized copy, ends the fabric
// side's transfer with ERROR. The core side answers only a request that it has
// seen low since its own reset, so neither reset alone tears or replays a transfer.
module exp_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fab_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        ev_desc_err,
  input  logic        ev_last_err,
  input  logic [5:0]  ev_front_wave,
  input  logic        ev_axi_err,
  input  logic [5:0]  ev_axi_wave,
  input  logic        ev_credit_err,
  input  logic        ev_done,
  input  logic [5:0]  open_count,
  input  logic [11:0] param_free,
  input  logic [9:0]  pos_free,
  output logic        ctrl_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4145_5850;

  localparam logic [2:0] INDEX_CTRL   = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ERR    = 3'd3;
  localparam logic [2:0] INDEX_WAVE   = 3'd4;
  localparam logic [2:0] INDEX_PARAM  = 3'd5;
  localparam logic [2:0] INDEX_POS    = 3'd6;
  localparam logic [2:0] INDEX_DONE   = 3'd7;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ERROR1,
    S_ERROR2,
    S_HOLD,
    S_WAIT,
    S_BUSY
  } state_t;

  // Crossings
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic        core_rst_q;
  logic        core_rst_fab;

  exp_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  exp_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  exp_sync u_core_rst_sync (
    .clk (hclk),
    .d   (core_rst_q),
    .q   (core_rst_fab)
  );

  // Address phase decode
  logic       taken;
  logic       live_bad;
  logic       live_core;
  logic       live_id_read;

  assign taken        = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign live_bad     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign live_core    = (ahb_haddr[7:5] == 3'b000) & (ahb_haddr[4:2] != 3'b000);
  assign live_id_read = (ahb_haddr[7:2] == 6'd0) & ~ahb_hwrite;

  // Captured address phase
  logic       cap_bad;
  logic       cap_core;
  logic       cap_id_read;
  logic       cap_write;
  logic [2:0] cap_index;

  always_ff @(posedge hclk) begin
    if (taken) begin
      cap_bad     <= live_bad;
      cap_core    <= live_core;
      cap_id_read <= live_id_read;
      cap_write   <= ahb_hwrite;
      cap_index   <= ahb_haddr[4:2];
    end
  end

  // Transfer dispatch
  state_t     state;
  state_t     next_state;
  state_t     dispatch_state;
  logic       from_live;
  logic       src_bad;
  logic       src_core;
  logic       src_id_read;
  logic       src_write;
  logic [2:0] src_index;
  logic       dispatch;

  assign from_live   = (state == S_IDLE) | (state == S_ERROR2);
  assign src_bad     = from_live ? live_bad : cap_bad;
  assign src_core    = from_live ? live_core : cap_core;
  assign src_id_read = from_live ? live_id_read : cap_id_read;
  assign src_write   = from_live ? ahb_hwrite : cap_write;
  assign src_index   = from_live ? ahb_haddr[4:2] : cap_index;

  // Write data arrives in the data phase, so a write from the live address
  // phase waits one cycle before it raises the request.
  always_comb begin
    dispatch_state = S_IDLE;
    if (src_bad) begin
      dispatch_state = S_ERROR1;
    end else if (src_core & core_rst_fab) begin
      dispatch_state = S_ERROR1;
    end else if (src_core & ~ack_sync & ~(from_live & src_write)) begin
      dispatch_state = S_BUSY;
    end else if (src_core) begin
      dispatch_state = S_WAIT;
    end
  end

  assign dispatch = (from_live & taken & ~fab_rst) | ((state == S_HOLD) & ~fab_rst);

  always_comb begin
    next_state = state;
    case (state)
      S_IDLE, S_ERROR2: begin
        if (taken & fab_rst) begin
          next_state = S_HOLD;
        end else if (taken) begin
          next_state = dispatch_state;
        end else begin
          next_state = S_IDLE;
        end
      end
      S_ERROR1: begin
        next_state = S_ERROR2;
      end
      S_HOLD: begin
        if (!fab_rst) begin
          next_state = dispatch_state;
        end
      end
      S_WAIT: begin
        if (core_rst_fab) begin
          next_state = S_ERROR1;
        end else if (!ack_sync) begin
          next_state = S_BUSY;
        end
      end
      S_BUSY: begin
        if (core_rst_fab) begin
          next_state = S_ERROR1;
        end else if (ack_sync) begin
          next_state = S_IDLE;
        end
      end
      default: begin
        next_state = S_IDLE;
      end
    endcase
  end

  // The port reset, not fab_rst, clears these flops, so that a transfer whose
  // address phase ends while fab_rst is still releasing is kept and answered
  // once it has ended. hresetn is released synchronously to hclk, as AHB requires.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= S_IDLE;
      req           <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= next_state;
      req           <= next_state == S_BUSY;
      ahb_hreadyout <= (next_state == S_IDLE) | (next_state == S_ERROR2);
      ahb_hresp     <= (next_state == S_ERROR1) | (next_state == S_ERROR2);
    end
  end

  // Request holding register
  logic        hold_load;
  logic        hold_clk;
  logic        hold_write;
  logic [2:0]  hold_index;
  logic [3:0]  hold_data;

  // The register loads wherever a request may rise next, with fab_rst left out,
  // and never while the request is high. The hresetn port falls asynchronously into
  // the state flops above, so for one edge they can hold a mix of reset and next
  // values; the request flop then decides, and a high request always keeps the
  // data it was raised with.
  logic load_from_dispatch;
  logic load_from_wait;

  assign load_from_dispatch = ((from_live & taken) | (state == S_HOLD)) & (dispatch_state == S_BUSY);
  assign load_from_wait     = (state == S_WAIT) & ~core_rst_fab & ~ack_sync;
  assign hold_load          = (load_from_dispatch | load_from_wait) & ~req;

  clock_gate_keep u_hold_gate (
    .clk       (hclk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= src_write;
    hold_index <= src_index;
    hold_data  <= ahb_hwdata[3:0];
  end

  // Read data
  logic [31:0] rsp_data;
  logic [31:0] rdata_next;

  always_comb begin
    rdata_next = '0;
    if ((state == S_BUSY) & (next_state == S_IDLE) & ~hold_write) begin
      rdata_next = rsp_data;
    end else if (dispatch & (dispatch_state == S_IDLE) & src_id_read) begin
      rdata_next = ID_VALUE;
    end
  end

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

  // Core-side handshake
  logic armed;
  logic access;

  // core_rst combines several flops, so it is registered once before it crosses.
  // armed is low until the request has been seen low after a core reset.
  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      armed <= armed | ~req_sync;
      ack   <= armed & req_sync;
    end
  end

  assign access = armed & req_sync & ~ack;

  // Core registers
  logic        ctrl_write;
  logic        err_write;
  logic [3:0]  err_clear;
  logic [3:0]  err_set;
  logic [3:0]  err;
  logic [5:0]  err_wave;
  logic [31:0] done_count;

  assign ctrl_write = access & hold_write & (hold_index == INDEX_CTRL);
  assign err_write  = access & hold_write & (hold_index == INDEX_ERR);
  assign err_clear  = err_write ? hold_data[3:0] : 4'd0;
  assign err_set    = {ev_credit_err, ev_axi_err, ev_last_err, ev_desc_err};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl_enable <= 1'b1;
    end else if (ctrl_write) begin
      ctrl_enable <= hold_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      err <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_wave <= '0;
    end else if (ev_desc_err | ev_last_err) begin
      err_wave <= ev_front_wave;
    end else if (ev_axi_err) begin
      err_wave <= ev_axi_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      done_count <= '0;
    end else if (ev_done) begin
      done_count <= done_count + 32'd1;
    end
  end

  // Read mux and response holding register
  logic [31:0] read_value;
  logic        rsp_clk;

  always_comb begin
    read_value = '0;
    case (hold_index)
      INDEX_CTRL: begin
        read_value[0] = ctrl_enable;
      end
      INDEX_STATUS: begin
        read_value[0]    = open_count != 6'd0;
        read_value[13:8] = open_count;
      end
      INDEX_ERR: begin
        read_value[3:0] = err;
      end
      INDEX_WAVE: begin
        read_value[5:0] = err_wave;
      end
      INDEX_PARAM: begin
        read_value[11:0] = param_free;
      end
      INDEX_POS: begin
        read_value[9:0] = pos_free;
      end
      INDEX_DONE: begin
        read_value = done_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  clock_gate_keep u_rsp_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= read_value;
  end

endmodule
