include = ["signoff/alvine_exp_eco.limits.toml", "signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_eco_v20"
design = "eco/axi_valids/design.json"

# Release 2.0 of the I/O ECO revision, made by the ECO's stages from the 2.0 base
[files]
synth = "build/v11/synth/alvine_exp.v"
def = "build/v20/eco/8_final.def"
gds = "build/v20/eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against the 2.0 base, as the I/O ECO of release 1.0 against its base
[frozen]
start = "build/v20/base/8_final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins"]
except = ["axi_*"]
reason = "the top's revised floorplan moves the AXI4 port from the south edge to the east edge, below the color link (Alvine-EXP specification, section I/O ECO revision)"

# At most 3% of the base's instances may be added or moved. The base's count is the ECO's placed
# cells less those added and plus those removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
