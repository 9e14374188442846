# the standard grade's modes: the core clock at 7.272 ns (137.5 MHz)
[[mode]]
name = "func"
sdc = ["constraints/mpa_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_part.sdc"]

