include = ["signoff/mpa_top.limits.toml", "signoff/mpa_top.common.toml", "signoff/mpa_top.modes.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/mpa_top/synth/netlist.v"
def = "build/mpa_top_eco2/route.def"
gds = "build/mpa_top_eco2/final.gds"

# The top's own layout is release 2.1's, so the final DEF equals the start
# DEF, which the sign-off command refuses as a start. The start is therefore
# the released top's routed netlist, against which ports, netlist, clock tree
# and logic are compared; placement and every layer of the top are held by
# make eco-top-unchanged, which compares the DEFs and the top cell of the GDS
# with release 2.1's.
[frozen]
start = "build/mpa_top/views/mpa_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "metal-only ECO 2 changes the partition alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "mpa_part"
lef = "build/mpa_part_eco2/views/mpa_part.lef"
report = "build/signoff/mpa_part_eco2/report.json"
gds = "build/mpa_part_eco2/final.gds"
lib = { slow = "build/mpa_part_eco2/views/mpa_part_slow_1p08V_125C.lib", typical = "build/mpa_part_eco2/views/mpa_part_typ_1p20V_25C.lib", fast = "build/mpa_part_eco2/views/mpa_part_fast_1p32V_m40C.lib" }

# release 2.1's power goal
[[goal]]
figure = "power_mw"
max = 58.63
