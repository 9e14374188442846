source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_corners eco_route
extract_with_lef_vias -for_timing
report_stage eco_before_repair

# repair round on the ECO's own cells and nets
# Every cell of the start and every net that the ECO did not touch is held,
# so repair can only resize the new cells and buffer the new and rerouted
# nets, and never reaches into paths that the change left alone.
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set touched {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  } else {
    $inst setDoNotTouch 1
  }
}
set held 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco repair: [dict size $touched] nets open to repair, $held held"

set earlier [instance_names]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco repair: [llength $added] cells added"

if {[llength $added]} {
  foreach inst $added {
    $inst rename $prefix[$inst getName]
  }
  join_regions $earlier
  set fill [legalize_new_cells $added]
  set out [open $::env(RESULTS_DIR)/eco_repair_changes.txt w]
  puts $out "added [llength $added]"
  foreach inst $added {
    puts $out "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts $out "fill removed [llength $fill]"
  foreach name $fill {
    puts $out "  $name"
  }
  close $out
  route_changes eco_repair
} else {
  file delete $::env(RESULTS_DIR)/eco_repair_changes.txt
}

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

extract_with_lef_vias -for_timing
report_clock_tree route_tree
report_stage route
