proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER-ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [need POWER_OUT]
file mkdir $out

# libraries and netlists
foreach lib [need POWER_LIBS] {
    read_liberty $lib
}
foreach netlist [need POWER_NETLISTS] {
    read_verilog $netlist
}
link_design [need POWER_TOP]

# parasitics
read_spef [need POWER_TOP_SPEF]
set partitions [lmap cell [get_cells -filter "ref_name == [need POWER_PARTITION]" *] {get_full_name $cell}]
if {[llength $partitions] != 4} {
    puts "POWER-ERROR: found [llength $partitions] partitions, not 4"
    exit 1
}
foreach instance $partitions {
    read_spef -path $instance [need POWER_PARTITION_SPEF]
}

# constraints, after the tree
set ::clock_tree_built 1
read_sdc [need POWER_SDC]
set_propagated_clock [all_clocks]

# activity of the window
read_saif -scope [need POWER_SCOPE] [need POWER_SAIF]
report_activity_annotation > $out/activity.rpt
report_power -digits 6 > $out/power.rpt
