source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan

set before [llength [scan_candidates]]
set swapped [replace_with_scan_flops]
puts "scan: $swapped of $before flops replaced by scan flops"
if {[llength [scan_candidates]]} {
  fail "[llength [scan_candidates]] flops have no scan twin in place"
}

set opened [open_clock_gates_in_shift]
puts "scan: test enable of $opened clock gates moved to scan_en"
check_clock_gates 2

save_stage scan
