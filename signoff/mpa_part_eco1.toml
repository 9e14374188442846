include = ["signoff/mpa_part.limits.toml", "signoff/mpa_part.common.toml"]
design = "build/eco1/src/designs/mpa_part.json"

[files]
synth = "build/mpa_part_eco1/synth/netlist.v"
def = "build/mpa_part_eco1/route.def"
gds = "build/mpa_part_eco1/final.gds"

# release 1.0's routed partition is the start; only the drive clamp's cones change
# The exceptions are the old cones' gates that flow/eco_netlist.tcl removed as
# dead logic, as it lists them in build/mpa_part_eco1/eco_changes.txt.
[frozen]
start = "build/mpa_part/route.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_32180_", "_32182_", "_32183_", "_32184_", "_32185_", "_32186_", "_32187_", "_32188_",
  "_32189_", "_32190_", "_32192_", "_32193_", "_32194_", "_32195_", "_32196_", "_32197_",
  "_32198_", "_32199_", "_32200_", "_32201_", "_32202_", "_32203_", "_32204_", "_32205_",
  "_32206_", "_32207_", "_32208_", "_32209_", "_32210_", "_32211_", "_32212_", "_32213_",
  "_32214_", "_32215_", "_32216_", "_32217_", "_32218_", "_32219_", "_32220_", "_32221_",
  "_32222_", "_32223_", "_32224_", "_32225_", "_32226_", "_32227_", "_32228_", "_32229_",
  "_32230_", "_32231_", "_32232_", "_32233_", "_32234_", "_32235_", "_32240_", "_32241_",
  "_32242_", "_32243_", "_32244_", "_32245_", "_32246_", "_32247_", "_32248_", "_32249_",
  "_32250_", "_32251_", "_32252_", "_32253_", "_32254_", "_32255_", "_32256_", "_32257_",
  "_32258_", "_32259_", "_32260_", "_32261_", "_32262_", "_32263_", "_32264_", "_32265_",
  "_32266_", "_32267_", "_32268_", "_32269_", "_32270_", "_32271_", "_32272_", "_32273_",
  "_32274_", "_32276_", "_32277_", "_32278_", "_32279_", "_32280_", "_32281_", "_32282_",
  "_32283_", "_32284_", "_32285_", "_32286_", "_32287_", "_32290_", "_32291_", "_32292_",
  "_32293_", "_32294_", "_32295_", "_32296_", "_32297_", "_32298_", "_32299_", "_32300_",
  "_32301_", "_32302_", "_32303_", "_32304_", "_32305_", "_32306_", "_32307_", "_32308_",
  "_32309_", "_32310_", "_32311_", "_32312_", "_32313_", "_32314_", "_32315_", "_32316_",
  "_32317_", "_32318_", "_32319_", "_32320_", "_32321_", "_32322_", "_32323_", "_32324_",
  "_32325_", "_32326_", "_32327_", "_32328_", "_32329_", "_32332_", "_32333_", "_32334_",
  "_32335_", "_32336_", "_32337_", "_32338_", "_32339_", "_32340_", "_32341_", "_32342_",
  "_32343_", "_32344_", "_32345_", "_32346_", "_32347_", "_32348_", "_32349_", "fanout5255",
  "rebuffer348", "rebuffer349", "rebuffer375", "rebuffer376", "remap6008", "remap6009",
]
reason = "functional ECO 1: the drive clamp's fan-in cones are replaced, and the old cones' gates are removed as dead logic"

# targets of the ECO: no unchanged cell moves or is resized; the changes are recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
