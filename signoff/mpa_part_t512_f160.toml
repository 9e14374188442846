include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml", "signoff/mpa_part_t512.memories.toml"]
design = "designs/mpa_part_t512.json"

# The fast grade, 160 MHz: mpa_part_t512's layout and the partition's constraints with the core
# clock at 6.250 ns (doc/constraints.rst, section Speed grades). The
# locked limits of the level stand; the goal on period_ns keeps the grade
# from passing at a slower clock.
[[mode]]
name = "func"
sdc = ["constraints/mpa_part.sdc"]
vars = { CORE_PERIOD = "6.250" }

[[mode]]
name = "shift"
sdc = ["constraints/mpa_part.sdc"]

[files]
synth = "build/mpa_part_t512/synth/netlist.v"
def = "build/mpa_part_t512/route.def"
gds = "build/mpa_part_t512/final.gds"

# the workload runs the core clock at the grade's period
[power]
workload = "test=workload +period_ns=6.25"

[[goal]]
figure = "period_ns"
max = 6.25

# release 2.0's workload power targets scaled by 160/137.5, so that a sample
# costs no more energy than in the standard grade
[[goal]]
figure = "power_mw"
max = 14.93

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.88

# the derivative's own outline, from the floorplan's die search on its
# trial layout's routed area (doc/floorplan.rst, section Derivative T512)
[[goal]]
figure = "die_area_um2"
max = 1389700
