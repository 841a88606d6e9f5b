include = ["signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_v21"
design = "eco/err_first/design.json"

# Release 2.1 of the base revision: ERR_WAVE keeps the first error and its kind, made on spare
# cells of the 2.0 base in the metal layers alone
[files]
synth = "build/v21/synth/alvine_exp.v"
def = "build/v21/base/8_final.def"
gds = "build/v21/base/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against the 2.0 base: every cell, fill and decap in its place, the tree, the ports and pins, and
# the masks that the fix's wires on M2 to M4 leave alone. A via counts on both its layers, so
# M5 holds the vias from M4 up as well. M1 is not listed, because the sign-off command counts each
# via from M1 to M2 with M1 and every pin that the fix joins needs one; the project's mask check
# (eco/err_first/check_masks.py) holds the M1 shapes themselves.
[frozen]
start = "build/v20/base/8_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9"]
reason = "release 2.1 is a metal-only fix on spare cells, with its wires held to M2 to M4 and their vias (Alvine-EXP specification, section Release 2.1: first error in ERR_WAVE)"

# The fix takes spare cells that are placed already, so no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the nets whose pins the fix changes are routed again: the 21 new nets, the 17 nets that it
# taps or moves pins on, the four tie nets it cuts spares from and the two spare flops' scan nets
[[goal]]
figure = "nets_rerouted"
max = 46

# The fix's new endpoints of the request holding register: the err_wave flops and the two spare
# flops that hold KIND read err_write and hold_data through the spare gates
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_index", "u_regs.hold_data"]
to = ["u_regs.err_wave", "spare_67_flop", "spare_68_flop"]
reason = "the request holding register loads at the hclk edge that raises the request and is read only in the one clk cycle where the synchronized request first appears, two clk edges or more after the load; outside that cycle err_write is low and the hold_data terms cannot change the result (Alvine-EXP specification, sections Resets and Release 2.1: first error in ERR_WAVE)"
