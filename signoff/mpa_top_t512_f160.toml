include = ["signoff/mpa_top.limits.toml", "signoff/mpa_top.common.toml", "signoff/mpa_top_t512.memories.toml"]
design = "design_t512.json"

# The fast grade, 160 MHz: mpa_top_t512's layout and the top's constraints with the core
# clock at 6.250 ns (doc/constraints.rst, section Speed grades), on the
# partition's views of the same layout and its fast-grade sign-off run.
[[mode]]
name = "func"
sdc = ["constraints/mpa_top.sdc"]
vars = { CORE_PERIOD = "6.250" }

[[mode]]
name = "shift"
sdc = ["constraints/mpa_top.sdc"]

[files]
synth = "build/mpa_top/synth/netlist.v"
def = "build/mpa_top_t512/route.def"
gds = "build/mpa_top_t512/final.gds"

[[macro]]
name = "mpa_part"
lef = "build/mpa_part_t512/views/mpa_part.lef"
gds = "build/mpa_part_t512/final.gds"
report = "build/signoff/mpa_part_t512_f160/report.json"
lib = { slow = "build/mpa_part_t512/views/mpa_part_slow_1p08V_125C.lib", typical = "build/mpa_part_t512/views/mpa_part_typ_1p20V_25C.lib", fast = "build/mpa_part_t512/views/mpa_part_fast_1p32V_m40C.lib" }

# the workload runs the core clock at the grade's period
[power]
workload = "test=workload +period_ns=6.25"

[[goal]]
figure = "period_ns"
max = 6.25

# release 2.0's workload power target scaled by 160/137.5
[[goal]]
figure = "power_mw"
max = 68.22

# the derivative's own die (doc/floorplan.rst, section Derivative T512)
[[goal]]
figure = "die_area_um2"
max = 7348700
