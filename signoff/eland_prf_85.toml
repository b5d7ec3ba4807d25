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

# The paths from the configuration registers into the banks are timed over two cycles, which rests on
# this checker: the bench again with it bound into the design.
[[extra_bench]]
top = "eland_tb"
files = ["model/eland_model.sv", "tb/eland_bench_if.sv", "tb/eland_bench_pkg.sv", "tb/eland_config_checker.sv", "tb/eland_config_bind.sv", "tb/eland_tb.sv"]
plusargs = ["+test=workload", "+test=control", "+test=review"]
timescale = "1ns/1ps"

