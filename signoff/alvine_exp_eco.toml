include = ["signoff/alvine_exp_eco.limits.toml", "signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_eco"
design = "design.json"

# I/O ECO revision, made from the base's final layout by eco/eco.mk
[files]
synth = "build/synth/alvine_exp.v"
def = "build/eco/8_final.def"
gds = "build/eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against the base's final layout
# The pin order is not kept, because the AXI4 pins now stand next to col_credit at the foot of the
# color link. Every other pin keeps its shape and place under pins.
[frozen]
start = "build/pnr/8_final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins"]
except = ["axi_*"]
reason = "the top's revised floorplan moves the AXI4 port from the south edge to the east edge, below the color link (Alvine-EXP specification, section I/O ECO revision)"

# At most 3% of the base's instances may be added or moved. The base's count is the ECO's placed
# cells less those added and plus those removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
