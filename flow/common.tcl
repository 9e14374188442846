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

# The platform's wire settings also set every via to a tenth of the
# resistance in the technology LEF (2 against 20 ohms a cut), which suits the
# placement estimates but not extraction. The databases keep the changed
# values, so extraction takes them from the LEF file itself, as sign-off does.
proc extract_with_lef_vias {args} {
  set in [open $::env(TECH_LEF)]
  set text [read $in]
  close $in
  regsub -all -line {#.*$} $text {} text
  set vias 0
  foreach {- name body} [regexp -all -inline {LAYER (\S+)\s*\n(.*?)\nEND \1\M} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body - resistance]} {
      [[ord::get_db_tech] findLayer $name] setResistance $resistance
      incr vias
    }
  }
  if {!$vias} {
    fail "no via resistance in $::env(TECH_LEF)"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$args
}

# Behind the tree, an input delay with a reference pin turns an input port
# that drives nothing (apb_penable, which the bridge does not need) into an
# endpoint of its own. Such ports are taken off the list of unconstrained
# endpoints, and every other warning still stops the flow.
proc check_constraints {} {
  redirect_string_begin
  check_setup -verbose
  set messages [redirect_string_end]
  puts -nonewline $messages
  set block [ord::get_db_block]
  set rest {}
  foreach {- group} [regexp -all -inline {(?n)^Warning: There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S+\n?)+)} $messages] {
    foreach name [split [string trim $group] \n] {
      set bterm [$block findBTerm [string trim $name]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]]} {
        lappend rest [string trim $name]
      }
    }
  }
  set others [regexp -all -line -inline {^Warning: There (?:is|are) .*$} $messages]
  set others [lsearch -all -inline -not -regexp $others {unconstrained endpoint}]
  if {[llength $rest] || [llength $others]} {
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

# slow and fast corners in one session, for the stages from the clock tree on
proc load_corners {stage {clock_tree 1}} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::clock_tree_built $clock_tree
  read_constraints
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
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

# The gates that serve only the given registers: their fan-in, back to other
# registers and ports, through gates whose every load is already inside.
# Synthesis leaves these gates without their unit's name, so a region built
# from names alone would push them outside and stretch every net across its edge.
proc logic_cone {registers} {
  set inside {}
  foreach inst $registers {
    dict set inside [$inst getName] 1
  }
  set added {}
  set front $registers
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach input [$inst getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set gate [$driver getInst]
          if {[dict exists $inside [$gate getName]] || [[$gate getMaster] isBlock]
              || [$gate findITerm CLK] ne "NULL"} {
            continue
          }
          set served 1
          foreach output [$gate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set served 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                set served 0
              }
            }
          }
          if {$served} {
            dict set inside [$gate getName] 1
            lappend added $gate
            lappend next $gate
          }
        }
      }
    }
    set front $next
  }
  return $added
}

# Buffers that repair adds after global placement belong to no region, and
# the placer keeps cells out of regions they are not in, so a port buffer or
# repeater of a fenced net lands beyond the region's edge and its nets turn
# back across it. A new cell joins a region when every cell it touches is in
# that region. Cells named in earlier are left alone.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# With REGION_JOIN set to loads, a new cell within REGION_JOIN_REACH of a
# region joins it when everything that it drives is there, clock nets
# included, and a diode when the gates on its net are. At the top, clock leaf
# buffers, repeaters and diodes of the mixer's registers otherwise gathered
# along its edges at up to 0.7 density, and their nets crossed the edge where
# the global route overflowed. A repeater further out stays where repair put
# it, or its driver's net would stretch to the region.
proc neighbour_groups {inst} {
  set by_loads [expr {$::env(REGION_JOIN) eq "loads"}]
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set type [$net getSigType]
    if {$by_loads} {
      if {!($type eq "SIGNAL" || $type eq "CLOCK") || ($outputs && ![$iterm isOutputSignal])} {
        continue
      }
    } elseif {$type ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} {
        continue
      }
      if {$by_loads && ![$other isInputSignal]} {
        continue
      }
      set group [[$other getInst] getGroup]
      if {$group eq "NULL"} {
        dict set groups "" ""
      } else {
        dict set groups [$group getName] $group
      }
    }
  }
  return $groups
}

proc distance_to_region {inst group} {
  lassign [$inst getLocation] x y
  return [point_to_region $x $y $group]
}

proc point_to_region {x y group} {
  set distance inf
  foreach box [[$group getRegion] getBoundaries] {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {min($distance, [um [expr {hypot($dx, $dy)}]])}]
  }
  return $distance
}

# the region nearest a point, within REGION_JOIN_REACH, or NULL
proc region_near {x y} {
  set nearest NULL
  set least $::env(REGION_JOIN_REACH)
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set distance [point_to_region $x $y $group]
    if {$distance <= $least} {
      set nearest $group
      set least $distance
    }
  }
  return $nearest
}

proc join_regions {earlier} {
  set joined 0
  foreach pass {1 2} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $earlier [$inst getName]]} {
        continue
      }
      set groups [neighbour_groups $inst]
      if {[dict size $groups] != 1 || [dict exists $groups ""]} {
        continue
      }
      set group [lindex [dict values $groups] 0]
      if {$::env(REGION_JOIN) eq "loads" && [distance_to_region $inst $group] > $::env(REGION_JOIN_REACH)} {
        continue
      }
      $group addInst $inst
      incr joined
    }
  }
  puts "cells joined to regions: $joined"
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

# clock tree
proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Registers whose outputs reach the given nets through at most a few gates:
# the launch registers of output ports.
proc registers_driving {nets depth} {
  set found {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# clock arrival at one pin, midway between early and late, as at_mean_arrival
# takes it
proc clock_arrival_at {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# whether a register's clock passes a clock gate on its way from the port
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 64 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[$bterm getName] ni {scan_en test_mode}} {
        lappend inputs $net
      }
    } elseif {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      lappend outputs $net
    }
  }
  set found {}
  foreach inst [concat [registers_fed_by $inputs 4] [registers_driving $outputs 4]] {
    dict set found [string map {\\ ""} [$inst getName]] $inst
  }
  return $found
}

# Latency of each clock at each corner: the registers' spread and mean, the
# clock gates, the functional port registers against the mean (chain ends at
# the scan outputs are left out), and at the top each partition's pin with
# the latency inside it.
proc report_clock_tree {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set ports [port_registers]
  set lines {}
  dict for {clock pins} [clock_sinks] {
    dict for {corner times} $pins {
      set values [dict values $times]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin time} $times {
        if {[dict exists $ports [string map {\\ ""} [get_name [$pin instance]]]]} {
          incr count
          if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin [get_full_name $pin]
          }
        }
      }
      lappend lines [format "%s %s: %d registers, latency min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      lappend lines [format "%s %s: %d port registers, farthest from the mean by %+.3f ns (%s)" \
        $clock $corner $count $worst $worst_pin]
      if {$corner eq [lindex [dict keys $pins] 0]} {
        set gated 0
        dict for {register inst} $ports {
          incr gated [behind_gate $inst]
        }
        lappend lines "$clock: $gated port registers behind a clock gate"
      }
      foreach gate [clock_gates] {
        set time [clock_arrival_at [get_pins [$gate getName]/CLK] [get_clocks $clock] $corner]
        if {$time ne ""} {
          lappend lines [format "%s %s: gate %s at %.3f ns" $clock $corner [$gate getName] $time]
        }
      }
      foreach block [macros_of mpa_part] {
        set pin [get_pins [$block getName]/clk]
        set time [clock_arrival_at $pin [get_clocks $clock] $corner]
        if {$time ne ""} {
          set inside [block_clock_latency $pin $corner]
          lappend lines [format "%s %s: partition %s pin at %.3f ns, %.3f ns inside, registers at %.3f ns (%+.3f from the top's mean)" \
            $clock $corner [$block getName] $time $inside [expr {$time + $inside}] [expr {$time + $inside - $mean}]]
        }
      }
    }
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  redirect_file_append $file
  puts ""
  report_clock_latency -include_internal_latency
  report_clock_skew
  report_clock_skew -hold
  redirect_file_end
}

# the registers that at_mean_arrival averages, for every clock and corner
proc clock_sinks {} {
  set found {}
  foreach clock [all_clocks] {
    set pins [::clock_arrival::sinks [get_name $clock]]
    if {[dict size $pins]} {
      dict set found [get_name $clock] $pins
    }
  }
  return $found
}

# Latency inside a hardened block, midway between the clock tree arcs of its
# timing view at that corner, at the clock's slew on the pin.
proc block_clock_latency {pin corner} {
  set master [[[ord::get_db_block] findInst [get_name [$pin instance]]] getMaster]
  set files [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
  set slew [get_property $pin slew_max_rise]
  foreach file $files {
    if {![string match "*/[$master getName]_*" $file]} {
      continue
    }
    set in [open $file]
    set text [read $in]
    close $in
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(([\w]+)\) \{\s*values\("([-\d.,]+)"}]
      if {![regexp $pattern $text - template values]} {
        continue
      }
      set values [split $values ,]
      set slews {0}
      if {$template ne "scalar"} {
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*?index_1\("([-\d.,]+)"}]
        regexp $pattern $text - slews
        set slews [split $slews ,]
      }
      lappend times [interpolate $slews $values $slew]
    }
    if {[llength $times] == 2} {
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  return 0.0
}

proc interpolate {xs ys x} {
  if {[llength $xs] < 2 || $x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# scan enable tree: levels, buffers, largest fanout and the enables reached
proc report_scan_enable {} {
  set net [[ord::get_db_block] findNet scan_en]
  if {$net eq "NULL"} {
    return
  }
  set nets [list $net]
  set levels 0
  set buffers 0
  set widest 0
  set enables 0
  while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
      set loads 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        incr loads
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$load getMTerm] getName] in {SCE GATE}} {
          incr enables
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  puts "scan_en: $levels levels, $buffers buffers and inverters, largest fanout $widest, $enables scan and gate enables"
}

# Global route, returning the overflow of its final report against the
# derated capacity and the count of gcell edges short of real tracks.
proc route_globally {} {
  with_output_to_variable text {
    global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt
  }
  puts -nonewline $text
  set overflow ""
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text - overflow
  if {$overflow eq ""} {
    fail "global route gave no congestion report"
  }
  set short 0
  foreach {- count} [regexp -all -inline {(\d+) edges short of tracks} $text] {
    set short $count
  }
  puts "global route: overflow $overflow tracks over the derated capacity, $short gcell edges short of tracks"
  return [list $overflow $short]
}

# wires as far as the stage knows them
proc stage_parasitics {stage} {
  switch -- $stage {
    cts {
      estimate_parasitics -placement
    }
    grt {
      estimate_parasitics -global_routing
    }
    default {
      extract_with_lef_vias -for_timing
    }
  }
}

# The drive bus at the top runs from a partition's output through one port
# buffer to its port, and repair adds nothing to it. The partitions stand
# against a narrow column of rows at the east edge of the core, which holds
# the port buffers, and any further cell would find a row only in a channel
# or a band and send the bus on a detour. The partition's own output
# register and hold margin drive the port.
proc keep_block_outputs {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set nets [list $net]
    set driver [net_driver $net]
    if {$driver ne "" && ![[$driver getMaster] isBlock] && [$driver findITerm A] ne "NULL"} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend nets $input
        set driver [net_driver $input]
      }
    }
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      foreach kept_net $nets {
        $kept_net setDoNotTouch 1
      }
      incr kept
    }
  }
  if {$kept} {
    puts "kept $kept nets from partition outputs to ports free of further cells"
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# constant pins of the memories
# Repair gives every tied input its own tie cell. A memory has about 200
# constant pins (BIST port, write mask, delay selects) along its pin edge,
# so the cells of each memory pin that is the only load of its tie are
# merged into one tie for up to TIE_FANOUT neighbouring pins of the same
# constant within TIE_SPAN um, placed at the middle pin's tie. The kept ties
# and their nets are dont_touch, so that later repair does not split them
# again.
proc share_memory_ties {masters fanout span} {
  set block [ord::get_db_block]
  set span_dbu [expr {round($span * [dbu])}]
  set kept 0
  set removed 0
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend memories $inst
    }
  }
  foreach inst $memories {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]]} {
        continue
      }
      set drivers {}
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        } else {
          incr loads
        }
      }
      if {[llength $drivers] != 1 || $loads != 1} {
        continue
      }
      set tie [lindex $drivers 0]
      set tie_master [[$tie getMaster] getName]
      if {![string match sg13g2_tie* $tie_master] || [$tie isDoNotTouch]} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend tied $tie_master [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $tie $net]
    }
    dict for {tie_master entries} $tied {
      set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
      set groups {}
      set group {}
      foreach entry $entries {
        if {[llength $group] && ([llength $group] >= $fanout ||
            abs([lindex $entry 0] - [lindex $group 0 0]) > $span_dbu ||
            abs([lindex $entry 1] - [lindex $group 0 1]) > $span_dbu)} {
          lappend groups $group
          set group {}
        }
        lappend group $entry
      }
      if {[llength $group]} {
        lappend groups $group
      }
      foreach group $groups {
        set middle [lindex $group [expr {[llength $group] / 2}]]
        lassign $middle x y keep_iterm keep_tie keep_net
        foreach entry $group {
          lassign $entry x y iterm tie net
          if {$tie eq $keep_tie} {
            continue
          }
          $iterm disconnect
          $iterm connect $keep_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
        $keep_tie setDoNotTouch 1
        $keep_net setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "memory constant pins: $kept tie cells kept, $removed merged into them"
}

# scan enable tree
# Repair buffers the scan enable by fan-out and wire length alone, which gave
# the partition 881 buffers in up to 18 levels for 4,188 pins. This builds a
# tree before repair instead: the loads are cut by recursive bisection of
# their places into groups of at most FANOUT, each group gets a buffer at
# its centre, and the buffers are grouped the same way up to the port.
proc split_by_place {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {int(ceil([llength $items] / double($fanout)))}]
  set half [expr {int(ceil($groups / 2.0)) * $fanout}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]]
}

proc build_enable_tree {port master fanout} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer_master [[ord::get_db] findMaster $master]

  # Timing-driven placement has already buffered the net with inverters and
  # buffers. They are taken out first, and every load returns to the port's
  # net; a load behind an odd number of inverters stops the step.
  set removed {}
  set leaves {}
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] branch parity
    set stack [lrange $stack 0 end-1]
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend removed $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
          }
        }
      } elseif {$parity} {
        fail "$port: [$inst getName] is behind an odd number of inverters"
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $removed {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  set removed [llength $removed]

  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_by_place $items $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set name ${port}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # a net must not share its buffer's name, which netlist simulators refuse
      set branch [odb::dbNet_create $block ${name}_out]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $branch
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend next [list $iterm $x $y]
        }
      }
      incr index
      incr buffers
    }
    set items $next
  }
  puts "$port tree: $removed buffers taken out, $buffers buffers in $level levels"
}

# signal pins placed as a pin record of the level that this one derives from,
# on the same edge and layer, with each coordinate along the edge scaled by
# the dies' ratio, so that every pin keeps its order
proc place_recorded_pins {record die_width die_height} {
  set in [open $record]
  set header [gets $in]
  if {![regexp {die ([0-9.]+) x ([0-9.]+) um} $header -> record_width record_height]} {
    fail "$record: no die size in its first line"
  }
  gets $in
  set placed 0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name edge layer x y
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      fail "$record: $name is not a port of this level"
    }
    switch -- $edge {
      west { set location [list 0 [expr {$y * $die_height / $record_height}]] }
      east { set location [list $die_width [expr {$y * $die_height / $record_height}]] }
      south { set location [list [expr {$x * $die_width / $record_width}] 0] }
      north { set location [list [expr {$x * $die_width / $record_width}] $die_height] }
      default { fail "$record: $name has no edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
  close $in
  puts "pins placed from $record: $placed"
  return $placed
}

# the clock gate that a register's clock passes last on its way from the port
proc clock_gate_behind {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 64 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# mean arrival of the core clock at a list of pins, empty if it reaches none
proc mean_arrival_of {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival_at $pin [get_clocks clk] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
