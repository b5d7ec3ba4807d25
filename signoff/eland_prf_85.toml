include = ["signoff/eland_prf_85.limits.toml", "signoff/eland_prf_sources.toml", "signoff/eland_prf_common.toml"]
design = "design_85.json"
patience = 4

[files]
synth = "build/synth/eland_prf.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clock_85.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

