include = ["signoff/destage_top.limits.toml", "signoff/destage_top.shared.toml"]
design = "designs/eco_top.json"

# The signed-off top that the rehearsal changes, and the lane whose views and
# GDS it reads.
[vars]
base = "build/base/destage_top"
lane_views = "build/base/destage_lane"
# The lane's own sign-off, which shows its GDS clean for the top's levels and
# LVS checks.
lane_report = "build/base/signoff/destage_lane/report.json"

# The rehearsal of a metal-only change on the top: RTL patched by
# tests/cases/eco/top_idcode_version.patch, built by make eco-top.
[files]
synth = "build/eco_top/synth.v"
odb = "build/eco_top/final.odb"
gds = "build/eco_top/final.gds"

# Cells, places and fill stay those of the base, so only metal and vias
# change.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
