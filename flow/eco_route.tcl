source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_corners eco_netlist
route_changes eco_route

write_db $::env(RESULTS_DIR)/eco_route.odb
write_def $::env(RESULTS_DIR)/eco_route.def

extract_with_lef_vias -for_timing
report_stage eco_route
