# Laburnum-XRU release 1.2: metal-only change 1 on the release 1.1 layout
include = ["signoff/xru.limits.toml", "signoff/xru-common.toml"]
design = "build/eco1/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth/xru.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

# Base layers, placement, clock tree and pins of release 1.1
[frozen]
start = "$flow/results/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
# The touched nets route on M2 to M4. The layers above change where the router moves a
# neighbour or a touched net leaves its old wire there (up to M7 with the committed patch).
layers = ["M8", "M9", "V7", "V8"]
# The two new registers stand on spare flip-flops, whose clock pins leave their tie cells for the
# nearest core_clk leaf: the clock tree gains these two sinks and nothing else.
except = ["spare_00_00_flop_0", "spare_01_03_flop_1"]
reason = "the change is made on spare cells in the metal layers alone; two spare flip-flops join core_clk leaves for the new registers"

# Metal-only change: no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power: the bench's workload run, which here reads the patched copy's cases
[power]
mode = "func"
workload = "test=workload,case_root=cases"
