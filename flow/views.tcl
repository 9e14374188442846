source [file join [file dirname [info script]] common.tcl]

# The abstract closes every layer that the level uses. On the supply pin
# layer that would also cover its own supply pins, where the level above
# must land, so that layer is closed only between and around the pin straps.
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

# abstract and netlist
if {[info exists ::env(VIEWS_LEF)]} {
  read_db $::env(RESULTS_DIR)/route.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  if {$::env(SUPPLY_PIN_LAYER) ne ""} {
    open_supply_pins $::env(VIEWS_LEF) $::env(SUPPLY_PIN_LAYER)
  }
  write_verilog $::env(VIEWS_NETLIST)
}

# timing view and parasitics of one corner
# The rules are nominal. Capacitance is scaled by the spread that sign-off
# takes for the kit's other rule sets (1.12 at the slow corner, 0.88 at the
# fast one), so the view and the SPEF see the wires that sign-off will.
if {[info exists ::env(VIEWS_LIB)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/route.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(VIEWS_SPEF).nominal
  write_spef $nominal
  set scale [dict get $::env(RC_SCALES) [lindex [split $::env(VIEWS_CORNER) _] 0]]
  set in [open $nominal]
  set text [read $in]
  close $in
  file delete $nominal
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    fail "no capacitance unit in the extracted parasitics"
  }
  set out [open $::env(VIEWS_SPEF) w]
  puts -nonewline $out $text
  close $out
  read_spef $::env(VIEWS_SPEF)

  report_stage views_$::env(VIEWS_CORNER)
  write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) $::env(VIEWS_LIB)
}
