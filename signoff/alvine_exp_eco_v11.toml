include = ["signoff/alvine_exp_eco.limits.toml", "signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_eco_v11"
design = "eco/axi_valids/design.json"

# Release 1.1 of the I/O ECO revision, made from its 1.0 final layout by eco/axi_valids
[files]
synth = "build/v11/synth/alvine_exp.v"
def = "build/v11/eco/8_final.def"
gds = "build/v11/eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against the 1.0 final layout: every cell, pin and clock cell stays; only new cells are placed,
# and the logic changes by the patch
[frozen]
start = "build/eco/8_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 gates axi_awvalid and axi_wvalid with the drain reset synchronizer's output (Alvine-EXP specification, section Release 1.1: AXI4 valids in power-on reset)"

# Two gates, their branch of drain_rst_n and its repeater; nothing resized or moved
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
