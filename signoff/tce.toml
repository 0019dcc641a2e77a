# Sign-off configuration of the tce macro. The specification's limits come from the locked file.
include = ["signoff/tce.limits.toml", "signoff/tce.common.toml"]
design = "design.json"

# Build products of the flow; -D build=FOLDER judges another build
[vars]
build = "build/flow"

[files]
synth = "$build/synth/tce.v"
def = "$build/eco/final.def"
gds = "$build/views/tce.gds"
