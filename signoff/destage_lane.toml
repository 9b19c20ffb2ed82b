include = ["signoff/destage_lane.limits.toml", "signoff/destage_lane.shared.toml"]
design = "designs/destage_lane.json"

[files]
synth = "build/destage_lane/synth.v"
odb = "build/destage_lane/final.odb"
gds = "build/destage_lane/final.gds"
