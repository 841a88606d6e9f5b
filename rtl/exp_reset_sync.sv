// Reset synchronizer, asserted asynchronously and released after two edges
module exp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_n     <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_n     <= 1'b1;
      sync_rst_n <= meta_n;
    end
  end

endmodule
