source [file join [file dirname [info script]] common.tcl]

# synthesized netlist
foreach lef $::env(BUFFER_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BUFFER_SOURCE)
link_design $design
read_constraints
set_dont_use $::env(BUFFER_DONT_USE)

# high-fanout nets
# Synthesis leaves the reset and other wide nets to the layout's repair,
# which the reference never gets, so the repair runs here on the unplaced
# netlist. With no cell placed it plans every net anew for slew, load and
# fanout, and the nets of ports and memories for fanout alone. The clocks
# stay ideal.
set_max_fanout $::env(BUFFER_MAX_FANOUT) [current_design]
repair_design -pre_placement -slew_margin $::env(BUFFER_SLEW_MARGIN)

write_verilog $::env(BUFFER_NETLIST)

# report
redirect_file_begin $::env(REPORTS_DIR)/buffer.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
redirect_file_end
