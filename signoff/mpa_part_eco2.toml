include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml", "signoff/mpa_part.modes.toml"]
design = "build/eco2/src/designs/mpa_part.json"

# files.synth is the synthesized ECO RTL with its four new registers under
# the names of the spare flops that take them (flow/eco.mk)
[files]
synth = "build/mpa_part_eco2/synth/netlist_spares.v"
def = "build/mpa_part_eco2/route.def"
gds = "build/mpa_part_eco2/final.gds"

# release 2.1's routed partition is the start: ECO 2 reconnects spare cells
# and routes the changed nets again on Metal1 to Metal4, so every cell, its
# place and the fill stay, with the pins, outline, clock tree and the top
# metals. Metal5 and Via4 change where old wires of the changed nets are
# taken off (runs/eco-2.rst).
[frozen]
start = "build/mpa_part/route.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO 2: the clip status on spare cells, with TopMetal1, TopMetal2 and the base layers unchanged; Metal1 to Metal5 and Via1 to Via4 change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# release 2.1's power goals
[[goal]]
figure = "power_mw"
max = 12.83

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.93

