include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml", "signoff/mpa_part_t512.memories.toml", "signoff/mpa_part.modes.toml"]
design = "designs/mpa_part_t512.json"

[files]
synth = "build/mpa_part_t512/synth/netlist.v"
def = "build/mpa_part_t512/route.def"
gds = "build/mpa_part_t512/final.gds"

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

# the derivative's own outline, from the floorplan's die search on its
# trial layout's routed area (doc/floorplan.rst, section Derivative T512)
[[goal]]
figure = "die_area_um2"
max = 1389700
