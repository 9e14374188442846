source [file join [file dirname [info script]] common.tcl]

load_stage place

# trial global route for the congestion figures, nothing saved
# Metal2 and Metal3 are derated most because they also carry the pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
