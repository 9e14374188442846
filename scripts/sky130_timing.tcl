foreach lib $::env(SKY130_TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SKY130_TIMING_NETLIST)
link_design $::env(SKY130_TIMING_TOP)
read_sdc $::env(SKY130_TIMING_SDC)

set results [open $::env(SKY130_TIMING_RESULTS) w]

# no wires: every net carries its pins alone
set scene [sta::cmd_scene]
foreach net [get_nets *] {
  if {[$net wire_capacitance $scene max] > 0} {
    puts $results "wired [get_full_name $net]"
    break
  }
}

# worst path of each kind of check at each clock
foreach clock [all_clocks] {
  puts $results "clock [get_name $clock] [get_property $clock period]"
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -sort_by_slack] {
      if {[$path is_path_delay]} {
        set kind ${side}_delay
      } else {
        set kind [string map {" " _} [$path check_role]]
      }
      puts $results [join [list path $side [get_name $clock] $kind [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
    }
  }
}

set report [file rootname $::env(SKY130_TIMING_RESULTS)]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
  > $report.max.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $report.min.rpt

puts $results end
close $results
