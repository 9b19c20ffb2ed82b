include = ["signoff/destage_top.limits.toml", "signoff/destage_top.shared.toml"]
design = "design.json"

# Views of the routed lane. An early run can point this at a view of the placed lane.
[vars]
lane_views = "build/destage_lane"
# The lane's own sign-off, which shows its GDS clean for the top's levels and
# LVS checks.
lane_report = "build/signoff/destage_lane/report.json"

# Revision 1.3: rtl/ on release 1.2's layouts by the metal-only ECO stage
# (flow/eco.mk). The base is release 1.2's, rebuilt from its RTL.
[files]
synth = "build/destage_top/synth.v"
odb = "build/destage_top/final.odb"
gds = "build/destage_top/final.gds"

# Cells, places and fill stay those of the base, so only metal and vias
# change.
[frozen]
start = "build/base/destage_top/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
