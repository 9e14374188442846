# scan twins of the kit's flops, same pins plus SCD and SCE
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Synchronizer first stages stay plain flops and join no chain, because a
# chain that captures into one would carry a metastable value.
proc is_sync_first_stage {inst} {
  return [string match {*meta_q*} [$inst getName]]
}

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master] && ![is_sync_first_stage $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# cell area once the scan stage has swapped the flops
proc area_with_scan {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]] && ![is_sync_first_stage $inst]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# swap
# The scan twin has two more pins than the flop, so the instance is made
# again under its own name instead of changing its master in place.
proc replace_with_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
  }
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr count
  }
  return $count
}

# clock roots
# A flop's clock is found by walking its clock net back through buffers,
# inverters and clock gates to the port that drives it.
proc clock_root {net} {
  if {[info exists ::clock_root_of($net)]} {
    return $::clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set ::clock_root_of($net) $root
  return $root
}

# stitch
# Flops of one clock are cut into bands of equal count across the long side
# of their spread, one band a chain. Each band is run out along its length on
# every other flop and back on the rest, so that it starts and ends on the
# side of its scan ports.
proc stitch_scan_chains {clock first count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    fail "$total scan flops on $clock for $count chains"
  }

  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread_x >= $spread_y} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set port_box [[$block findBTerm "scan_in\[$first\]"] getBBox]
  set port [lindex [list {} [$port_box xMin] [$port_box yMin]] $along]
  set low [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop $along}]]
  set high [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop $along}]]
  set direction [expr {abs($port - $low) <= abs($port - $high) ? "-increasing" : "-decreasing"}]
  set flops [lsort -integer -index $across $flops]

  # bands go to the ports in the same order across the die
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set box [[$block findBTerm "scan_in\[[expr {$first + $chain}]\]"] getBBox]
    lappend ports [list [expr {$first + $chain}] [lindex [list {} [$box xMin] [$box yMin]] $across]]
  }
  set ports [lsort -integer -index 1 $ports]

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set band [lsort -integer $direction -index $along [lrange $flops $start $end]]
    set out {}
    set back {}
    foreach {even odd} $band {
      lappend out $even
      if {$odd ne ""} {
        set back [linsert $back 0 $odd]
      }
    }

    set port [lindex $ports $chain 0]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop [concat $out $back] {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_out $previous $port
    lappend lengths [llength $band]
  }
  puts "scan chains on $clock from port $first: [join $lengths {, }] flops"
  return $lengths
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# The port keeps the buffer that synthesis gave its tied-off output, and
# only the buffer's input moves to the last flop of the chain.
proc drive_scan_out {net port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $net
      return
    }
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_${port}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# clock gates
# Synthesis ties the test enable of the gates that it infers. Each is moved
# to scan_en here, so that scan shift clocks every chain through its gates.
proc open_clock_gates_in_shift {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set count 0
  foreach gate [clock_gates] {
    set pin [$gate findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
      continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr count
    if {$net eq "NULL"} {
      continue
    }

    # a tie cell left without loads goes with its net
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }
  return $count
}

# Clock gates between a register and its clock port, through buffers,
# inverters and other gates.
proc gates_in_series {inst} {
  set gates 0
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 64 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr gates
      set iterm [$driver findITerm CLK]
    } else {
      set iterm [$driver findITerm A]
    }
  }
  return $gates
}

proc check_clock_gates {limit} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set tied {}
  foreach gate [clock_gates] {
    if {[[$gate findITerm SCE] getNet] ne $scan_enable} {
      lappend tied [$gate getName]
    }
  }
  if {[llength $tied]} {
    fail "[llength $tied] clock gates have no scan_en on SCE, such as [lindex $tied 0]"
  }

  set deepest 0
  set counts {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set gates [gates_in_series $inst]
    dict incr counts $gates
    if {$gates > $limit} {
      fail "[$inst getName] is behind $gates clock gates in series"
    }
  }
  set summary [lmap gates [lsort -integer [dict keys $counts]] {
    format "%d behind %d" [dict get $counts $gates] $gates
  }]
  puts "clock gates: [llength [clock_gates]], all opened by scan_en; registers [join $summary {, }]"
}
