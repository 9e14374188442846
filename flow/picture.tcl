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
# PICTURE_MARK names instance patterns whose cells are drawn as
# obstructions on TopMetal2, over the cells with the nets hidden; the
# partition has no shape on TopMetal2 or TopVia2 that they could hide
if {[info exists ::env(PICTURE_MARK)]} {
  set mark_layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set pad [expr {2 * [$block getDbUnitsPerMicron]}]
        odb::dbObstruction_create $block $mark_layer [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
          [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
      }
    }
  }
}
# PICTURE_NETS names net patterns drawn as flight lines on TopVia2, from
# each net's driver to each of its loads
if {[info exists ::env(PICTURE_NETS)]} {
  set line_layer [[ord::get_db_tech] findLayer TopVia2]
  set half [expr {[$block getDbUnitsPerMicron]}]
  foreach net [$block getNets] {
    set drawn 0
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern [$net getName]]} {
        set drawn 1
      }
    }
    if {!$drawn} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set points [linsert $points 0 $point]
      } else {
        lappend points $point
      }
    }
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
      lassign $point x1 y1
      odb::dbObstruction_create $block $line_layer [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]
      odb::dbObstruction_create $block $line_layer [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]
    }
  }
}

set options {}
if {[info exists ::env(PICTURE_MARK)] || [info exists ::env(PICTURE_NETS)]} {
  foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    lappend options -display_option [list $option false]
  }
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
