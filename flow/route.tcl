source [file join [file dirname [info script]] common.tcl]

# Detailed routing starts only from a global route without overflow. A few
# gcell edges over the derated capacity are let through where the router
# still finds free tracks on each of them, since the derating only reserves
# room for pin access.
set in [open $::env(REPORTS_DIR)/grt_overflow.rpt]
lassign [string trim [read $in]] overflow short
close $in
if {$short != 0 || $overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  fail "global route left an overflow of $overflow tracks, $short gcell edges short of tracks"
}

load_corners grt

# fill
# Plain fill cells only, since the kit's decap cells break rule M1.b. They
# go in before detailed routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -bottom_routing_layer $::env(DETAIL_MIN_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt]
puts "route: $antennas antenna violations"
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches from the session.
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

extract_with_lef_vias -for_timing
report_clock_tree route_tree
report_stage route
