proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "READ-ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "READ-ERROR: $path does not exist"
    exit 1
  }
  return $path
}

set results [open [need READ_RESULTS] w]

proc result {args} {
  puts $::results [join $args " "]
}

proc finish {} {
  result end
  close $::results
}

# abstract
# The ports and outline of the block as a placer reads them.
proc read_abstract {} {
  read_lef [need_file [need READ_TECH_LEF]]
  read_lef [need_file [need READ_LEF]]
  set name [need READ_CELL]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "READ-ERROR: [need READ_LEF] has no macro $name"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [$master getOrigin] x y
  result origin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  result size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
  foreach mterm [$master getMTerms] {
    result port [$mterm getName] [$mterm getIoType] [$mterm getSigType]
  }
}

# timing view
# Inputs whose arcs are not a setup and a hold check against a clock: the
# resets are bounded by a maximum delay and have no hold check, test_mode is
# held at 0 in the mode that the views are written in, and apb_penable drives
# nothing because the bridge does not need it.
set input_arcs {
  mpa_top {rst_n setup presetn setup test_mode {} apb_penable {}}
}

proc arc_list {kinds} {
  if {![llength $kinds]} {
    return none
  }
  return [join $kinds ,]
}

proc read_timing_view {} {
  set name [need READ_CELL]
  read_liberty [need_file [need READ_LIBERTY]]

  # signal ports of the abstract, grouped into buses
  set ports {}
  set in [open [need_file [need READ_PORTS]]]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "port" && [lindex $line 3] ni {POWER GROUND}} {
      dict set ports [lindex $line 1] [string tolower [lindex $line 2]]
    }
  }
  close $in
  if {![dict size $ports]} {
    puts "READ-ERROR: no signal ports in [need READ_PORTS]"
    exit 1
  }
  set buses {}
  dict for {port direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port - base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $port {}
      dict set directions $port $direction
    }
  }

  # one instance of the block, every port wired out
  set wrapper [file rootname [need READ_RESULTS]].v
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set out [open $wrapper w]
  puts $out "module ${name}_wrapper ([join [dict keys $buses] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $name u_block (\n[join $connections ,\n]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${name}_wrapper

  # pins against ports
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] != 1} {
    puts "READ-ERROR: [llength $cells] cells named $name in [need READ_LIBERTY]"
    exit 1
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set pin_name [get_name $pin]
    if {![dict exists $buses $pin_name] || ![llength [dict get $buses $pin_name]]} {
      dict set pins $pin_name [get_property $pin direction]
    }
  }
  result ports [dict size $ports] pins [dict size $pins]
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      result missing $port
    } elseif {[dict get $pins $port] ne $direction} {
      result direction $port $direction [dict get $pins $port]
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} {
      result extra $pin
    }
  }

  # arcs at each port
  set arcs {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
    set from [get_name [get_property $edge from_pin]]
    set to [get_name [get_property $edge to_pin]]
    set role [$edge role]
    if {$role in {setup hold} && $from ne $to} {
      dict set arcs $to $role $from
    } elseif {$role eq "Reg Clk to Q"} {
      dict set arcs $to output $from
    } elseif {$role eq "width"} {
      dict set arcs $to clock $from
    }
  }
  set clocks {}
  dict for {pin direction} $pins {
    if {[get_property [get_lib_pins */$name/$pin] is_register_clock]} {
      lappend clocks $pin
    }
  }
  result clocks {*}$clocks
  set exceptions {}
  if {[dict exists $::input_arcs $name]} {
    set exceptions [dict get $::input_arcs $name]
  }
  set counts {}
  dict for {port direction} $ports {
    set found {}
    if {[dict exists $arcs $port]} {
      dict for {kind from} [dict get $arcs $port] {
        if {$kind eq "clock" || $from in $clocks} {
          lappend found $kind
        }
      }
    }
    set found [lsort $found]
    if {$port in $clocks} {
      set expected clock
    } elseif {$direction eq "output"} {
      set expected output
    } elseif {[dict exists $exceptions $port]} {
      set expected [lsort [dict get $exceptions $port]]
    } else {
      set expected {hold setup}
    }
    if {$found ne $expected} {
      result arcs $port expected [arc_list $expected] found [arc_list $found]
    }
    foreach kind $found {
      dict incr counts $kind
    }
  }
  result checked {*}$counts
}

# timing of a netlist with its parasitics and one mode's constraints
proc read_timing {} {
  foreach lib [need READ_LIBS] {
    read_liberty [need_file $lib]
  }
  foreach netlist [need READ_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design [need READ_TOP]

  # A driver without parasitics counts only where its net has a load,
  # because the router leaves no wire on a dangling output.
  if {[info exists ::env(READ_SPEF)]} {
    read_spef [need_file $::env(READ_SPEF)]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set counted 0
    set listed 0
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line - count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        incr counted $count
      } elseif {[regexp {^ (\S+)$} $line - driver]} {
        incr listed
        # a pin on no net, such as a spare cell's open output, is dangling
        set pin [get_pins -quiet $driver]
        if {[llength $pin]} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq "NULL"} {
            set net {}
          }
        } else {
          set net [get_nets -quiet $driver]
        }
        set loads 1
        if {$section eq "none" && [llength $net]} {
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        } elseif {$section eq "none" && [llength $pin]} {
          set loads 0
        }
        if {$loads} {
          result unannotated $driver
        } else {
          result dangling $driver
        }
      } elseif {[string trim $line] ne ""} {
        puts "READ-ERROR: cannot read the annotation report line '$line'"
        exit 1
      }
    }
    if {$section eq "" || $listed != $counted} {
      puts "READ-ERROR: the annotation report lists $listed of $counted drivers"
      exit 1
    }
  }

  read_sdc [need_file [need READ_SDC]]

  # An endpoint or input that check_setup lists is accepted when a
  # maximum-delay exception still bounds a path through it, as for the
  # reset inputs, and a register pin without a clock when it is tied.
  with_output_to_variable setup { check_setup -verbose }
  set kind ""
  foreach line [split $setup \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line - what]} {
      set kind [string map {" " _} $what]
    } elseif {[regexp {^  (\S+)$} $line - name] && $kind ne ""} {
      set verdict unchecked
      if {[string match input_port* $kind]} {
        if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
          set verdict bounded
        }
      } elseif {[string match unconstrained_endpoint* $kind]} {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
          set endpoint [get_ports $name]
        }
        if {[llength [find_timing_paths -to $endpoint -path_delay max]]} {
          set verdict bounded
        }
      } elseif {[string match unclocked* $kind]} {
        if {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
          set verdict tied
        }
      }
      result $verdict $kind $name
    } elseif {[string trim $line] ne ""} {
      puts "READ-ERROR: cannot read the check_setup line '$line'"
      exit 1
    }
  }

  foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      result $kind none
      continue
    }
    set worst [lindex $paths 0]
    result $kind [format %.4f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
      -digits 3 > [file rootname [need READ_RESULTS]]_$kind.rpt
  }
}

switch -- [need READ_STEP] {
  abstract { read_abstract }
  view { read_timing_view }
  timing { read_timing }
  default {
    puts "READ-ERROR: unknown step $::env(READ_STEP)"
    exit 1
  }
}
finish
