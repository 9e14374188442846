source [file join [file dirname [info script]] common.tcl]

load_corners eco_netlist
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# nets whose pins the edit changed, and those of them that lost a pin
set changed {}
set lost {}
set file [open $::env(RESULTS_DIR)/eco_changes.txt]
set list ""
while {[gets $file line] >= 0} {
  if {[string match "nets with changed pins *" $line]} {
    set list changed
  } elseif {[string match "nets that lost pins *" $line]} {
    set list lost
  } elseif {![string match "  *" $line]} {
    set list ""
  } elseif {$list ne ""} {
    dict set $list [string trim $line] 1
  }
}
close $file
if {![dict size $changed]} {
  fail "no changed net in eco_changes.txt"
}

# The changed nets lose their wires and are routed again, on the layers
# that the ECO may change. A net that only gained pins is routed anew too,
# because the router takes a net with open pins in whole and then gave up
# its wires on Metal5 just the same (run eco2-route-4). Every other signal
# net is dont_touch, which keeps the router from moving its wires unless a
# new wire finds no other track.
set held 0
set rerouted {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net isDoNotTouch]} {
    lappend kept $net
  }
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
    lappend rerouted [$net getName]
  } else {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco route: [llength $rerouted] nets routed again on $::env(ECO_LAYERS), [dict size $lost] of them with a pin taken off, $held held"

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_net_routing -layers $::env(ECO_LAYERS) [get_nets $rerouted]
lassign [route_globally] overflow short
if {$short != 0} {
  fail "global route left $short gcell edges short of tracks"
}
detailed_route \
  -bottom_routing_layer $::env(DETAIL_MIN_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.rpt]
puts "eco route: $antennas antenna violations"

# the change must stay on metal: no cell comes or goes
if {[llength [$block getInsts]] != $cells_before} {
  fail "routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $kept {
  $net setDoNotTouch 1
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

extract_with_lef_vias -for_timing
report_clock_tree route_tree
report_stage route
