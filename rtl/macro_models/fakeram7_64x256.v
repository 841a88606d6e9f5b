// Simulation model of the fakeram7_64x256 macro, with overwriting writes
//
// The kit ships only an empty stub for this macro. We keep the kit's read
// behaviour (old word on a write, unknown output while ce_in is low, whole
// array lost on an unknown write or address) so that a design which relies on
// the output holding fails in simulation.
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];

  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 64; row = row + 1)
          mem[row] <= 256'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
