include = ["signoff/destage_lane.limits.toml", "signoff/destage_lane.shared.toml"]
design = "designs/eco_lane.json"

# The signed-off lane that the rehearsal changes.
[vars]
base = "build/base/destage_lane"

# The rehearsal of a metal-only change on the lane: RTL patched by
# tests/cases/eco/lane_parity_error.patch, built by make eco-lane.
[files]
synth = "build/eco_lane/synth.v"
odb = "build/eco_lane/final.odb"
gds = "build/eco_lane/final.gds"

# Cells, places and fill stay those of the base, so only metal and vias
# change.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
