read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 2,000 pixels along the longer side, whatever the level
set pixels 2000
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set resolution [expr {max(0.5, $width / double($pixels))}]
save_image -resolution $resolution $::env(PICTURE_PNG)
