# Macros, benches, scan insertion, allowances and crossings shared by every sign-off configuration

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

# Directed cases: the protocol models' counterexamples, the second review's cases
# and sharper tests for mutants that the main bench let through
[[extra_bench]]
top = "alvine_exp_directed_tb"
files = ["tb/alvine_exp_tb_pkg.sv", "tb/alvine_exp_directed_tb.sv"]
plusargs = ["+test=credit_hold", "+test=w_first", "+test=done_timing", "+test=unaligned", "+test=axi_reset", "+test=por_ahb", "+test=fp16_merge", "+test=mem_stall"]
timescale = "1ns/1ps"

# Scan flops and chains are put in by the layout flow after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; the RTL declares the scan ports, with scan_out tied low"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst writes one 64-byte line as two 32-byte INCR beats, so AWLEN is 1, AWSIZE is 5, AWBURST is INCR and the address is 64-byte aligned (Alvine-EXP interface, section AXI4 write master)"

[[allow]]
what = "constant_output"
names = ["done_base[0]", "done_base[1]"]
reason = "an export takes whole four-entry granules, so the allocation pointer and every ring export's first entry are multiples of 4, and other exports report 0 (Alvine-EXP specification, section Memories)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable fields are CTRL.ENABLE in bit 0 and the ERR bits 3 to 0, and bits that the register table does not list ignore writes (Alvine-EXP interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both taken and IDLE and BUSY both get a zero-wait OKAY, so HTRANS[1] alone decides (Alvine-EXP interface, section AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "OKAY and EXOKAY are success and SLVERR and DECERR are errors, so BRESP[1] alone decides (Alvine-EXP interface, section AXI4 write master)"

[[allow]]
what = "unread_input"
names = ["ring_req_index[0]"]
reason = "a read names an even entry index and returns that entry and the next, so bit 0 is ignored (Alvine-EXP interface, section Ring read port)"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack", "u_regs.core_rst_q"]
reason = "request, acknowledge and the registered core reset of the register handshake each leave one flop and enter a plain two-flop synchronizer in the other clock (Alvine-EXP specification, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_index", "u_regs.hold_data"]
to = ["u_regs.ctrl_enable", "u_regs.err", "u_regs.rsp_data"]
reason = "the request holding register loads at the hclk edge that raises the request and is read only in the one clk cycle where the synchronized request first appears, two clk edges or more after the load (Alvine-EXP specification, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_data"]
to = ["u_regs.ahb_hrdata"]
reason = "the response holding register loads at the clk edge that raises the acknowledge and is taken into HRDATA only when the synchronized acknowledge ends the transfer, and it cannot load again until the request has fallen (Alvine-EXP specification, section Resets)"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_rst_seen_sync.meta"]
reason = "the AXI drain sees rst_n as data through a plain two-flop synchronizer, on its assertion and its release, so the drain never samples an asynchronous assertion (Alvine-EXP specification, section AXI reset drain)"

# Reset synchronizers are off the scan chains and shift holds the resets
# inactive, so these entries are for the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "rst_n AND por_n is asserted asynchronously and released through the core reset synchronizer (Alvine-EXP specification, section Resets)"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_drain_reset_sync.meta_n", "u_drain_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "the power-on reset clears the AXI drain state through a reset synchronizer of its own (Alvine-EXP specification, section AXI reset drain)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fab_reset_sync.meta_n", "u_fab_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through the fabric reset synchronizer (Alvine-EXP specification, section Resets)"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.state", "u_regs.req", "u_regs.ahb_hreadyout", "u_regs.ahb_hresp"]
modes = ["func"]
reason = "the AHB slave's state flops take the hresetn port as a synchronous clear, so that an address phase in the first cycle after release is kept; the release is synchronous to hclk as AHB-Lite requires and is timed. The asynchronous fall can leave these flops a mix of reset and next values for one edge. That is harmless because the request holding register never loads while the request is high, so a request keeps the data it was raised with, and the next edge clears every flop since hresetn lasts at least 2 hclk cycles (Alvine-EXP specification, section Resets)"
