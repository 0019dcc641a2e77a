# Sign-off configuration of release 1.2: spare cells in release 1.1's final layout, for metal-only
# fixes. The specification's limits come from the locked file, unchanged.
include = ["signoff/tce.limits.toml", "signoff/tce.common.toml", "signoff/tce_spares.except.toml"]
design = "$start/design.json"

# Build products of the spare stage, and the release 1.1 build it starts from
[vars]
build = "build/spares"
start = "build/frame_stats"

[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"

# The spares take sites that fill held. Every start cell, connection and wire stays, on every
# layer, except the spares' own nets and the clock leaves and scan enables that the spare flops join.
[frozen]
start = "$start/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the spare cells, their tie nets, and the clock leaves and scan enables that the spare flops join are the only changes; signoff/tce_spares.except.toml lists them"

# Targets of the stage, set from the plan (eco/spares/plan.py) before the layout run: 1,544 spare
# cells in 164 clusters, and 459 nets to route, which are 328 new tie nets and the 131 clock leaves
# and scan enables that the 112 spare flops join. No start cell moves, changes size or goes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1544

[[goal]]
figure = "nets_rerouted"
max = 459
