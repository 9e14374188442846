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

# timing view of one corner
# The view is written over the router's own extraction, from which the top
# is built. Its wire capacitance is 3.6% above that of the extractor that
# sign-off runs, which writes the hand-off SPEF (flow/spef.tcl), so the
# view's arcs are a little slow. A top built from views over that SPEF
# overflowed its global route by 4 tracks. The rules are nominal, and
# capacitance is scaled by the spread that sign-off takes for the kit's
# other rule sets (1.12 at the slow corner, 0.88 at the fast one).
if {[info exists ::env(VIEWS_LIB)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/route.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  extract_with_lef_vias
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

# constraints of one mode, as plain SDC
# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds at run time and a receiver of the views
# does not have. The constraints are read here on the routed level with its
# parasitics at every corner, so that the register is the one nearest the
# mean at all of them, and written out with its clock pin named. The
# synthesis-only reference has no tree, and its budgets count from the clock.
if {[info exists ::env(VIEWS_SDC)]} {
  if {[info exists ::env(VIEWS_SOURCE)]} {
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $::env(VIEWS_SOURCE)
    link_design $design
    read_constraints
  } else {
    define_corners {*}[dict keys $::env(VIEWS_CORNER_LIBS)]
    dict for {corner libs} $::env(VIEWS_CORNER_LIBS) {
      foreach lib $libs {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(RESULTS_DIR)/route.odb
    dict for {corner spef} $::env(VIEWS_CORNER_SPEFS) {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $::env(VIEWS_SDC)

  # The writer names the library of the first corner in each driving cell
  # and library cell, which a session at another corner does not have, so
  # the name is replaced by a wildcard. The values are in the units of the
  # session, which are stated for the reader.
  with_output_to_variable units { report_units }
  if {![regexp -line {^\s*time 1(\w+)$} $units - time_unit]
      || ![regexp -line {^\s*capacitance 1(\w+)$} $units - capacitance_unit]} {
    fail "no time or capacitance unit in:\n$units"
  }
  set in [open $::env(VIEWS_SDC)]
  set text [read $in]
  close $in
  if {![regexp -line {^create_clock } $text]} {
    fail "no clock in the written constraints"
  }
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  if {![regsub -line {^current_design .*$} $text "&\nset_units -time $time_unit -capacitance $capacitance_unit" text]} {
    fail "no current_design in the written constraints"
  }
  set out [open $::env(VIEWS_SDC) w]
  puts -nonewline $out $text
  close $out
}
