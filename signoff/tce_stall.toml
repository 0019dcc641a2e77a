# Sign-off configuration of release 1.3: the ingress stall flag, a metal-only fix made from release
# 1.2's spare cells. The specification's limits come from the locked file, unchanged. The modes and
# crossings are release 1.2's with release 1.3's constraints, which add the stall flag's snapshot to
# the held STATUS data; the files shared by releases 1.0 to 1.2 stay as they are.
include = ["signoff/tce.limits.toml", "signoff/tce_stall.common.toml", "signoff/tce_stall.except.toml"]
design = "$build/design.json"

# Build products of the stall stage, and the release 1.2 build it starts from
[vars]
build = "build/stall"
start = "build/spares"

# files.synth is the patched RTL synthesized anew, against which equiv proves the final netlist.
[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"

# Only metal and via masks may change: every cell and fill cell stays where release 1.2 put it, and
# every wire of every layer stays, except the used spares and the nets that the fix changes.
[frozen]
start = "$start/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: the used spares are reconnected, their tie nets lose the pins that now carry the fix, the tapped nets gain a branch and keep their wiring, and a few nets that lose a pin are rerouted whole; signoff/tce_stall.except.toml lists them"

# No cell is added, removed, moved or resized. The most nets that may be rerouted comes from the plan,
# in signoff/tce_stall.except.toml.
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
max = 0
