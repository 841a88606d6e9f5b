include = ["signoff/alvine_exp_eco.limits.toml", "signoff/alvine_exp_fast_eco.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_fast_eco"
design = "fast/design.json"

# Release 3.0 of the I/O ECO revision, made by the ECO's stages from the grade's base
[files]
synth = "build/v30/synth/alvine_exp.v"
def = "build/v30/eco/8_final.def"
gds = "build/v30/eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp_fast_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against the grade's base, as the I/O ECO of every release against its base
[frozen]
start = "build/v30/base/8_final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins"]
except = ["axi_*"]
reason = "the top's revised floorplan moves the AXI4 port from the south edge to the east edge, below the color link (Alvine-EXP specification, section I/O ECO revision)"

# At most 3% of the base's instances may be added or moved. The base's count is the ECO's placed
# cells less those added and plus those removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_index", "u_regs.hold_data"]
to = ["u_regs.err_wave", "u_regs.err_kind"]
reason = "the request holding register loads at the hclk edge that raises the request and is read only in the one clk cycle where the synchronized request first appears, two clk edges or more after the load; outside that cycle err_write is low and the hold_data terms cannot change the result (Alvine-EXP specification, sections Resets and Release 2.1: first error in ERR_WAVE)"
