# Sign-off configuration of release 1.1: the frame statistics ECO on the routed layout of release 1.0.
# The specification's limits come from the locked file, unchanged.
include = ["signoff/tce.limits.toml", "signoff/tce.common.toml", "signoff/tce_frame_stats.except.toml"]
design = "$build/design.json"

# Build products of the ECO, and the release build it starts from
[vars]
build = "build/frame_stats"
release = "build/flow"

[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"

# The ECO keeps the macro's boundary and every start cell where it was.
[frozen]
start = "$release/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flops of the frame statistics join the clock tree on leaves of clk, and the gates that fed only the old inputs of the changed registers are removed; signoff/tce_frame_stats.except.toml lists both"

# Targets of the ECO, set from the plan of the patched synthesis before the layout run
# (eco/frame_stats/cones.py): 743 cells to add (599 gates and 144 flops) and 205 start gates that
# the rewiring leaves without loads. Repair may add a hold buffer on each of the 144 new chain links
# and a quarter of the plan again for setup and slew, so at most 1,100 cells are added. No start
# cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 205
