include = ["signoff/mpa_top.limits.toml", "signoff/mpa_top.common.toml", "signoff/mpa_top_t512.memories.toml", "signoff/mpa_top.modes.toml"]
design = "design_t512.json"

[files]
synth = "build/mpa_top/synth/netlist.v"
def = "build/mpa_top_t512/route.def"
gds = "build/mpa_top_t512/final.gds"

# The partition's run at this grade gives its power and level verdict.
# Without the report named, the top took the latest run of the same layout,
# which was the fast grade's.
[[macro]]
name = "mpa_part"
lef = "build/mpa_part_t512/views/mpa_part.lef"
gds = "build/mpa_part_t512/final.gds"
report = "build/signoff/mpa_part_t512/report.json"
lib = { slow = "build/mpa_part_t512/views/mpa_part_slow_1p08V_125C.lib", typical = "build/mpa_part_t512/views/mpa_part_typ_1p20V_25C.lib", fast = "build/mpa_part_t512/views/mpa_part_fast_1p32V_m40C.lib" }

# release 2.0's workload power, 5.1% below release 1.1's sign-off figure
# (61.799 mW, with the four partitions counted at their own runs' power)
[[goal]]
figure = "power_mw"
max = 58.63

# the derivative's own die (doc/floorplan.rst, section Derivative T512)
[[goal]]
figure = "die_area_um2"
max = 7348700
