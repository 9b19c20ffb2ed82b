include = ["signoff/destage_top.limits.toml", "signoff/destage_top.shared.toml"]
design = "design.json"

# Views of the routed lane. An early run can point this at a view of the placed lane.
[vars]
lane_views = "build/destage_lane"
# The lane's own sign-off, which shows its GDS clean for the top's levels and
# LVS checks.
lane_report = "build/signoff/destage_lane/report.json"

[files]
synth = "build/destage_top/synth.v"
odb = "build/destage_top/final.odb"
gds = "build/destage_top/final.gds"
