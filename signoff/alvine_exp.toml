include = "signoff/alvine_exp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alvine_exp.v"
def = "build/pnr/8_final.def"
gds = "build/pnr/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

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
