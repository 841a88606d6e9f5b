include = ["signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
name = "alvine_exp_v20"
design = "eco/axi_valids/design.json"

# Release 2.0 of the base revision: release 1.1's patched RTL laid out again, with spare cells
# and decap
[files]
synth = "build/v11/synth/alvine_exp.v"
def = "build/v20/base/8_final.def"
gds = "build/v20/base/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alvine_exp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alvine_exp.shift.sdc"]
