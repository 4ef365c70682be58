# Laburnum-XRU sign-off: the flat block, both modes
include = ["signoff/xru.limits.toml", "signoff/xru-common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/xru.v"
def = "$flow/results/6_final.def"
gds = "$flow/results/6_final.gds"

# Power: the bench's workload run
[power]
mode = "func"
workload = "test=workload"
