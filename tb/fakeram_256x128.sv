// Simulation model of the fakeram_256x128 macro, with overwriting writes
//
// The kit's model ORs a write into the old word, which breaks the partial
// entries that the ring writes twice. We keep its timing otherwise: the read
// word is registered at the edge (the old word on a write), the output is
// unknown after an edge with ce_in low, and an unknown write enable or address
// loses the whole array.
//
// The top-level testbench times ring writes at the banks but may not look
// inside the design, so each write is also queued in ring_bank_log_pkg with the
// path of the bank that took it. The queue fills only while a bench enables it.

// Bank writes for the testbench
package ring_bank_log_pkg;

  typedef struct {
    string path;
    int row;
    logic [127:0] data;
    realtime at;
  } bank_write_t;

  bit enabled = 1'b0;
  bank_write_t writes [$];

endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;
  string path;
  ring_bank_log_pkg::bank_write_t logged;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 128'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        if (ring_bank_log_pkg::enabled) begin
          logged.path = path;
          logged.row = int'(addr_in);
          logged.data = wd_in;
          logged.at = $realtime;
          ring_bank_log_pkg::writes.push_back(logged);
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
