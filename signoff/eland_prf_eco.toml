include = ["signoff/eland_prf.limits.toml", "signoff/eland_prf_sources.toml", "signoff/eland_prf_common.toml"]
design = "design_eco.json"
patience = 4

[files]
synth = "build/eco/synth/eland_prf.v"
def = "build/eco/flow/results/final.def"
gds = "build/eco/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clock_75.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO revision is a metal-only change of the base revision's routed layout: every cell, tap and
# filler stays where it is, the clock tree keeps its cells and sinks, and met5 and via4 stay.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["met5", "via4"]
