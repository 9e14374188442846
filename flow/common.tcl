set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# constraints
# Warnings of the SDC reader are caught, so that a name that matches nothing
# stops the flow instead of leaving a path unconstrained.
proc read_constraints {} {
  redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set messages [redirect_string_end]
  puts -nonewline $messages
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no match).*$} $messages]
  if {[llength $misses]} {
    fail "constraints name objects that do not exist:\n[join $misses \n]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constraints {} {
  redirect_string_begin
  check_setup -verbose
  set messages [redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^Warning: There (is|are) } $messages]} {
    fail "check_setup is not clean"
  }
}

proc load_stage {stage} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_constraints
}

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc placement_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  fail "no site $::env(PLACE_SITE)"
}

proc snap_to_row {y direction} {
  set bottom [um [[[ord::get_db_block] getCoreArea] yMin]]
  set height [um [[placement_site] getHeight]]
  set rows [expr {($y - $bottom) / $height}]
  if {$direction eq "ceil"} {
    set rows [expr {ceil($rows - 1e-6)}]
  } else {
    set rows [expr {floor($rows + 1e-6)}]
  }
  return [expr {$bottom + $rows * $height}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [macros] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# legal macros
# Every macro must be placed and fixed, inside the core, on the
# manufacturing grid and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$grid > 0 && ($ox % $grid || $oy % $grid)} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
}

# supplies
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supply net $net is not connected: $message"
    }
  }
}

proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/$stage.rpt
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set setup [sta::format_time [sta::worst_slack_cmd max] 4]
  set wns [expr {min($setup, 0.0)}]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 4]
  set hold [sta::format_time [sta::worst_slack_cmd min] 4]

  set summary [format "%s %s: wns %.3f ns (worst setup slack %.3f), tns %.2f ns, worst hold slack %.3f ns, cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $::design $stage $wns $setup $tns $hold $cells $cell_area $macro_area $utilization]
  puts $summary
  set out [open $file w]
  puts $out $summary
  puts $out [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
  close $out
  redirect_file_append $file
  puts ""
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_clock_properties
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  redirect_file_end
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  report_stage $stage
}

# Registers fed by the given nets, through at most a few gates: the capture
# registers behind a memory's read data, or the input registers behind ports.
proc registers_fed_by {nets depth} {
  set found {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc instance_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# A region that holds its members and lets other cells in, so that the
# members stay together without closing the rows to the rest.
proc fence {name box instances} {
  set block [ord::get_db_block]
  lassign [lmap value $box {expr {round($value * [dbu])}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $instances] \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0]]
}
