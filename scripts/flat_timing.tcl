proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT-ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FLAT-ERROR: $path does not exist"
        exit 1
    }
    return $path
}

set mode [need SIGNOFF_MODE]
set corner [need FLAT_CORNER]
set out [need FLAT_OUT]
file mkdir $out

# libraries and netlists
foreach lib [need FLAT_LIBS] {
    read_liberty [need_file $lib]
}
foreach netlist [need FLAT_NETLISTS] {
    read_verilog [need_file $netlist]
}
set top [need FLAT_TOP]
link_design $top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == [need FLAT_PARTITION]" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    puts "FLAT-ERROR: found [llength $partitions] partitions ($partitions), not 4"
    exit 1
}

# parasitics
read_spef [need_file [need FLAT_TOP_SPEF]]
set partition_spef [need_file [need FLAT_PARTITION_SPEF]]
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# A driver without parasitics counts only where its net has a load, because
# the router leaves no wire on a dangling output and its net is then in no SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out/annotation.rpt w]
puts $report $annotation
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line - partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line - driver]} {
        set net {}
        if {[llength [get_pins -quiet $driver]]} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        } elseif {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        }
        set loads 1
        if {$section eq "none" && [llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            lappend missing $driver
        }
    }
}
puts $report "unannotated drivers with loads: [llength $missing]"
foreach driver $missing {
    puts $report "  $driver"
}
close $report

# constraints, after the tree
set ::clock_tree_built 1
read_sdc [need_file [need FLAT_SDC]]
set_propagated_clock [all_clocks]

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "partitions [join $partitions ,]"

# worst slack everywhere
foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FLAT-ERROR: no $kind paths"
        exit 1
    }
    set worst [lindex $paths 0]
    puts $summary [format "%s_slack %.4f %s %s" $kind [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# paths through a partition's pins
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FLAT-ERROR: no $kind paths cross a partition's boundary"
        exit 1
    }
    foreach path $paths {
        puts $summary [format "crossing_%s_slack %.4f %s %s" $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $out/crossing_$kind.rpt
}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 > $out/hold.rpt

# clock arrival at every register
# The late arrival is taken at each register, so the spread is that of the
# tree and not the 10% between the early and late derates. Memories are not
# registers and are listed apart.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count 0
    set inside 0
    set latest -1e9
    set earliest 1e9
    set early_latest -1e9
    set early_earliest 1e9
    set macro_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            puts "FLAT-ERROR: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            lappend macro_arrivals $late
            continue
        }
        incr count
        dict set arrivals [get_full_name $pin] [list $name [expr {($early + $late) / 2}]]
        if {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] >= 0} {
            incr inside
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin [get_full_name $pin]
        }
        set early_latest [expr {max($early_latest, $early)}]
        set early_earliest [expr {min($early_earliest, $early)}]
    }
    if {!$count} {
        puts $summary "clock $name registers 0"
        continue
    }
    puts $summary [format "clock %s registers %d in_partitions %d insertion %.4f earliest %.4f skew %.4f early_skew %.4f latest_pin %s earliest_pin %s" \
        $name $count $inside $latest $earliest [expr {$latest - $earliest}] \
        [expr {$early_latest - $early_earliest}] $latest_pin $earliest_pin]
    if {[llength $macro_arrivals]} {
        puts $summary [format "clock_memories %s count %d earliest %.4f latest %.4f" $name \
            [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
}

# registers behind the top's ports and behind each partition's pins
# A register counts where a path from an input ends at it or a path to an
# output starts at it. A path without a launching clock comes from an input
# that has no budget (a reset bounded by set_max_delay) and is skipped. The
# timer gives one path to each endpoint, so every register in the fan-in of
# an output that the worst paths leave out is asked for a path of its own.
proc owner {pin} {
    return [string range $pin 0 [string last / $pin]-1]
}

proc mark_ports {level side option pins} {
    set found {}
    foreach path [find_timing_paths $option $pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path startpoint_clock] ne "NULL"} {
            dict set found [owner [get_full_name [get_property $path $side]]] 1
        }
    }
    if {$side eq "startpoint"} {
        foreach pin [get_fanin -to $pins -flat -startpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $::arrivals $name] && ![dict exists $found [owner $name]]
                && [llength [find_timing_paths -from $pin $option $pins -path_delay min_max]]} {
                dict set found [owner $name] 1
            }
        }
    }
    dict for {pin _} $::arrivals {
        if {[dict exists $found [owner $pin]] && ($level eq $::top || [string match $level/* $pin])} {
            dict lappend ::ports $pin $level
        }
    }
}

set ports {}
mark_ports $top endpoint -from [all_inputs -no_clocks]
mark_ports $top startpoint -to [all_outputs]
foreach instance $partitions {
    mark_ports $instance endpoint -through [get_pins $instance/* -filter "direction == input"]
    mark_ports $instance startpoint -through [get_pins $instance/* -filter "direction == output"]
}

# one line a register: clock, arrival midway between early and late, the
# level that holds it, the levels whose ports it is behind, its clock pin
set table [open $out/arrivals.txt w]
dict for {pin entry} $arrivals {
    lassign $entry clock arrival
    set level $top
    if {[lsearch -exact $partitions [lindex [split $pin /] 0]] >= 0} {
        set level [lindex [split $pin /] 0]
    }
    set behind -
    if {[dict exists $ports $pin]} {
        set behind [join [lsort -unique [dict get $ports $pin]] ,]
    }
    puts $table [format "%s %.6f %s %s %s" $clock $arrival $level $behind $pin]
}
puts $table "end"
close $table

puts $summary "end"
close $summary
