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

# every leaf instance and the group that report_power puts it in
# A cell with no output, such as a fill cell, falls in the clock group there.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set memories [dict create]
set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {![dict exists $memories $master]} {
        dict set memories $master [get_property [get_lib_cells -of_objects $instance] is_memory]
    }
    if {[dict get $memories $master]} {
        set group macro
    } else {
        set group clock
        foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
            if {![sta::is_clock $pin]} {
                set group [expr {[dict exists $registers $name] ? "sequential" : "combinational"}]
                break
            }
        }
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $stream [join [list $name $master $group $internal $switching $leakage] \t]
}
close $stream

# activity on the memories' pins
set stream [open $out/memory_pins.tsv w]
foreach instance [sta::network_leaf_instances] {
    if {![dict get $memories [get_property $instance ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        puts $stream [join [list [get_full_name $pin] [get_property $pin activity]] \t]
    }
}
close $stream
