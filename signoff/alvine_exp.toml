include = ["signoff/alvine_exp.limits.toml", "signoff/alvine_exp.common.toml"]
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
