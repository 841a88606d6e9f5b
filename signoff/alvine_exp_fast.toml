include = ["signoff/alvine_exp_fast.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_fast"
design = "fast/design.json"

# Release 3.0 of the base revision: the 1.1 GHz grade, release 2.1's function laid out again with a
# 909 ps core clock
[files]
synth = "build/v30/synth/alvine_exp.v"
def = "build/v30/base/8_final.def"
gds = "build/v30/base/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]

# Against release 2.1's base: the grade drops into the same place in the top's floorplan
[frozen]
start = "build/v21/base/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade takes the place of the 1.0 GHz part in the top's floorplan, so its outline, ports, pin shapes and pin order stay those of release 2.1's base revision (Alvine-EXP specification, section Release 3.0: the 1.1 GHz grade)"

# The first error's kind now comes from synthesis, so the request holding register has these
# endpoints besides those of every release
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_index", "u_regs.hold_data"]
to = ["u_regs.err_wave", "u_regs.err_kind"]
reason = "the request holding register loads at the hclk edge that raises the request and is read only in the one clk cycle where the synchronized request first appears, two clk edges or more after the load; outside that cycle err_write is low and the hold_data terms cannot change the result (Alvine-EXP specification, sections Resets and Release 2.1: first error in ERR_WAVE)"
