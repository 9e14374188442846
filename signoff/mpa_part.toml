include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml", "signoff/mpa_part.memories.toml", "signoff/mpa_part.modes.toml"]
design = "designs/mpa_part.json"

[files]
synth = "build/mpa_part/synth/netlist.v"
def = "build/mpa_part/route.def"
gds = "build/mpa_part/final.gds"

# release 2.0's workload power, 5.1% below release 1.1's sign-off figures
# (13.518 mW, 12.573 mW without the memories), as the slow-corner target of
# 88.6 mW is 5.1% below release 1.1's 93.39 mW
[[goal]]
figure = "power_mw"
max = 12.83

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.93
