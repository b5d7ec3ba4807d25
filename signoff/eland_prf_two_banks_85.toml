include = ["signoff/eland_prf_two_banks_85.limits.toml", "signoff/eland_prf_two_banks_sources.toml", "signoff/eland_prf_common.toml"]
design = "design_two_banks_85.json"
patience = 4

[files]
synth = "build/two_banks/synth/eland_prf.v"
def = "build/two_banks/flow/results/final.def"
gds = "build/two_banks/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clock_85.sdc", "constraints/func.sdc", "constraints/two_banks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
