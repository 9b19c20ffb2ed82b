include = ["signoff/destage_lane.limits.toml", "signoff/destage_lane.shared.toml"]
design = "designs/destage_lane.json"

# Revision 1.3: rtl/ on release 1.2's layouts by the metal-only ECO stage
# (flow/eco.mk). The base is release 1.2's, rebuilt from its RTL.
[files]
synth = "build/destage_lane/synth.v"
odb = "build/destage_lane/final.odb"
gds = "build/destage_lane/final.gds"

# Cells, places and fill stay those of the base, so only metal and vias
# change.
[frozen]
start = "build/base/destage_lane/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
