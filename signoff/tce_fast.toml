# Sign-off configuration of release 1.4, the 1.6335 GHz speed grade: release 1.3's function in a new
# layout of release 1.0's outline. The specification's limits come from the locked file.
include = ["signoff/tce_fast.limits.toml", "signoff/tce_fast.common.toml"]
design = "$build/design.json"

# Build products of the grade's spare stage, which starts from the grade's flow in build/fast, and
# release 1.3's final layout, which the grade must replace pin for pin
[vars]
build = "build/fast/spares"
start = "build/stall"

# files.synth is the patched RTL synthesized at the grade's period, against which equiv proves the
# final netlist.
[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"

# A drop-in for release 1.3 in the SoC row: the same ports, pin shapes, pin order and outline
[frozen]
start = "$start/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a second speed grade of the same macro, whose cells, clock tree and wiring are all new, placed in the SoC row where release 1.3 stands"
