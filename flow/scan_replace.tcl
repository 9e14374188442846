source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan

set before [llength [scan_candidates]]
set swapped [replace_with_scan_flops]
puts "scan: $swapped of $before flops replaced by scan flops"
if {[llength [scan_candidates]]} {
  fail "[llength [scan_candidates]] flops have no scan twin in place"
}

save_stage scan
