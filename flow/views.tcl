source [file join [file dirname [info script]] common.tcl]

load_stage place
estimate_parasitics -placement

# The abstract closes every layer that the partition uses. On TopMetal1 that
# would also cover its own supply pins, where the top's grid must land, so
# that layer is closed only between and around the pin straps.
proc open_supply_pins {lef_file layer} {
  set in [open $lef_file]
  set text [read $in]
  close $in

  set straps {}
  foreach pin {VDD VSS} {
    set body [lindex [regexp -inline "PIN $pin\n(.*?)END $pin\n" $text] 1]
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $body] {
      lappend straps [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $straps]} {
    fail "no supply pins on $layer in $lef_file"
  }
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text - width height
  set bottom [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
  set top [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]

  set boxes [list [list 0 0 $width $bottom] [list 0 $top $width $height]]
  set x 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x0 - x1
    if {$x0 > $x} {
      lappend boxes [list $x $bottom $x0 $top]
    }
    set x $x1
  }
  lappend boxes [list $x $bottom $width $top]

  set rects ""
  foreach box $boxes {
    append rects "     RECT  [join $box { }] ;\n"
  }
  set old "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  if {[string first $old $text] < 0} {
    fail "no closed $layer layer in $lef_file"
  }
  set text [string map [list $old "    LAYER $layer ;\n$rects"] $text]
  set out [open $lef_file w]
  puts -nonewline $out $text
  close $out
}

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  open_supply_pins $::env(VIEWS_LEF) TopMetal1
}
if {[info exists ::env(VIEWS_LIB)]} {
  write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) $::env(VIEWS_LIB)
}
