// Format packer (E2 and E3): one converter per lane, two register stages
module exp_packer #(
  parameter int PACK_LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     e1_valid,
  input  logic [2:0]               e1_format,
  input  logic [PACK_LANES*32-1:0] e1_lanes,

  output logic [PACK_LANES*32-1:0] e3_lanes
);

  logic e2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  // Stage clocks
  logic clk_e2;
  logic clk_e3;

  clock_gate_keep u_e2_gate (
    .clk       (clk),
    .enable    (e1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_e2)
  );

  clock_gate_keep u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_e3)
  );

  // Lanes
  for (genvar l = 0; l < PACK_LANES; l++) begin : g_lane
    exp_convert u_convert (
      .clk_e2 (clk_e2),
      .clk_e3 (clk_e3),
      .format (e1_format),
      .value  (e1_lanes[32*l +: 32]),
      .result (e3_lanes[32*l +: 32])
    );
  end

endmodule
