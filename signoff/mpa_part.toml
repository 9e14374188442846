include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml"]
design = "designs/mpa_part.json"

[files]
synth = "build/mpa_part/synth/netlist.v"
def = "build/mpa_part/route.def"
gds = "build/mpa_part/final.gds"
