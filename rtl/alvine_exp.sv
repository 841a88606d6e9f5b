// Alvine-EXP export unit of one shader engine. The top holds the reset
// synchronizers of both clocks and connects the pipeline: input stage, issue and
// swizzle, packer, compaction, then the ring, color and AXI back ends, with the
// sequencer beside the issue stage and the AHB-Lite registers on hclk.
module alvine_exp #(
  parameter int PACK_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [511:0] rf_data,
  input  logic [61:0]  rf_desc,
  input  logic [3:0]   rf_mask,
  input  logic         rf_last,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_pos,
  input  logic [10:0]  ring_req_index,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [255:0] ring_rsp_data,

  output logic         done_valid,
  output logic [5:0]   done_wave,
  output logic [1:0]   done_type,
  output logic [10:0]  done_base,
  output logic         done_error,
  input  logic         cred_param_valid,
  input  logic [5:0]   cred_param_count,
  input  logic         cred_pos_valid,
  input  logic [5:0]   cred_pos_count,

  output logic         col_valid,
  output logic [255:0] col_data,
  output logic [2:0]   col_target,
  output logic [5:0]   col_wave,
  output logic         col_last,
  input  logic         col_credit,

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

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core domain resets
  logic core_port_rst_n;
  logic core_sync_rst_n;
  logic core_rst_async_n;
  logic core_run_seen;
  logic core_rst_seen;
  logic drain_rst_n;
  logic drain_rst;
  logic drain_busy;
  logic core_rst;

  assign core_port_rst_n = rst_n & por_n;

  exp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (core_port_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  exp_reset_sync u_drain_reset_sync (
    .clk         (clk),
    .async_rst_n (por_n),
    .sync_rst_n  (drain_rst_n)
  );

  // The AXI drain runs through the core reset, so it sees rst_n through a plain
  // synchronizer on both edges and never samples an asynchronous assertion.
  exp_sync u_core_rst_seen_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run_seen)
  );

  assign core_rst_seen = ~core_run_seen;

  // The core domain stays in reset until both synchronizers have released and
  // the drain has ended, and the ready ports are gated by the same signal.
  assign drain_rst        = ~drain_rst_n;
  assign core_rst_async_n = core_sync_rst_n & ~core_rst_seen & ~drain_busy;
  assign core_rst         = ~core_rst_async_n;

  // Fabric domain reset
  logic fab_rst_n;
  logic fab_rst;

  exp_reset_sync u_fab_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (fab_rst_n)
  );

  assign fab_rst = ~fab_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Input stage to issue
  logic         ctrl_enable;
  logic         head_valid;
  logic         head_pop;
  logic [511:0] head_data;
  logic [3:0]   head_mask;
  logic [61:0]  head_desc;
  logic         head_first;
  logic         head_last;
  logic         head_illegal;
  logic         head_two_pass;
  logic [6:0]   head_entries;
  logic         ev_desc_err;
  logic         ev_last_err;
  logic [5:0]   ev_front_wave;

  exp_input #(
    .PACK_LANES (PACK_LANES)
  ) u_input (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .core_rst_async_n (core_rst_async_n),
    .ctrl_enable      (ctrl_enable),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_data          (rf_data),
    .rf_desc          (rf_desc),
    .rf_mask          (rf_mask),
    .rf_last          (rf_last),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_data        (head_data),
    .head_mask        (head_mask),
    .head_desc        (head_desc),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_illegal     (head_illegal),
    .head_two_pass    (head_two_pass),
    .head_entries     (head_entries),
    .ev_desc_err      (ev_desc_err),
    .ev_last_err      (ev_last_err),
    .ev_front_wave    (ev_front_wave)
  );

  // Issue, allocation and swizzle (E1)
  logic                     alloc_req;
  logic [1:0]               alloc_type;
  logic [6:0]               alloc_entries;
  logic                     alloc_illegal;
  logic [5:0]               alloc_wave;
  logic                     alloc_grant;
  logic [4:0]               alloc_tag;
  logic [10:0]              alloc_base;
  logic                     drop_done;
  logic [4:0]               drop_tag;
  logic                     col_ready_e1;
  logic                     col_issue_e1;
  logic                     mem_ready_e1;
  logic                     mem_issue_e1;
  logic                     e1_valid;
  logic [PACK_LANES*32-1:0] e1_lanes;
  logic [2:0]               e1_format;
  logic [1:0]               e1_type;
  logic [4:0]               e1_tag;
  logic [5:0]               e1_wave;
  logic [2:0]               e1_target;
  logic [31:0]              e1_addr;
  logic [10:0]              e1_base;
  logic [2:0]               e1_kept;
  logic [4:0]               e1_size;
  logic                     e1_first;
  logic                     e1_last;
  logic [9:0]               e1_offset;
  logic [3:0]               e1_mask;
  logic                     e1_half;

  exp_swizzle #(
    .PACK_LANES (PACK_LANES)
  ) u_swizzle (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_data     (head_data),
    .head_mask     (head_mask),
    .head_desc     (head_desc),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_illegal  (head_illegal),
    .head_two_pass (head_two_pass),
    .head_entries  (head_entries),
    .alloc_req     (alloc_req),
    .alloc_type    (alloc_type),
    .alloc_entries (alloc_entries),
    .alloc_illegal (alloc_illegal),
    .alloc_wave    (alloc_wave),
    .alloc_grant   (alloc_grant),
    .alloc_tag     (alloc_tag),
    .alloc_base    (alloc_base),
    .drop_done     (drop_done),
    .drop_tag      (drop_tag),
    .col_ready_e1  (col_ready_e1),
    .col_issue_e1  (col_issue_e1),
    .mem_ready_e1  (mem_ready_e1),
    .mem_issue_e1  (mem_issue_e1),
    .e1_valid      (e1_valid),
    .e1_lanes      (e1_lanes),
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
    .e1_half       (e1_half)
  );

  // Export sequencer
  logic        ring_done;
  logic [4:0]  ring_done_tag;
  logic        col_done;
  logic [4:0]  col_done_tag;
  logic        mem_done;
  logic [4:0]  mem_done_tag;
  logic        mem_done_error;
  logic [5:0]  open_count;
  logic [11:0] param_free;
  logic [9:0]  pos_free;
  logic        ev_done;
  logic        ev_axi_err;
  logic [5:0]  ev_axi_wave;
  logic        seq_credit_err;

  exp_sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .alloc_req        (alloc_req),
    .alloc_type       (alloc_type),
    .alloc_entries    (alloc_entries),
    .alloc_illegal    (alloc_illegal),
    .alloc_wave       (alloc_wave),
    .alloc_grant      (alloc_grant),
    .alloc_tag        (alloc_tag),
    .alloc_base       (alloc_base),
    .drop_done        (drop_done),
    .drop_tag         (drop_tag),
    .ring_done        (ring_done),
    .ring_done_tag    (ring_done_tag),
    .col_done         (col_done),
    .col_done_tag     (col_done_tag),
    .mem_done         (mem_done),
    .mem_done_tag     (mem_done_tag),
    .mem_done_error   (mem_done_error),
    .done_valid       (done_valid),
    .done_wave        (done_wave),
    .done_type        (done_type),
    .done_base        (done_base),
    .done_error       (done_error),
    .cred_param_valid (cred_param_valid),
    .cred_param_count (cred_param_count),
    .cred_pos_valid   (cred_pos_valid),
    .cred_pos_count   (cred_pos_count),
    .open_count       (open_count),
    .param_free       (param_free),
    .pos_free         (pos_free),
    .ev_done          (ev_done),
    .ev_axi_err       (ev_axi_err),
    .ev_axi_wave      (ev_axi_wave),
    .ev_credit_err    (seq_credit_err)
  );

  // Format packer (E2, E3)
  logic [PACK_LANES*32-1:0] e3_lanes;

  exp_packer #(
    .PACK_LANES (PACK_LANES)
  ) u_packer (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .e1_valid  (e1_valid),
    .e1_format (e1_format),
    .e1_lanes  (e1_lanes),
    .e3_lanes  (e3_lanes)
  );

  // Compaction (E4, E5)
  logic         cp_valid;
  logic [1:0]   cp_type;
  logic [4:0]   cp_tag;
  logic [5:0]   cp_wave;
  logic [2:0]   cp_target;
  logic [31:0]  cp_addr;
  logic         cp_first;
  logic         cp_last;
  logic [3:0]   cp_slot_valid;
  logic [43:0]  cp_slot_entry;
  logic [511:0] cp_slot_data;
  logic [3:0]   cp_slot_full;
  logic [63:0]  cp_slot_strb;

  exp_compact #(
    .PACK_LANES (PACK_LANES)
  ) u_compact (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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
    .cp_valid      (cp_valid),
    .cp_type       (cp_type),
    .cp_tag        (cp_tag),
    .cp_wave       (cp_wave),
    .cp_target     (cp_target),
    .cp_addr       (cp_addr),
    .cp_first      (cp_first),
    .cp_last       (cp_last),
    .cp_slot_valid (cp_slot_valid),
    .cp_slot_entry (cp_slot_entry),
    .cp_slot_data  (cp_slot_data),
    .cp_slot_full  (cp_slot_full),
    .cp_slot_strb  (cp_slot_strb)
  );

  // Ring write and read port
  exp_ring u_ring (
    .clk              (clk),
    .rst              (core_rst),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .cp_valid         (cp_valid),
    .cp_type          (cp_type),
    .cp_tag           (cp_tag),
    .cp_last          (cp_last),
    .cp_slot_valid    (cp_slot_valid),
    .cp_slot_entry    (cp_slot_entry),
    .cp_slot_data     (cp_slot_data),
    .ring_req_valid   (ring_req_valid),
    .ring_req_ready   (ring_req_ready),
    .ring_req_pos     (ring_req_pos),
    .ring_req_index   (ring_req_index),
    .ring_rsp_valid   (ring_rsp_valid),
    .ring_rsp_ready   (ring_rsp_ready),
    .ring_rsp_data    (ring_rsp_data),
    .ring_done        (ring_done),
    .ring_done_tag    (ring_done_tag)
  );

  // Color link
  logic col_credit_err;

  exp_color u_color (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cp_valid      (cp_valid),
    .cp_type       (cp_type),
    .cp_tag        (cp_tag),
    .cp_wave       (cp_wave),
    .cp_target     (cp_target),
    .cp_last       (cp_last),
    .cp_slot_valid (cp_slot_valid),
    .cp_slot_entry (cp_slot_entry),
    .cp_slot_data  (cp_slot_data),
    .cp_slot_full  (cp_slot_full),
    .col_issue_e1  (col_issue_e1),
    .col_ready_e1  (col_ready_e1),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_target    (col_target),
    .col_wave      (col_wave),
    .col_last      (col_last),
    .col_credit    (col_credit),
    .col_done      (col_done),
    .col_done_tag  (col_done_tag),
    .ev_credit_err (col_credit_err)
  );

  // Burst coalescer and AXI write master
  exp_coalesce u_coalesce (
    .clk            (clk),
    .rst            (core_rst),
    .drain_rst      (drain_rst),
    .core_rst_seen  (core_rst_seen),
    .scan_en        (scan_en),
    .cp_valid       (cp_valid),
    .cp_type        (cp_type),
    .cp_tag         (cp_tag),
    .cp_addr        (cp_addr),
    .cp_last        (cp_last),
    .cp_slot_valid  (cp_slot_valid),
    .cp_slot_entry  (cp_slot_entry),
    .cp_slot_data   (cp_slot_data),
    .cp_slot_full   (cp_slot_full),
    .cp_slot_strb   (cp_slot_strb),
    .mem_issue_e1   (mem_issue_e1),
    .mem_ready_e1   (mem_ready_e1),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .mem_done       (mem_done),
    .mem_done_tag   (mem_done_tag),
    .mem_done_error (mem_done_error),
    .drain_busy     (drain_busy)
  );

  // Registers
  exp_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fab_rst       (fab_rst),
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ev_desc_err   (ev_desc_err),
    .ev_last_err   (ev_last_err),
    .ev_front_wave (ev_front_wave),
    .ev_axi_err    (ev_axi_err),
    .ev_axi_wave   (ev_axi_wave),
    .ev_credit_err (seq_credit_err | col_credit_err),
    .ev_done       (ev_done),
    .open_count    (open_count),
    .param_free    (param_free),
    .pos_free      (pos_free),
    .ctrl_enable   (ctrl_enable)
  );

endmodule
