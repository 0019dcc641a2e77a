# Sign-off configuration of the 1.485 GHz grade: release 1.3's function with the reset crossing
# repaired, in a new layout of release 1.0's outline by the grade flow. The specification's limits
# are release 1.0's, from the locked file.
include = ["signoff/tce.limits.toml", "signoff/tce_std.common.toml"]
design = "$build/design.json"

# Build products of the grade's spare stage, which starts from the grade's flow in build/std, and
# release 1.0's final layout, whose ports, pins and outline releases 1.1 to 1.3 keep and the grade
# must match pin for pin
[vars]
build = "build/std/spares"
start = "build/flow"

# files.synth is the patched RTL synthesized at the grade's period, against which equiv proves the
# final netlist.
[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"

# A drop-in for releases 1.0 to 1.3 in the SoC row: the same ports, pin shapes, pin order and outline
[frozen]
start = "$start/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the same macro at the same speed, whose cells, clock tree and wiring are all new, placed in the SoC row where releases 1.0 to 1.3 stand"
